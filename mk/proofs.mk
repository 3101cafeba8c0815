# proofs by k-induction for the surviving mutants (design review, section Surviving mutants).
# A miter compares the RTL with a patched copy and proves the ports unchanged; free_map and
# header_read instead prove a property of one copy of host_send, with parts of it cut to free
# inputs, from which the design review argues that the ports are unchanged

proofs_SOURCE := tests/cases/proofs
proofs_DIR := $(BUILD)/proofs
PROOFS := read_pending tx_framing tx_crc core_reset_sync free_map header_read
PROOF_TIMEOUT := 900

# inputs of a proof, made afresh: the RTL, its patched copy, the miter, the macro models and
# the register lists of registers.txt; a proof of a property also gets a broken copy of the RTL
# (the patches under broken/), on which the property alone must fail
$(proofs_DIR)/%/proof.sby: FORCE
	@rm -rf $(@D)/rtl $(@D)/mutant $(@D)/broken; mkdir -p $(@D)/mutant $(@D)/broken
	@cp -r rtl $(@D)/rtl; cp -r rtl $(@D)/mutant/rtl; cp -r rtl $(@D)/broken/rtl
	@cp $(proofs_SOURCE)/*.sv $(wildcard $(proofs_SOURCE)/$*/*.*) $(@D)/
	@for patch in $(wildcard $(proofs_SOURCE)/$*/*.patch); do \
	  patch -s -d $(@D)/mutant -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; done
	@for patch in $(wildcard $(proofs_SOURCE)/$*/broken/*.patch); do \
	  patch -s -d $(@D)/broken -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; done
	@if [ -f $(@D)/registers.txt ]; then while read -r line; do \
	  (cd $(@D) && $(PYTHON) $(CURDIR)/$(proofs_SOURCE)/registers.py $$line) > /dev/null || exit 1; \
	  done < $(@D)/registers.txt; fi

# a proof passes only on a complete k-induction; a failing miter, an unknown, a timeout or a
# crash fails it. Its unassumed task drops the stated properties of the partition around the
# logic and must end with a counterexample, as must the broken task of a proof of a property,
# a bounded search for a trace that breaks the main property on the broken copy.
# $(1) proof, $(2) task, $(3) status expected
proof_run = cd $(proofs_DIR)/$(1) && start=$$(date +%s); \
  timeout $(PROOF_TIMEOUT) sby -f proof.sby $(2) > $(2).log 2>&1 && status=0 || status=$$?; \
  verdict=$$(cut -d' ' -f1 proof_$(2)/status 2>/dev/null || echo NONE); \
  echo "proof $(1), $(2): $$verdict in $$(( $$(date +%s) - start )) s (expected $(3))"; \
  if [ "$(3)" = PASS ]; then grep -q "successful proof by k-induction" proof_$(2)/logfile.txt 2>/dev/null || status=1; \
  else grep -q "failed assertion" proof_$(2)/logfile.txt 2>/dev/null || status=1; fi; \
  test $$status -eq 0 -a "$$verdict" = $(3) || { tail -5 $(2).log; exit 1; }

define proof_targets
.PHONY: proof-$(1) proof-$(1)-unassumed proof-$(1)-broken
proof-$(1): $(proofs_DIR)/$(1)/proof.sby
	@$$(call proof_run,$(1),proof,PASS)
proof-$(1)-unassumed: $(proofs_DIR)/$(1)/proof.sby
	@$$(call proof_run,$(1),unassumed,FAIL)
proof-$(1)-broken: $(proofs_DIR)/$(1)/proof.sby
	@$$(call proof_run,$(1),broken,FAIL)
endef
$(foreach proof,$(PROOFS),$(eval $(call proof_targets,$(proof))))

# proofs of a property of one copy, each with a broken copy of the RTL
BROKEN_PROOFS := $(patsubst $(proofs_SOURCE)/%/broken,%,$(wildcard $(proofs_SOURCE)/*/broken))

# every proof, then each without its assumptions and each property on its broken copy; each
# step runs even after one failed
.PHONY: proofs proofs-test
proofs:
	@failed=0; for proof in $(PROOFS); do $(MAKE) --no-print-directory proof-$$proof || failed=1; done; test $$failed -eq 0
proofs-test:
	@test "$(sort $(BROKEN_PROOFS))" = "free_map header_read" || { echo "broken copies: $(BROKEN_PROOFS)"; exit 1; }
	@failed=0; for proof in $(PROOFS); do $(MAKE) --no-print-directory proof-$$proof-unassumed || failed=1; done; \
	for proof in $(BROKEN_PROOFS); do $(MAKE) --no-print-directory proof-$$proof-broken || failed=1; done; test $$failed -eq 0
