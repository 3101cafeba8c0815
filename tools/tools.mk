# tool commands
SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
EQUIVALENCE := eqcheck
SIMULATOR := poppy
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON := python3

.PHONY: tools-present
tools-present:
	@for tool in $(firstword $(SYNTHESIS)) $(firstword $(LAYOUT)) $(EQUIVALENCE) $(SIMULATOR) openroad signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# the names the top's include uses
SYNTH_RUN := $(SYNTHESIS)
PNR_RUN := $(LAYOUT)
PICTURE_RUN := $(VIEWER)

# synthesis of any level into a folder, which gets TOP.v, its stages and reports
# $(call synthesize,FOLDER,TOP,FILES,PARAMETERS,SDC,MACRO_LIBERTY,MACRO_LEF)
synthesize = rm -rf $(1)/stages $(1)/$(2).v; mkdir -p $(1); \
  SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMETERS="$(4)" SYNTH_SDC=$(5) \
  SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_MACRO_LIBERTY="$(6)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(7)" \
  SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synthesis.tcl > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; exit 1; }; \
  grep -h "FLOW-040\|PROOF-001" $(1)/log.txt

# options of the layout tool's own, handed to the flow scripts
export LAYOUT_REPAIR_DESIGN_ARGS := -case_ports

# the layout tool's own check of the wiring, which the routed stages source for their count of opens
export LAYOUT_WIRING_CHECK := tools/wiring_check.tcl

# the top's eco stage sources its repair on the routed wires, a step of the layout tool's own
export LAYOUT_ECO_REPAIR := tools/eco_repair.tcl

# the router's own options of the top's detailed routes and trunk nets, which the clock tree,
# route and eco stages source
export LAYOUT_ROUTER_OPTIONS := tools/router_options.tcl

# stages of a hardened partition
# $(1) the partition; mk/$(1).mk sets $(1)_TOP, _RTL, _PARAMETERS, _SDC_FUNC, _SDC_SHIFT, _MACROS
define partition_stages
$(1)_DIR := $(BUILD)/$(1)
$(1)_NETLIST := $(BUILD)/$(1)/synth/$($(1)_TOP).v
$(1)_FLOORPLAN := $(BUILD)/$(1)/floorplan/$(1).odb
$(1)_PLACED := $(BUILD)/$(1)/place/$(1).odb
$(1)_PLACED_DEF := $(BUILD)/$(1)/place/$(1).def
$(1)_PLACED_NETLIST := $(BUILD)/$(1)/place/$(1).v

$(1)_LAYOUT_ENV = DESIGN=$(1) TOP=$($(1)_TOP) FLOW_DIR=flow/$(1) \
  SDC_FUNC=$($(1)_SDC_FUNC) SDC_SHIFT=$($(1)_SDC_SHIFT) \
  TECH_LEF="$(TECH_LEF)" LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" \
  LIBERTY="$(SLOW_LIBERTY) $(call macro_liberty,$($(1)_MACROS))" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
  FAST_LIBERTY="$(FAST_LIBERTY) $(call macro_liberty,$($(1)_MACROS))"

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-equiv $(1)-abstract
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_FLOORPLAN)
$(1)-place: $$($(1)_PLACED)
$(1)-equiv: $(BUILD)/$(1)/equiv/pass
$(1)-abstract: $(BUILD)/$(1)/abstract/$(1)_slow.lib

$(call content_key,$(BUILD)/$(1)/synth/key,$($(1)_RTL) $($(1)_SDC_FUNC) tools/synthesis.tcl,$($(1)_TOP) $($(1)_PARAMETERS) $(SLOW_LIBERTY) $(SYNTHESIS_DONT_USE) $(THREADS))
$$($(1)_NETLIST): $(BUILD)/$(1)/synth/key
	@$$(call synthesize,$$(@D),$($(1)_TOP),$($(1)_RTL),$($(1)_PARAMETERS),$($(1)_SDC_FUNC),$(call macro_liberty,$($(1)_MACROS)),$(call macro_lef,$($(1)_MACROS)))

