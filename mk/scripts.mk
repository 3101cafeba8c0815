# checks of the latest database of every level
scripts_DIR := $(BUILD)/scripts
scripts_LEVELS := link_port cardston_nic
scripts_PARTITIONS := u_link0 u_link1 u_link2 u_link3
scripts_MACRO_LIBERTY := $(call macro_liberty,fakeram_256x128 fakeregfile_128x64)

# the latest database of a level, by stage, and whether it has a clock tree
scripts_STAGES := final route global_route cts place
scripts_TREE_STAGES := final route global_route cts
scripts_database = $(firstword $(wildcard $(foreach stage,$(scripts_STAGES),$(BUILD)/$(1)/$(stage)/$(1).odb)))
scripts_stage = $(notdir $(patsubst %/,%,$(dir $(1))))
link_port_SCRIPTS_DATABASE ?= $(call scripts_database,link_port)
cardston_nic_SCRIPTS_DATABASE ?= $(call scripts_database,cardston_nic)
scripts_tree = $(if $(filter $(scripts_TREE_STAGES),$(call scripts_stage,$(1))),1,0)
scripts_TOP_TREE = $(call scripts_tree,$(cardston_nic_SCRIPTS_DATABASE))
scripts_PARTITION_TREE = $(call scripts_tree,$(link_port_SCRIPTS_DATABASE))

# netlist and parasitics of each level, extracted where it is routed and estimated where it is placed
# the database is no prerequisite, so these checks never start the flow, and they rerun when its content changes
# $(1) the level
define scripts_views
$(scripts_DIR)/views/$(1)/$(1).v: FORCE
	@test -n "$($(1)_SCRIPTS_DATABASE)" || { echo "$(1) has no placed database under $(BUILD)/$(1)"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $($(1)_SCRIPTS_DATABASE) scripts/level_views.tcl > $$(@D)/key.new
	@if cmp -s $$(@D)/key.new $$(@D)/key && test -s $$@; then rm $$(@D)/key.new; else \
	  DATABASE=$($(1)_SCRIPTS_DATABASE) DESIGN=$(1) RESULTS=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBERTY="$(SLOW_LIBERTY) $(scripts_MACRO_LIBERTY)" \
	  $(LAYOUT) scripts/level_views.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }; \
	  mv $$(@D)/key.new $$(@D)/key; fi
endef
$(foreach level,$(scripts_LEVELS),$(eval $(call scripts_views,$(level))))
scripts_TOP_VIEWS := $(scripts_DIR)/views/cardston_nic
scripts_PARTITION_VIEWS := $(scripts_DIR)/views/link_port

# the whole design linked flat, in one session a mode and a corner
# $(1) top netlist, $(2) top parasitics, $(3) partition netlist, $(4) partition parasitics, $(5) exceptions inside the partition
scripts_flat_env = THREADS=$(THREADS) TOP=cardston_nic PARTITIONS="$(scripts_PARTITIONS)" \
  TOP_NETLIST=$(1) TOP_SPEF=$(2) PARTITION_NETLIST=$(3) PARTITION_SPEF=$(4) CROSSINGS=$(5) \
  TOP_TREE=$(scripts_TOP_TREE) PARTITION_TREE=$(scripts_PARTITION_TREE)
scripts_corner_liberty = $(if $(filter fast,$(1)),$(FAST_LIBERTY),$(if $(filter typical,$(1)),$(TYPICAL_LIBERTY),$(SLOW_LIBERTY))) $(scripts_MACRO_LIBERTY)

# flat timing of every clock in both modes at the slow and fast corners
# a session that stops without its rows shows the end of its log
# $(1) the report's folder, $(2) the flat environment
scripts_flat_session = $(2) MODE=$(3) CORNER=$(4) SDC=constraints/cardston_nic_$(3).sdc REPORT=$(1)/$(3).$(4).txt \
  LIBERTY="$(call scripts_corner_liberty,$(4))" $(LAYOUT) scripts/flat_timing.tcl > $(1)/$(3).$(4).log 2>&1 || failed=1; \
  test -s $(1)/$(3).$(4).txt || { echo "$(3) $(4) did not run:"; tail -5 $(1)/$(3).$(4).log; };
