# proofs by k-induction for the surviving mutants (design review, section Surviving mutants). A miter
# compares the RTL with a patched copy and proves the ports unchanged.

proofs_SOURCE := tests/cases/proofs
proofs_DIR := $(BUILD)/proofs
PROOFS := core_reset_sync descriptor_read count_load read_valid_reset
PROOF_TIMEOUT := 900

# inputs of a proof, made afresh: the RTL, its patched copy, the miter, the macro models and the
# register lists of registers.txt
$(proofs_DIR)/%/proof.sby: FORCE
	@rm -rf $(@D)/rtl $(@D)/mutant; mkdir -p $(@D)/mutant
	@cp -r rtl $(@D)/rtl; cp -r rtl $(@D)/mutant/rtl
	@cp $(proofs_SOURCE)/*.sv $(wildcard $(proofs_SOURCE)/$*/*.*) $(@D)/
	@for patch in $(wildcard $(proofs_SOURCE)/$*/*.patch); do \
	  patch -s -d $(@D)/mutant -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; done
	@if [ -f $(@D)/registers.txt ]; then while read -r line; do \
	  (cd $(@D) && $(PYTHON) $(CURDIR)/$(proofs_SOURCE)/registers.py $$line) > /dev/null || exit 1; \
	  done < $(@D)/registers.txt; fi

# a proof passes only on a complete k-induction; a failing miter, an unknown, a timeout or a
# crash fails it. Its unassumed task drops the stated properties of the logic around it and must
# end with a counterexample.
# $(1) proof, $(2) task, $(3) status expected
proof_run = cd $(proofs_DIR)/$(1) && start=$$(date +%s); \
  timeout $(PROOF_TIMEOUT) sby -f proof.sby $(2) > $(2).log 2>&1 && status=0 || status=$$?; \
  verdict=$$(cut -d' ' -f1 proof_$(2)/status 2>/dev/null || echo NONE); \
  echo "proof $(1), $(2): $$verdict in $$(( $$(date +%s) - start )) s (expected $(3))"; \
  if [ "$(3)" = PASS ]; then grep -q "successful proof by k-induction" proof_$(2)/logfile.txt 2>/dev/null || status=1; \
  else grep -q "failed assertion" proof_$(2)/logfile.txt 2>/dev/null || status=1; fi; \
  test $$status -eq 0 -a "$$verdict" = $(3) || { tail -5 $(2).log; exit 1; }

define proof_targets
.PHONY: proof-$(1) proof-$(1)-unassumed
proof-$(1): $(proofs_DIR)/$(1)/proof.sby
	@$$(call proof_run,$(1),proof,PASS)
proof-$(1)-unassumed: $(proofs_DIR)/$(1)/proof.sby
	@$$(call proof_run,$(1),unassumed,FAIL)
endef
$(foreach proof,$(PROOFS),$(eval $(call proof_targets,$(proof))))

# every proof, then each without its assumptions; each step runs even after one failed. A proof
# folder that PROOFS leaves out fails the test, as does a listed proof without a folder.
proofs_FOLDERS := $(patsubst $(proofs_SOURCE)/%/proof.sby,%,$(wildcard $(proofs_SOURCE)/*/proof.sby))

.PHONY: proofs proofs-test
proofs:
	@failed=0; for proof in $(PROOFS); do $(MAKE) --no-print-directory proof-$$proof || failed=1; done; test $$failed -eq 0
proofs-test:
	@test "$(sort $(PROOFS))" = "$(sort $(proofs_FOLDERS))" || { echo "proof folders: $(proofs_FOLDERS)"; exit 1; }
	@failed=0; for proof in $(PROOFS); do $(MAKE) --no-print-directory proof-$$proof-unassumed || failed=1; done; test $$failed -eq 0