$(call content_key,$(BUILD)/$(1)/floorplan/key,$$($(1)_NETLIST) $($(1)_SDC_FUNC) $(addprefix flow/common/,read_netlist.tcl checks.tcl inventory.tcl floorplan.tcl scan_swap.tcl picture.tcl) $(wildcard flow/$(1)/*.py) flow/$(1)/pdn.tcl,$(CELL_LEF) $(DONT_USE))
$$($(1)_FLOORPLAN): $(BUILD)/$(1)/floorplan/key
	@$$($(1)_LAYOUT_ENV) NETLIST=$$($(1)_NETLIST) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/inventory.tcl > $$(@D)/inventory.log 2>&1 || { tail -20 $$(@D)/inventory.log; exit 1; }
	@$(PYTHON) flow/$(1)/floorplan.py $$(@D)/inventory.json $$(@D)/floorplan_generated.tcl $$(@D)/floorplan.json
	@$$($(1)_LAYOUT_ENV) NETLIST=$$($(1)_NETLIST) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/floorplan.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1

$(call content_key,$(BUILD)/$(1)/place/key,$$($(1)_FLOORPLAN) $($(1)_SDC_FUNC) $($(1)_SDC_SHIFT) $(addprefix flow/common/,checks.tcl place.tcl scan_stitch.tcl timing_report.tcl modes.tcl picture.tcl) flow/$(1)/layers.tcl,$(THREADS) $(DONT_USE))
$$($(1)_PLACED): $(BUILD)/$(1)/place/key
	@$$($(1)_LAYOUT_ENV) FLOORPLAN=$$($(1)_FLOORPLAN) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/place.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@for stage in global scan $(1); do \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$$$$stage.def PICTURE=$$(@D)/$$$$stage.png \
	  $(VIEWER) flow/common/picture.tcl > $$(@D)/picture_$$$$stage.log 2>&1; done
	@$$($(1)_LAYOUT_ENV) PLACED=$$@ SDC=$($(1)_SDC_SHIFT) REPORT=$$(@D)/timing_shift.txt \
	$(LAYOUT) flow/common/modes.tcl > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; exit 1; }
	@cat $$(@D)/timing.txt

# clock tree, with timing repair at both corners on the tree; settings from mk/$(1).mk
$(1)_CTS := $(BUILD)/$(1)/cts/$(1).odb
$(1)_CTS_SETTINGS = CLOCK_BUFFERS="$($(1)_CLOCK_BUFFERS)" CLOCK_ROOT_BUFFER=$($(1)_CLOCK_ROOT_BUFFER) \
  CLOCK_MAX_SKEW=$($(1)_CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$($(1)_CLOCK_MAX_SLEW) HOLD_MARGIN=$($(1)_HOLD_MARGIN) SETUP_MARGIN=$($(1)_SETUP_MARGIN)
.PHONY: $(1)-cts
$(1)-cts: $$($(1)_CTS)
$(call content_key,$(BUILD)/$(1)/cts/key,$$($(1)_PLACED) $($(1)_SDC_FUNC) $(addprefix flow/common/,checks.tcl corners.tcl cts.tcl sram_clocks.tcl scan_order.tcl clock_report.tcl timing_report.tcl picture.tcl) flow/$(1)/layers.tcl flow/$(1)/repair_modes.tcl flow/$(1)/scan_order.tcl,$(THREADS) $(DONT_USE) $$($(1)_CTS_SETTINGS))
$$($(1)_CTS): $(BUILD)/$(1)/cts/key
	@$$($(1)_LAYOUT_ENV) $$($(1)_CTS_SETTINGS) PLACED=$$($(1)_PLACED) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/cts.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1
	@cat $$(@D)/clock_tree.txt $$(@D)/timing.txt

# global routes with timing repair on them, where a layout is judged; then detailed routes and filler
$(1)_GLOBAL_ROUTE := $(BUILD)/$(1)/global_route/$(1).odb
$(1)_ROUTED := $(BUILD)/$(1)/route/$(1).odb
$(1)_ROUTE_SETTINGS = $$($(1)_CTS_SETTINGS) FILLERS="$($(1)_FILLERS)"
.PHONY: $(1)-global_route $(1)-route
$(1)-global_route: $$($(1)_GLOBAL_ROUTE)
$(1)-route: $$($(1)_ROUTED)
$(call content_key,$(BUILD)/$(1)/global_route/key,$$($(1)_CTS) $($(1)_SDC_FUNC) $(addprefix flow/common/,checks.tcl corners.tcl read_stage.tcl global_route.tcl timing_report.tcl picture.tcl) flow/$(1)/layers.tcl flow/$(1)/repair_modes.tcl,$(THREADS) $(DONT_USE) $$($(1)_ROUTE_SETTINGS))
$$($(1)_GLOBAL_ROUTE): $(BUILD)/$(1)/global_route/key
	@$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE_SETTINGS) INPUT=$$($(1)_CTS) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/global_route.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1
	@cat $$(@D)/timing.txt
$(call content_key,$(BUILD)/$(1)/route/key,$$($(1)_GLOBAL_ROUTE) $($(1)_SDC_FUNC) $(addprefix flow/common/,checks.tcl corners.tcl read_stage.tcl detail_route.tcl route_check.tcl timing_report.tcl clock_report.tcl picture.tcl) flow/$(1)/layers.tcl $(LAYOUT_WIRING_CHECK),$(THREADS) $(DONT_USE) $$($(1)_ROUTE_SETTINGS))
$$($(1)_ROUTED): $(BUILD)/$(1)/route/key
	@$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE_SETTINGS) INPUT=$$($(1)_GLOBAL_ROUTE) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/detail_route.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1
	@cat $$(@D)/timing.txt

# the final layout: database, def and netlist of the routed stage, gds, parasitics and a picture
$(1)_FINAL := $(BUILD)/$(1)/final/$(1).gds
.PHONY: $(1)-final
$(1)-final: $$($(1)_FINAL)
$(call content_key,$(BUILD)/$(1)/final/key,$$($(1)_ROUTED) flow/common/stream.py flow/common/parasitics.tcl flow/common/read_stage.tcl,$(KLAYOUT_TECH) $(CELL_GDS) $(GDS_ALLOW_EMPTY))
$$($(1)_FINAL): $(BUILD)/$(1)/final/key
	@for kind in odb def v; do cp $(BUILD)/$(1)/route/$(1).$$$$kind $$(@D)/; done
	@KLAYOUT_TECH=$(KLAYOUT_TECH) LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" CELL_GDS="$(CELL_GDS)" \
	GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -r flow/common/stream.py -rd def_file=$$(@D)/$(1).def -rd top=$($(1)_TOP) \
	  -rd out=$$@ > $$(@D)/stream.log 2>&1 || { tail -20 $$(@D)/stream.log; exit 1; }
	@$$($(1)_LAYOUT_ENV) INPUT=$$(@D)/$(1).odb RESULTS=$$(@D) \
	$(LAYOUT) flow/common/parasitics.tcl > $$(@D)/parasitics.log 2>&1 || { tail -20 $$(@D)/parasitics.log; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png WIDTH=640 \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1
	@convert $$(@D)/$(1).png -colors 32 -strip $$(@D)/$(1).png
	@tail -1 $$(@D)/stream.log

# views for the level above from the routed database, one corner a session
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_typical.lib $(BUILD)/$(1)/abstract/$(1)_fast.lib: $(BUILD)/$(1)/abstract/$(1)_slow.lib
$(call content_key,$(BUILD)/$(1)/abstract/key,$$($(1)_FINAL) $($(1)_SDC_FUNC) flow/common/abstract.tcl,$(SLOW_LIBERTY) $(TYPICAL_LIBERTY) $(FAST_LIBERTY))
$(BUILD)/$(1)/abstract/$(1)_slow.lib: $(BUILD)/$(1)/abstract/key
	@for corner in slow typical fast; do \
	  case $$$$corner in slow) libs="$(SLOW_LIBERTY)";; typical) libs="$(TYPICAL_LIBERTY)";; fast) libs="$(FAST_LIBERTY)";; esac; \
	  $$($(1)_LAYOUT_ENV) ROUTED=$(BUILD)/$(1)/final/$(1).odb RESULTS=$$(@D) CORNER=$$$$corner CORNER_LIBERTY="$$$$libs $(call macro_liberty,$($(1)_MACROS))" \
	  $(LAYOUT) flow/common/abstract.tcl > $$(@D)/$$$$corner.log 2>&1 || { tail -20 $$(@D)/$$$$corner.log; exit 1; }; done
endef

# equivalence of the placed netlist with the rtl: scan held off by scan_en = 0 and the scan outputs
# taken off both sides; the checker refuses links in its paths and inputs beside its job, so it runs
# in the real folder with its inputs one folder below
# $(1) the partition
define partition_equivalence
$(BUILD)/$(1)/equiv/pass: $$($(1)_PLACED)
	@real=$$$$(realpath -m $(BUILD)/$(1)/equiv); rm -rf $$$$real; mkdir -p $$$$real/ref $$$$real/net; \
	$(SYNTHESIS) ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBERTY) $(call macro_liberty,$($(1)_MACROS))) \
	  $(addprefix -G ,$($(1)_PARAMETERS)) --remove-port scan_out --findings $$$$real/ref/findings.txt \
	  -o $$$$real/ref/ref.v $($(1)_RTL) > $$$$real/ref/log.txt 2>&1; \
	$(PYTHON) tools/remove_port.py $$($(1)_PLACED_NETLIST) scan_out $$$$real/net/$($(1)_TOP).v; \
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/synth/hints $$$$real/; \
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$($(1)_TOP).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$$$$(echo $(SLOW_LIBERTY) $(call macro_liberty,$($(1)_MACROS)) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$($(1)_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages', 'hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $$$$real/job.yaml; \
	cd $$$$real && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1 || { tail -5 log.txt; exit 1; }; \
	grep -o "Verdict: [A-Z]*[^:]*" log.txt; touch pass
endef

# simulation commands of the project's own checks
RTL_SIMULATION := $(SIMULATOR) sim
NETLIST_SIMULATION := $(SIMULATOR) sim -nospecify

# the workload, the host mix with link-to-host traffic, the error run, the link resets and a packet
# for a link behind one for a host with the smallest accepted FIFO depth, outside sign-off (design
# review R4, R17); a second top sets the depth, since the testbench overrides no parameter
.PHONY: bench-depth6
bench-depth6:
	@mkdir -p $(BUILD)/bench-depth6
	@for run in workload "host_mix +mix_link_packets=240" errors link_resets link_behind_host; do \
	  test=$${run%% *}; log=$(BUILD)/bench-depth6/$$test.log; \
	  $(SIMULATOR) sim -f tb/files.f tests/cases/fifo_depth_6.sv --top cardston_tb --top fifo_depth_6 \
	    +test=$$run +period_ns=0.8889 > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -qx "BENCH PASS" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^FIGURE" $$log | sed "s/^/$$test: /" || true; done

# the host mix with link-to-host traffic as sign-off runs it (+mix_link_packets=240: 52% of each
# host output's capacity from the links, 24% from the hosts), failing when the host or link figure
# misses the specification's goal (+mix_rate_check), with a probe beside the bench that splits each
# host input's cycles over the bench's host window, counts its send side's waits for a staging row
# and for a word credit, and the link transmitters' gaps, and a second probe that gives the host
# outputs' locks by owner and, at host 0, the waits of its headers for their grants; outside CI
.PHONY: bench-host-mix-links
bench-host-mix-links:
	@mkdir -p $(BUILD)/bench-host-mix-links
	@log=$(BUILD)/bench-host-mix-links/host_mix.log; \
	$(SIMULATOR) sim -f tb/files.f tests/cases/host_load_probe.sv tests/cases/host_gap_probe.sv --top cardston_tb \
	  --top host_load_probe --top host_gap_probe +test=host_mix +mix_link_packets=240 +mix_rate_check > $$log 2>&1 || true; \
	grep -E "offered out load|^FIGURE|with link-bound|^PROBE|^GAP" $$log; grep -qx "BENCH PASS" $$log

# the region stops of design review R18 in one launch, which sign-off's bench runs after
# region_stop and region_stop_queued: a host or link region with a packet waiting at its crossbar
# input, a host with a busy out-stream, a link with unacknowledged packets, and the crossbar
.PHONY: bench-region-stop-waiting
bench-region-stop-waiting:
	@mkdir -p $(BUILD)/bench-region-stop-waiting
	@log=$(BUILD)/bench-region-stop-waiting/region_stop.log; \
	$(SIMULATOR) sim -f tb/files.f --top cardston_tb \
	  +test=region_stop_waiting,region_stop_link_waiting,region_stop_out_busy,region_stop_unacked,region_stop_crossbar \
	  +period_ns=0.8889 > $$log 2>&1 || true; \
	grep -E "clock stopped|packets with|gave out|left in|exactly|beats at|per packet after|ERROR" $$log | head -40; \
	grep -qx "BENCH PASS" $$log

# receive resets with rx_clk stopped (run link_resets), with a probe beside the bench that watches
# each receive FIFO's core side from the release up to the partner's first word after it: the clock
# restarts at the release, as the integration notes ask, and 3 ns after it, where a write pointer
# that the reset did not clear would still be crossing when the core side leaves reset
.PHONY: bench-rx-reset-stopped
bench-rx-reset-stopped:
	@mkdir -p $(BUILD)/bench-rx-reset-stopped
	@for delay in 0 3.0; do log=$(BUILD)/bench-rx-reset-stopped/restart_$$delay.log; \
	  $(SIMULATOR) sim -f tb/files.f tests/cases/rx_reset_probe.sv --top cardston_tb --top rx_reset_probe \
	    +test=link_resets +period_ns=0.8889 +rx_restart_delay_ns=$$delay > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -qx "BENCH PASS" $$log || { tail -20 $$log; exit 1; }; \
	  echo "rx_clk restarted $$delay ns after the release:"; grep "^PROBE" $$log; \
	  test "$$(grep -c '^PROBE link' $$log)" -eq 4 || { echo "the probe reported no result"; exit 1; }; \
	  ! grep -q "^PROBE FAIL" $$log || exit 1; done

# hold repair mends only the ends under its margin and pads no end that meets it; through the
# environment for repair_timing, and as hold options of the routed repair
export LAYOUT_REPAIR_HOLD_ARGS := -hold_missed_only
