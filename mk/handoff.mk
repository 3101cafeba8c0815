# views for chip integration, from the signed-off layouts and the reports that make signoff leaves
# in the build folder; nothing here builds a layout, so a hand-off never starts the flow
handoff_DIR := $(BUILD)/handoff
handoff_WORK := $(handoff_DIR)/work

# the read-back on a small block, once with views that fit and once with a LEF, parasitics, constraints,
# timing view and GDS that each disagree with the netlist or the abstract; the second must fail on each
handoff_CASE := tests/cases/read_back
handoff_CASE_LIBERTY := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
handoff_CASE_LEFS := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
.PHONY: handoff-test
handoff-test:
	@rm -rf $(handoff_WORK)/test; mkdir -p $(handoff_WORK)/test
	@for case in small bad; do \
	  LEFS="$(handoff_CASE_LEFS)" LIBERTY="$(handoff_CASE_LIBERTY)" VIEW_LEF=$(handoff_CASE)/$$case.lef NETLIST=$(handoff_CASE)/small.v \
	    TOP=small LABEL=$$case REPORT=$(handoff_WORK)/test/$$case.txt \
	    openroad -no_init -no_splash -exit scripts/read_back_layout.tcl > $(handoff_WORK)/test/$$case.layout.log 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.layout.status; \
	  LIBERTY="$(handoff_CASE_LIBERTY)" NETLIST=$(handoff_CASE)/small.v TOP=small SPEF=$(handoff_CASE)/$$case.spef \
	    SDC=$(handoff_CASE)/$$case.sdc VIEW_LIBERTY=$(handoff_CASE)/$$case.lib LABEL=$$case REPORT=$(handoff_WORK)/test/$$case.txt \
	    sta -no_init -exit scripts/read_back_timing.tcl > $(handoff_WORK)/test/$$case.timing.log 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.timing.status; done
	@klayout -zz -r $(handoff_CASE)/layouts.py -rd out=$(handoff_WORK)/test
	@for case in small bad; do \
	  klayout -zz -r scripts/read_back_gds.py -rd gds=$(handoff_WORK)/test/$$case.gds -rd top=small -rd lef=$(handoff_CASE)/small.lef \
	    -rd blocks=$(handoff_CASE)/tiny.lef -rd label=$$case -rd report=$(handoff_WORK)/test/$$case.txt \
	    > $(handoff_WORK)/test/$$case.gds.log 2>&1 && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.gds.status; done
	@grep -q FAIL $(handoff_WORK)/test/small.txt && { cat $(handoff_WORK)/test/small.txt; echo "the views that fit did not pass"; exit 1; } || true
	@test "$$(cat $(handoff_WORK)/test/small.*.status | tr -d '\n')" = 000
	@test "$$(cat $(handoff_WORK)/test/bad.*.status | tr -d '\n')" = 111
	@for check in "LEF pins against netlist ports" "pin directions" "parasitics read" "every loaded net annotated" \
	  "constraints read" "block timing view ports" "clock ports of view and constraints" "outline against the LEF" \
	  "drawn shapes outside the outline" "block tiny"; do \
	  grep -E "^bad +$$check .* FAIL$$" $(handoff_WORK)/test/bad.txt || { echo "the bad views passed: $$check"; exit 1; }; done
	@echo "the read-back passes the views that fit and fails each bad one, as it must"

scripts-test: handoff-test