scripts_flat_timing = rm -rf $(1); mkdir -p $(1); failed=0; \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(call scripts_flat_session,$(1),$(2),$(mode),$(corner)))) \
  cat $(1)/*.txt > $(1)/report.txt; cat $(1)/report.txt; test $$failed -eq 0

scripts_FLAT_ENV := $(call scripts_flat_env,$(scripts_TOP_VIEWS)/cardston_nic.v,$(scripts_TOP_VIEWS)/cardston_nic.spef,$(scripts_PARTITION_VIEWS)/link_port.v,$(scripts_PARTITION_VIEWS)/link_port.spef,scripts/flat_crossings.tcl)

.PHONY: scripts-flat-timing
scripts-flat-timing: $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v
	@cat $(scripts_TOP_VIEWS)/source.txt $(scripts_PARTITION_VIEWS)/source.txt
	@echo "clocks $(if $(filter 11,$(scripts_TOP_TREE)$(scripts_PARTITION_TREE)),propagated,ideal, since a level has no clock tree yet)"
	@$(call scripts_flat_timing,$(scripts_DIR)/flat_timing,$(scripts_FLAT_ENV))

# the flat timing script on a small design whose clock is too fast for the path through its partition,
# and on a partition whose parasitics are missing, must fail twice, each for its own reason. A small
# design with the cfg_clk divider on the trunk's root must pass with cfg_clk on the gate behind the
# divider, and fail in setup with cfg_clk on the divider's output.
scripts_SMALL_CASE := tests/cases/flat_timing
scripts_SMALL_ENV = THREADS=$(THREADS) TOP=small_top PARTITIONS=u_part CROSSINGS= TOP_TREE=0 PARTITION_TREE=0 MODE=func CORNER=slow \
  TOP_NETLIST=$(scripts_SMALL_CASE)/small_top.v PARTITION_NETLIST=$(scripts_SMALL_CASE)/small_part.v \
  TOP_SPEF=$(scripts_SMALL_CASE)/small_top.spef SDC=$(scripts_SMALL_CASE)/small_top.sdc LIBERTY="$(SLOW_LIBERTY)"
scripts_DIVIDER_ENV = THREADS=$(THREADS) TOP=divider_top PARTITIONS=u_part CROSSINGS= TOP_TREE=1 PARTITION_TREE=1 MODE=func CORNER=slow \
  TOP_NETLIST=$(scripts_SMALL_CASE)/divider_top.v PARTITION_NETLIST=$(scripts_SMALL_CASE)/small_part.v \
  TOP_SPEF=$(scripts_SMALL_CASE)/divider_top.spef PARTITION_SPEF=$(scripts_SMALL_CASE)/small_part.spef LIBERTY="$(SLOW_LIBERTY)"

.PHONY: scripts-flat-timing-test
scripts-flat-timing-test:
	@rm -rf $(scripts_DIR)/tests/flat_timing; mkdir -p $(scripts_DIR)/tests/flat_timing
	@! $(scripts_SMALL_ENV) PARTITION_SPEF=$(scripts_SMALL_CASE)/small_part.spef REPORT=$(scripts_DIR)/tests/flat_timing/slow.txt \
	  $(LAYOUT) scripts/flat_timing.tcl > $(scripts_DIR)/tests/flat_timing/slow.log 2>&1
	@grep -E "setup +clk .* FAIL" $(scripts_DIR)/tests/flat_timing/slow.txt
	@! $(scripts_SMALL_ENV) PARTITION_SPEF=$(scripts_SMALL_CASE)/missing.spef REPORT=$(scripts_DIR)/tests/flat_timing/missing.txt \
	  $(LAYOUT) scripts/flat_timing.tcl > $(scripts_DIR)/tests/flat_timing/missing.log 2>&1
	@grep -h "cannot read" $(scripts_DIR)/tests/flat_timing/missing.log
	@$(scripts_DIVIDER_ENV) SDC=$(scripts_SMALL_CASE)/divider_top.sdc REPORT=$(scripts_DIR)/tests/flat_timing/divider_gate.txt \
	  $(LAYOUT) scripts/flat_timing.tcl > $(scripts_DIR)/tests/flat_timing/divider_gate.log 2>&1 || \
	  { echo "flat timing fails the divider design with cfg_clk on its gate:"; cat $(scripts_DIR)/tests/flat_timing/divider_gate.txt; \
	    tail -5 $(scripts_DIR)/tests/flat_timing/divider_gate.log; exit 1; }
	@! $(scripts_DIVIDER_ENV) SDC=$(scripts_SMALL_CASE)/divider_output.sdc REPORT=$(scripts_DIR)/tests/flat_timing/divider_output.txt \
	  $(LAYOUT) scripts/flat_timing.tcl > $(scripts_DIR)/tests/flat_timing/divider_output.log 2>&1
	@grep -E "setup +cfg_clk .* FAIL" $(scripts_DIR)/tests/flat_timing/divider_output.txt
	@grep -h "clocked by cfg_clk')" $(scripts_DIR)/tests/flat_timing/divider_output.log | head -1
	@echo "flat timing fails on the three bad inputs and passes the divider design, as it must"

# trunk report on the flat design, with the trunk targets at the slow corner in the functional mode and the
# gate enables in both modes at both corners, which fails until the top is routed
scripts_TOP_STAGE = $(call scripts_stage,$(cardston_nic_SCRIPTS_DATABASE))
scripts_trunk_session = $(2) MODE=$(3) CORNER=$(4) TRUNK=$(if $(filter func.slow,$(3).$(4)),1,0) TOP_STAGE=$(scripts_TOP_STAGE) \
  SDC=constraints/cardston_nic_$(3).sdc REPORT=$(1)/$(3).$(4).txt LIBERTY="$(call scripts_corner_liberty,$(4))" \
  $(LAYOUT) scripts/trunk_report.tcl > $(1)/$(3).$(4).log 2>&1 || failed=1; \
  test -s $(1)/$(3).$(4).txt || { echo "$(3) $(4) did not run:"; tail -5 $(1)/$(3).$(4).log; };
scripts_trunk_report = rm -rf $(1); mkdir -p $(1); failed=0; \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(call scripts_trunk_session,$(1),$(2),$(mode),$(corner)))) \
  { printf "%-58s %-16s %-34s %s\n" target limit measured verdict; cat $(1)/func.slow.txt $(1)/func.fast.txt $(1)/shift.slow.txt $(1)/shift.fast.txt; } > $(1)/trunk_report.txt; \
  cat $(1)/trunk_report.txt; test $$failed -eq 0

.PHONY: scripts-trunk-report
scripts-trunk-report: $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v
	@cat $(scripts_TOP_VIEWS)/source.txt $(scripts_PARTITION_VIEWS)/source.txt
	@$(call scripts_trunk_report,$(scripts_DIR)/trunk,$(scripts_FLAT_ENV))

# the trunk report on a small design whose trunk is one buffer long, once with propagated clocks, where
# every gate output arrives early and cfg_clk comes late behind a heavily loaded divider to a register
# that meets two core_clk registers, and once without a clock tree, where nothing can be measured.
# A small design that meets every target, with the divider on the trunk's root, must pass with cfg_clk
# on the gate behind the divider, and fail with cfg_clk on the divider's output, which counts the
# divider as a twelfth core_clk flop.
scripts_TRUNK_CASE := tests/cases/trunk_report
scripts_TRUNK_ENV = THREADS=$(THREADS) TOP=small_trunk PARTITIONS=u_link0 CROSSINGS= MODE=func CORNER=slow TRUNK=1 TOP_STAGE=route \
  TOP_NETLIST=$(scripts_TRUNK_CASE)/small_trunk.v PARTITION_NETLIST=$(scripts_TRUNK_CASE)/small_link.v \
  TOP_SPEF=$(scripts_TRUNK_CASE)/small_trunk.spef PARTITION_SPEF=$(scripts_TRUNK_CASE)/small_link.spef \
  SDC=$(scripts_TRUNK_CASE)/small_trunk.sdc LIBERTY="$(SLOW_LIBERTY)"
scripts_DIVIDER_TRUNK_ENV = THREADS=$(THREADS) TOP=divider_trunk PARTITIONS=u_link0 CROSSINGS= MODE=func CORNER=slow TRUNK=1 \
  TOP_STAGE=route TOP_TREE=1 PARTITION_TREE=1 TOP_NETLIST=$(scripts_TRUNK_CASE)/divider_trunk.v \
  PARTITION_NETLIST=$(scripts_TRUNK_CASE)/small_link.v TOP_SPEF=$(scripts_TRUNK_CASE)/divider_trunk.spef \
  PARTITION_SPEF=$(scripts_TRUNK_CASE)/small_link.spef LIBERTY="$(SLOW_LIBERTY)"

.PHONY: scripts-trunk-report-test
scripts-trunk-report-test:
	@rm -rf $(scripts_DIR)/tests/trunk; mkdir -p $(scripts_DIR)/tests/trunk
	@! $(scripts_TRUNK_ENV) TOP_TREE=1 PARTITION_TREE=1 REPORT=$(scripts_DIR)/tests/trunk/early.txt \
	  $(LAYOUT) scripts/trunk_report.tcl > $(scripts_DIR)/tests/trunk/early.log 2>&1
	@grep -E "arrival at the link0 gate output .* FAIL" $(scripts_DIR)/tests/trunk/early.txt
	@grep -E "cfg_clk insertion from the core_clk pin .* FAIL" $(scripts_DIR)/tests/trunk/early.txt
	@grep -E "cfg_clk offset to its core_clk partner flops, func slow .* ps \(1 and 2 flops\)" $(scripts_DIR)/tests/trunk/early.txt
	@! $(scripts_TRUNK_ENV) TOP_TREE=0 PARTITION_TREE=0 REPORT=$(scripts_DIR)/tests/trunk/untreed.txt \
	  $(LAYOUT) scripts/trunk_report.tcl > $(scripts_DIR)/tests/trunk/untreed.log 2>&1
	@grep -E "insertion to any flop .* not measured: no tree at the top +FAIL" $(scripts_DIR)/tests/trunk/untreed.txt
	@grep -E "cfg_clk offset to its core_clk partner flops, func slow .* not measured: no tree at the top +FAIL" $(scripts_DIR)/tests/trunk/untreed.txt
	@$(scripts_DIVIDER_TRUNK_ENV) SDC=$(scripts_TRUNK_CASE)/divider_trunk.sdc REPORT=$(scripts_DIR)/tests/trunk/divider_gate.txt \
	  $(LAYOUT) scripts/trunk_report.tcl > $(scripts_DIR)/tests/trunk/divider_gate.log 2>&1 || \
	  { echo "the trunk report fails the divider design with cfg_clk on its gate:"; grep FAIL $(scripts_DIR)/tests/trunk/divider_gate.txt; \
	    tail -5 $(scripts_DIR)/tests/trunk/divider_gate.log; exit 1; }
	@! $(scripts_DIVIDER_TRUNK_ENV) SDC=$(scripts_TRUNK_CASE)/divider_output.sdc REPORT=$(scripts_DIR)/tests/trunk/divider_output.txt \
	  $(LAYOUT) scripts/trunk_report.tcl > $(scripts_DIR)/tests/trunk/divider_output.log 2>&1
	@grep -E "core_clk skew across the hierarchy .* FAIL" $(scripts_DIR)/tests/trunk/divider_output.txt
	@grep -E "core_clk flops behind a regional gate .* of 12 +FAIL" $(scripts_DIR)/tests/trunk/divider_output.txt
	@echo "the trunk report fails on the three bad inputs and passes the divider design, as it must"

# clock arrivals at the port registers of the flat design in the functional mode at each corner, for the
# integration notes, and the AXI4-Lite master's insertion budget held to its bound; they need both levels' trees
scripts_port_clocks_session = $(2) MODE=func CORNER=$(3) SDC=$(4) REPORT=$(1)/$(3).txt \
  LIBERTY="$(call scripts_corner_liberty,$(3))" $(LAYOUT) scripts/port_clocks.tcl > $(1)/$(3).log 2>&1 || \
  { failed=1; grep -q "master's insertion .*FAIL" $(1)/$(3).txt 2>/dev/null || { echo "$(3) did not run:"; tail -5 $(1)/$(3).log; }; };

.PHONY: scripts-port-clocks
scripts-port-clocks: $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v
	@cat $(scripts_TOP_VIEWS)/source.txt $(scripts_PARTITION_VIEWS)/source.txt
	@rm -rf $(scripts_DIR)/port_clocks; mkdir -p $(scripts_DIR)/port_clocks; failed=0; \
	$(foreach corner,slow typical fast,$(call scripts_port_clocks_session,$(scripts_DIR)/port_clocks,$(scripts_FLAT_ENV),$(corner),constraints/cardston_nic_func.sdc)) \
	{ printf "%-10s %-42s %-8s %6s %8s %8s %8s\n" clock registers corner count "mean ps" "min ps" "max ps"; \
	  cat $(scripts_DIR)/port_clocks/slow.txt $(scripts_DIR)/port_clocks/typical.txt $(scripts_DIR)/port_clocks/fast.txt; } \
	  > $(scripts_DIR)/port_clocks/report.txt; cat $(scripts_DIR)/port_clocks/report.txt; test $$failed -eq 0

# port clocks on the small trunk design without a clock tree, where no arrival may be taken, and on a small
# design whose cfg_clk_out leaves through six buffers after the registers of its AXI4-Lite ports
scripts_PORTS_CASE := tests/cases/port_clocks
scripts_PORTS_ENV = $(call scripts_flat_env,$(scripts_PORTS_CASE)/small_ports.v,$(scripts_PORTS_CASE)/small_ports.spef,$(scripts_TRUNK_CASE)/small_link.v,$(scripts_TRUNK_CASE)/small_link.spef,) \
  TOP=small_ports TOP_TREE=1 PARTITION_TREE=1

.PHONY: scripts-port-clocks-test
scripts-port-clocks-test:
	@rm -rf $(scripts_DIR)/tests/port_clocks; mkdir -p $(scripts_DIR)/tests/port_clocks
	@! $(scripts_TRUNK_ENV) TOP_TREE=0 PARTITION_TREE=0 REPORT=$(scripts_DIR)/tests/port_clocks/untreed.txt \
	  $(LAYOUT) scripts/port_clocks.tcl > $(scripts_DIR)/tests/port_clocks/untreed.log 2>&1
	@grep -h "need the clock trees" $(scripts_DIR)/tests/port_clocks/untreed.log
	@failed=0; $(call scripts_port_clocks_session,$(scripts_DIR)/tests/port_clocks,$(scripts_PORTS_ENV),slow,$(scripts_PORTS_CASE)/small_ports.sdc) \
	  test $$failed -eq 1
	@grep -E "master's insertion +slow +-[0-9.]+ ps, at least 100 ps: FAIL" $(scripts_DIR)/tests/port_clocks/slow.txt
	@echo "the port clocks script refuses a design without clock trees and a late cfg_clk_out, as it must"

# partition utilization at the floorplan and as placed, channels at the top, and the SLVT share of each level
scripts_utilization_session = DATABASE=$(2) ROLE=$(3) REPORT=$(1)/report.txt LEFS="$(4)" \
  $(LAYOUT) scripts/utilization.tcl > $(1)/$(3).log 2>&1 || { failed=1; grep -h "^Error" $(1)/$(3).log || true; };

.PHONY: scripts-utilization
scripts-utilization:
	@test -n "$(link_port_SCRIPTS_DATABASE)" || { echo "link_port has no placed database under $(BUILD)/link_port"; exit 1; }
	@test -n "$(cardston_nic_SCRIPTS_DATABASE)" || { echo "cardston_nic has no placed database under $(BUILD)/cardston_nic"; exit 1; }
	@echo "databases: $(BUILD)/link_port/floorplan/link_port.odb $(link_port_SCRIPTS_DATABASE) $(cardston_nic_SCRIPTS_DATABASE)"
	@rm -rf $(scripts_DIR)/utilization; mkdir -p $(scripts_DIR)/utilization; failed=0; \
	$(call scripts_utilization_session,$(scripts_DIR)/utilization,$(BUILD)/link_port/floorplan/link_port.odb,start) \
	$(call scripts_utilization_session,$(scripts_DIR)/utilization,$(link_port_SCRIPTS_DATABASE),placed) \
	$(call scripts_utilization_session,$(scripts_DIR)/utilization,$(cardston_nic_SCRIPTS_DATABASE),top) \
	cat $(scripts_DIR)/utilization/report.txt; test $$failed -eq 0

# a small L-shaped layout with a 20 um gap between two macros and half its cells SLVT must fail;
# the two macros stand in for partitions there
scripts_UTILIZATION_CASE := tests/cases/utilization/l_shaped.def
scripts_UTILIZATION_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,fakeregfile_128x64)

.PHONY: scripts-utilization-test
scripts-utilization-test:
	@rm -rf $(scripts_DIR)/tests/utilization; mkdir -p $(scripts_DIR)/tests/utilization
	@for role in start top; do \
	  ! DATABASE=$(scripts_UTILIZATION_CASE) LEFS="$(scripts_UTILIZATION_LEFS)" PARTITIONS=fakeregfile_128x64 ROLE=$$role REPORT=$(scripts_DIR)/tests/utilization/report.txt \
	  $(LAYOUT) scripts/utilization.tcl > $(scripts_DIR)/tests/utilization/$$role.log 2>&1 || exit 1; done
	@grep -E "outline is a rectangle .* 6 corners +FAIL" $(scripts_DIR)/tests/utilization/report.txt
	@grep -E "channel left_ram to right_ram .* FAIL" $(scripts_DIR)/tests/utilization/report.txt
	@grep -E "SLVT share .* FAIL" $(scripts_DIR)/tests/utilization/report.txt
	@echo "the utilization check fails on the bad layout, as it must"

# the kit's cell models, and copies of them under the other thresholds' names, since the kit models
# only RVT and the function is the same
scripts_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
scripts_MODELS := $(scripts_KIT_MODELS) $(scripts_DIR)/models/cells_L.v $(scripts_DIR)/models/cells_SL.v \
  tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
$(scripts_DIR)/models/cells_%.v: $(scripts_KIT_MODELS)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan chains in the order of each level's database
# $(1) the level
define scripts_chains
$(scripts_DIR)/scan/$(1).chains: $(scripts_DIR)/views/$(1)/$(1).v scripts/scan_chains.tcl
	@mkdir -p $$(@D)
	@DATABASE=$($(1)_SCRIPTS_DATABASE) CHAINS=$$@ $(LAYOUT) scripts/scan_chains.tcl > $$(@D)/$(1).log 2>&1 || { tail -5 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,$(scripts_LEVELS),$(eval $(call scripts_chains,$(level))))

# a pattern through every chain in shift mode, in the partition alone and in the top with its partitions
.PHONY: scripts-scan-shift
scripts-scan-shift: $(scripts_DIR)/scan/link_port.chains $(scripts_DIR)/scan/cardston_nic.chains $(scripts_MODELS)
	@test -n "$(NETLIST_SIMULATION)" || { echo "tools/tools.mk defines no NETLIST_SIMULATION"; exit 1; }
	@cat $(scripts_PARTITION_VIEWS)/source.txt $(scripts_TOP_VIEWS)/source.txt
	@$(PYTHON) scripts/scan_shift.py $(scripts_DIR)/scan/link_port link_port $(scripts_DIR)/scan/link_port.chains \
	  -- $(NETLIST_SIMULATION) -- $(scripts_PARTITION_VIEWS)/link_port.v $(scripts_MODELS)
	@$(PYTHON) scripts/scan_shift.py $(scripts_DIR)/scan/cardston_nic cardston_nic $(scripts_DIR)/scan/cardston_nic.chains \
	  $(scripts_DIR)/scan/link_port.chains -- $(NETLIST_SIMULATION) -- \
	  $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v $(scripts_MODELS)

# a small chain stitched out of the order of its chain list, and one cut by a tie cell, must both fail
.PHONY: scripts-scan-shift-test
scripts-scan-shift-test: $(scripts_MODELS)
	@test -n "$(NETLIST_SIMULATION)" || { echo "tools/tools.mk defines no NETLIST_SIMULATION"; exit 1; }
	@mkdir -p $(scripts_DIR)/tests
	@for case in misordered broken; do \
	  ! $(PYTHON) scripts/scan_shift.py $(scripts_DIR)/tests/scan/$$case small_chain tests/cases/scan_shift/small_chain.chains \
	    -- $(NETLIST_SIMULATION) -- tests/cases/scan_shift/$$case.v $(scripts_KIT_MODELS) > $(scripts_DIR)/tests/scan_$$case.log 2>&1 || exit 1; \
	  grep "SCAN FAIL" $(scripts_DIR)/tests/scan_$$case.log; done
	@echo "the scan shift simulation fails on both bad chains, as it must"

# the top in four states with idle inputs, on the rtl and on the latest netlists
scripts_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
scripts_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

.PHONY: scripts-four-state scripts-four-state-netlist
scripts-four-state:
	@test -n "$(RTL_SIMULATION)" || { echo "tools/tools.mk defines no RTL_SIMULATION"; exit 1; }
	@$(PYTHON) scripts/four_state.py $(scripts_DIR)/four_state/rtl cardston_nic -- $(RTL_SIMULATION) -- $(scripts_RTL) $(scripts_RTL_MODELS)

scripts-four-state-netlist: $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v $(scripts_MODELS)
	@test -n "$(NETLIST_SIMULATION)" || { echo "tools/tools.mk defines no NETLIST_SIMULATION"; exit 1; }
	@cat $(scripts_TOP_VIEWS)/source.txt $(scripts_PARTITION_VIEWS)/source.txt
	@$(PYTHON) scripts/four_state.py $(scripts_DIR)/four_state/netlist cardston_nic -- $(NETLIST_SIMULATION) -- \
	  $(scripts_TOP_VIEWS)/cardston_nic.v $(scripts_PARTITION_VIEWS)/link_port.v $(scripts_MODELS)

# a block whose valid output has no reset must fail
.PHONY: scripts-four-state-test
scripts-four-state-test:
	@test -n "$(RTL_SIMULATION)" || { echo "tools/tools.mk defines no RTL_SIMULATION"; exit 1; }
	@mkdir -p $(scripts_DIR)/tests
	@! $(PYTHON) scripts/four_state.py $(scripts_DIR)/tests/four_state unreset_valid -- $(RTL_SIMULATION) -- \
	  tests/cases/four_state/unreset_valid.sv > $(scripts_DIR)/tests/four_state.log 2>&1
	@grep "host0_out_valid unknown" $(scripts_DIR)/tests/four_state.log
	@echo "the four-state simulation fails on the unreset valid, as it must"

# floorplan and scan targets of the placed and the routed top, with the chain list of each stage's database,
# since the clock stage orders the chains anew, and the partition's of its latest database; the layouts are
# no prerequisites, so this never starts the flow
cardston_nic_CHECK_STAGES := place final
.PHONY: cardston_nic-check
cardston_nic-check: $(scripts_DIR)/scan/link_port.chains
	@failed=0; for stage in $(cardston_nic_CHECK_STAGES); do \
	  layout=$(cardston_nic_DIR)/$$stage/cardston_nic.def; echo "== $$layout"; \
	  test -s $$layout || { echo "cardston_nic has no $$stage layout"; failed=1; continue; }; \
	  chains=$(scripts_DIR)/scan/cardston_nic_$$stage.chains; \
	  DATABASE=$(cardston_nic_DIR)/$$stage/cardston_nic.odb CHAINS=$$chains $(LAYOUT) scripts/scan_chains.tcl \
	    > $(scripts_DIR)/scan/cardston_nic_$$stage.log 2>&1 || { tail -5 $(scripts_DIR)/scan/cardston_nic_$$stage.log; failed=1; continue; }; \
	  $(PYTHON) scripts/check_floorplan.py cardston_nic $$layout --record $(cardston_nic_DIR)/floorplan/plan.txt \
	    --settings $(wildcard flow/cardston_nic/*.tcl) --chains $$chains \
	    --partition-chains $(scripts_DIR)/scan/link_port.chains --lef $(cardston_nic_LEFS) \
	    $$(test $$stage = place || echo --routed) || failed=1; done; \
	test $$failed -eq 0

# the floorplan check on small layouts, which must pass, and on bad copies of them, each of which must fail
.PHONY: scripts-floorplan-test
scripts-floorplan-test:
	@$(PYTHON) scripts/test_check_floorplan.py $(TECH_LEF) $(CELL_LEF) $(call macro_lef,fakeram_256x128 fakeregfile_128x64)

# every check script's own failure test, cheap enough for every landing
.PHONY: scripts-test
scripts-test: scripts-flat-timing-test scripts-trunk-report-test scripts-port-clocks-test scripts-utilization-test \
  scripts-scan-shift-test scripts-four-state-test scripts-floorplan-test

# every check script on the latest databases, each running even after another failed
.PHONY: scripts
scripts:
	@failed=0; for target in scripts-flat-timing scripts-trunk-report scripts-utilization scripts-scan-shift scripts-four-state \
	  scripts-four-state-netlist link_port-check-routed cardston_nic-check scripts-port-clocks; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "FAILED"; }; done; \
	echo "$$failed of 9 checks failed"; test $$failed -eq 0
