SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS := 4
export FLOW_HOME THREADS

# content keys: a key file changes only when the text of its inputs or settings changes,
# so a stage reruns on new content and never on a new date alone
# $(1) key file, $(2) input files, $(3) settings
define content_key
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# early sign-off of a level on its placed DEF or its netlist: constraints, exceptions and taps
# $(1) the level, $(2) the layout or netlist
define early_signoff
.PHONY: $(1)-early
$(1)-early: $(2)
	@mkdir -p $(BUILD)/$(1)/early
	@signoff run signoff/$(1).toml --early $(2) > $(BUILD)/$(1)/early/log.txt 2>&1 || { cat $(BUILD)/$(1)/early/log.txt; exit 1; }
	@grep -E "^(PASS|FAIL)|^SIGNOFF" $(BUILD)/$(1)/early/log.txt
endef

include flow/common/asap7.mk
include tools/tools.mk
include mk/*.mk

# the checks of every landing; each step runs even after an earlier one failed
.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { echo "== $$1"; shift; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED"; fi; }; \
	step "top: lock, design, bench, coverage and mutants" signoff run signoff/cardston_nic.toml --only lock,design,bench,coverage,mutants -j 4; \
	step "workload at FIFO depth 6" $(MAKE) --no-print-directory bench-depth6; \
	step "receive resets with rx_clk stopped: no word of the old session read" $(MAKE) --no-print-directory bench-rx-reset-stopped; \
	step "four-state simulation after reset" $(MAKE) --no-print-directory scripts-four-state; \
	step "proofs of the surviving mutants, and each without its assumptions" $(MAKE) --no-print-directory proofs proofs-test; \
	step "project checks fail on bad inputs" $(MAKE) --no-print-directory scripts-test; \
	step "reference model" $(PYTHON) -m pytest -q model/reference; \
	step "link_port: synthesis to placement" $(MAKE) --no-print-directory link_port-place; \
	step "link_port: equivalence of the placed netlist" $(MAKE) --no-print-directory link_port-equiv; \
	step "link_port: early sign-off" $(MAKE) --no-print-directory link_port-early; \
	step "cardston_nic: early sign-off" $(MAKE) --no-print-directory cardston_nic-early; \
	step "link_port: floorplan and scan check" $(MAKE) --no-print-directory link_port-check; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# every level from the RTL to GDS, then the sign-off of each level and the project's own checks;
# outside CI, since a whole run from an empty build folder takes hours. The partition's sign-off
# runs beside the top's layout, and the project checks beside the top's sign-off; the hand-off views
# are built last. RELEASE=1 applies the release bars at both levels: nothing may be open.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/logs; passed=0; failed=0; \
	step() { echo "== $$1 ($$(date -u +%H:%M:%S))"; shift; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED"; fi; }; \
	report() { echo "== $$1 ($$(date -u +%H:%M:%S))"; cat $$2; if [ "$$3" -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED"; fi; }; \
	step "link_port: RTL to GDS and views" $(MAKE) --no-print-directory link_port-final link_port-abstract; \
	signoff run signoff/link_port.toml -j 4 $(SIGNOFF_FLAGS) > $(BUILD)/logs/link_port-signoff.txt 2>&1 & partition=$$!; \
	step "cardston_nic: RTL to GDS" $(MAKE) --no-print-directory cardston_nic-final; \
	wait $$partition && status=0 || status=$$?; report "link_port: sign-off" $(BUILD)/logs/link_port-signoff.txt $$status; \
	$(MAKE) --no-print-directory scripts > $(BUILD)/logs/scripts.txt 2>&1 & checks=$$!; \
	step "cardston_nic: sign-off" signoff run signoff/cardston_nic.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	wait $$checks && status=0 || status=$$?; report "project checks" $(BUILD)/logs/scripts.txt $$status; \
	step "hand-off views and their read-back" $(MAKE) --no-print-directory handoff; \
	echo "$$passed passed, $$failed failed ($$(date -u +%H:%M:%S))"; test $$failed -eq 0
