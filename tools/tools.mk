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
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synthesis.tcl > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; exit 1; }; \
  grep -h "FLOW-040\|PROOF-001" $(1)/log.txt

# options of the layout tool's own, handed to the flow scripts
export LAYOUT_REPAIR_DESIGN_ARGS := -case_ports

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
  LIBERTY="$(SLOW_LIBERTY) $(call macro_liberty,$($(1)_MACROS))" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE="$(DONT_USE)"

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-equiv $(1)-abstract
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_FLOORPLAN)
$(1)-place: $$($(1)_PLACED)
$(1)-equiv: $(BUILD)/$(1)/equiv/pass
$(1)-abstract: $(BUILD)/$(1)/abstract/$(1)_slow.lib

$(call content_key,$(BUILD)/$(1)/synth/key,$($(1)_RTL) $($(1)_SDC_FUNC) tools/synthesis.tcl,$($(1)_TOP) $($(1)_PARAMETERS) $(SLOW_LIBERTY) $(DONT_USE) $(THREADS))
$$($(1)_NETLIST): $(BUILD)/$(1)/synth/key
	@$$(call synthesize,$$(@D),$($(1)_TOP),$($(1)_RTL),$($(1)_PARAMETERS),$($(1)_SDC_FUNC),$(call macro_liberty,$($(1)_MACROS)),$(call macro_lef,$($(1)_MACROS)))

$(call content_key,$(BUILD)/$(1)/floorplan/key,$$($(1)_NETLIST) $($(1)_SDC_FUNC) $(wildcard flow/common/*.tcl flow/$(1)/*.tcl flow/$(1)/*.py),$(CELL_LEF) $(DONT_USE))
$$($(1)_FLOORPLAN): $(BUILD)/$(1)/floorplan/key
	@$$($(1)_LAYOUT_ENV) NETLIST=$$($(1)_NETLIST) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/inventory.tcl > $$(@D)/inventory.log 2>&1 || { tail -20 $$(@D)/inventory.log; exit 1; }
	@$(PYTHON) flow/$(1)/floorplan.py $$(@D)/inventory.json $$(@D)/floorplan_generated.tcl $$(@D)/floorplan.json
	@$$($(1)_LAYOUT_ENV) NETLIST=$$($(1)_NETLIST) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/floorplan.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$(1).def PICTURE=$$(@D)/$(1).png \
	$(VIEWER) flow/common/picture.tcl > $$(@D)/picture.log 2>&1

$(call content_key,$(BUILD)/$(1)/place/key,$$($(1)_FLOORPLAN) $($(1)_SDC_FUNC) $($(1)_SDC_SHIFT) $(wildcard flow/common/*.tcl flow/$(1)/*.tcl),$(THREADS) $(DONT_USE))
$$($(1)_PLACED): $(BUILD)/$(1)/place/key
	@$$($(1)_LAYOUT_ENV) FLOORPLAN=$$($(1)_FLOORPLAN) RESULTS=$$(@D) \
	$(LAYOUT) flow/common/place.tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@for stage in global scan $(1); do \
	  LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$$(@D)/$$$$stage.def PICTURE=$$(@D)/$$$$stage.png \
	  $(VIEWER) flow/common/picture.tcl > $$(@D)/picture_$$$$stage.log 2>&1; done
	@$$($(1)_LAYOUT_ENV) PLACED=$$@ SDC=$($(1)_SDC_SHIFT) REPORT=$$(@D)/timing_shift.txt \
	$(LAYOUT) flow/common/modes.tcl > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; exit 1; }
	@cat $$(@D)/timing.txt

# views for the level above from the placed database, with ideal clocks until the partition has a tree
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_typical.lib $(BUILD)/$(1)/abstract/$(1)_fast.lib: $(BUILD)/$(1)/abstract/$(1)_slow.lib
$(BUILD)/$(1)/abstract/$(1)_slow.lib: $$($(1)_PLACED)
	@mkdir -p $$(@D)
	@for corner in slow typical fast; do \
	  case $$$$corner in slow) libs="$(SLOW_LIBERTY)";; typical) libs="$(TYPICAL_LIBERTY)";; fast) libs="$(FAST_LIBERTY)";; esac; \
	  $$($(1)_LAYOUT_ENV) PLACED=$$< RESULTS=$$(@D) CORNER=$$$$corner CORNER_LIBERTY="$$$$libs $(call macro_liberty,$($(1)_MACROS))" \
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
