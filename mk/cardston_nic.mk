# the top cardston_nic, with the four link_port partitions as hardened blocks
cardston_nic_TOP := cardston_nic
cardston_nic_DIR ?= $(BUILD)/cardston_nic
cardston_nic_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
cardston_nic_SDC_FUNC := constraints/cardston_nic_func.sdc
cardston_nic_SDC_SHIFT := constraints/cardston_nic_shift.sdc
cardston_nic_MACROS := fakeram_256x128 fakeregfile_128x64

# the partition's views, from its routed layout (make link_port-abstract)
cardston_nic_PARTITION_LEF ?= $(BUILD)/link_port/abstract/link_port.lef
cardston_nic_PARTITION_LIB ?= $(BUILD)/link_port/abstract/link_port_slow.lib
cardston_nic_PARTITION_FAST_LIB ?= $(BUILD)/link_port/abstract/link_port_fast.lib

# global placement density, and the stages in order
cardston_nic_DENSITY ?= 0.60
cardston_nic_STAGES := floorplan pins macros grid global_place place cts global_route route eco

# region trees under the trunk: slew within the clock pin limit, skew within the region's share
cardston_nic_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
cardston_nic_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
cardston_nic_CLOCK_MAX_SKEW := 40
cardston_nic_CLOCK_MAX_SLEW := 55
# hold kept in hand at the clock stage and on the global routes, for the later stages: without padding
# at ends that meet it, the routed top missed 10 ps by up to 9 ps at about 150 ends, which the eco
# stage mends on extracted wires; setup kept for routing, about 3% of the core clock's period
cardston_nic_HOLD_MARGIN := 10
cardston_nic_SETUP_MARGIN := 25
cardston_nic_FILLERS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

cardston_nic_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LEF)
cardston_nic_LIBERTY = $(SLOW_LIBERTY) $(call macro_liberty,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LIB)
cardston_nic_FAST_LIBERTY = $(FAST_LIBERTY) $(call macro_liberty,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_FAST_LIB)
cardston_nic_NETLIST := $(cardston_nic_DIR)/synth/cardston_nic.v
cardston_nic_LAYOUT_ENV = DESIGN=cardston_nic TOP=cardston_nic FLOW_DIR=flow/cardston_nic \
  SDC_FUNC=$(cardston_nic_SDC_FUNC) SDC_SHIFT=$(cardston_nic_SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEFS="$(cardston_nic_LEFS)" LIBERTY="$(cardston_nic_LIBERTY)" DONT_USE="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
  DENSITY=$(cardston_nic_DENSITY) NETLIST=$(cardston_nic_NETLIST) FAST_LIBERTY="$(cardston_nic_FAST_LIBERTY)" \
  CLOCK_BUFFERS="$(cardston_nic_CLOCK_BUFFERS)" CLOCK_ROOT_BUFFER=$(cardston_nic_CLOCK_ROOT_BUFFER) \
  CLOCK_MAX_SKEW=$(cardston_nic_CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(cardston_nic_CLOCK_MAX_SLEW) \
  HOLD_MARGIN=$(cardston_nic_HOLD_MARGIN) SETUP_MARGIN=$(cardston_nic_SETUP_MARGIN) FILLERS="$(cardston_nic_FILLERS)"

.PHONY: cardston_nic-synth $(addprefix cardston_nic-,$(cardston_nic_STAGES))
cardston_nic-synth: $(cardston_nic_NETLIST)

# synthesis of the top alone: link_port is a cell of its timing view
$(eval $(call content_key,$(cardston_nic_DIR)/synth/key,$(cardston_nic_RTL) $(cardston_nic_SDC_FUNC) tools/synthesis.tcl $(cardston_nic_PARTITION_LIB),$(SLOW_LIBERTY) $(SYNTHESIS_DONT_USE) $(THREADS)))
$(cardston_nic_NETLIST): $(cardston_nic_DIR)/synth/key
	@$(call synthesize,$(@D),cardston_nic,$(cardston_nic_RTL),,$(cardston_nic_SDC_FUNC),$(call macro_liberty,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LIB),$(call macro_lef,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LEF))

# scripts of the stages up to placement, and of each stage behind it
cardston_nic_PLACE_SCRIPTS := $(addprefix flow/cardston_nic/,plan.py floorplan.tcl pins.tcl macros.tcl grid.tcl global_place.tcl \
  place.tcl scan_swap.tcl scan_stitch.tcl constrained.tcl shift_report.tcl picture.tcl) flow/common/read_netlist.tcl flow/common/checks.tcl
cardston_nic_TREE_SCRIPTS := $(addprefix flow/cardston_nic/,layers.tcl trunk.tcl trunk_delay.tcl scan_order.tcl repair.tcl timing_report.tcl constrained.tcl) \
  flow/common/corners.tcl flow/common/checks.tcl flow/common/sram_clocks.tcl flow/common/scan_order.tcl $(LAYOUT_ROUTER_OPTIONS)

# each stage reads the database of the one before, writes its own with a DEF and a picture
# $(1) stage, $(2) the stage before, $(3) the scripts it runs
define cardston_nic_stage
$(call content_key,$(cardston_nic_DIR)/$(1)/key,$(2) flow/cardston_nic/$(1).tcl $(3) $(cardston_nic_SDC_FUNC) $(cardston_nic_SDC_SHIFT) $(cardston_nic_PARTITION_LEF) $(cardston_nic_PARTITION_LIB),$(cardston_nic_DENSITY) $(THREADS) $(cardston_nic_CLOCK_BUFFERS) $(cardston_nic_CLOCK_MAX_SKEW) $(cardston_nic_CLOCK_MAX_SLEW) $(cardston_nic_HOLD_MARGIN) $(cardston_nic_SETUP_MARGIN))
cardston_nic-$(1): $(cardston_nic_DIR)/$(1)/cardston_nic.odb
$(cardston_nic_DIR)/$(1)/cardston_nic.odb: $(cardston_nic_DIR)/$(1)/key
	@$$(cardston_nic_LAYOUT_ENV) INPUT=$(2) RESULTS=$$(@D) \
	/usr/bin/time -f "$(1): %e s, %M kB" $(LAYOUT) flow/cardston_nic/$(1).tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@tail -1 $$(@D)/log.txt
	$(if $(filter place,$(1)),@$$(cardston_nic_LAYOUT_ENV) RESULTS=$$(@D) $(LAYOUT) flow/cardston_nic/shift_report.tcl > $$(@D)/shift.txt 2>&1 || { tail -20 $$(@D)/shift.txt; exit 1; })
	@LEFS="$$(cardston_nic_LEFS)" DEF=$$(@D)/cardston_nic.def PICTURE=$$(@D)/cardston_nic.png \
	SUPPLIES=$(if $(filter grid,$(1)),show,hide) $(VIEWER) flow/cardston_nic/picture.tcl > $$(@D)/picture.log 2>&1
endef
$(eval $(call cardston_nic_stage,floorplan,$(cardston_nic_NETLIST),$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,pins,$(cardston_nic_DIR)/floorplan/cardston_nic.odb,$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,macros,$(cardston_nic_DIR)/pins/cardston_nic.odb,$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,grid,$(cardston_nic_DIR)/macros/cardston_nic.odb,$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,global_place,$(cardston_nic_DIR)/grid/cardston_nic.odb,$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,place,$(cardston_nic_DIR)/global_place/cardston_nic.odb,$(cardston_nic_PLACE_SCRIPTS)))
$(eval $(call cardston_nic_stage,cts,$(cardston_nic_DIR)/place/cardston_nic.odb,$(cardston_nic_TREE_SCRIPTS)))
$(eval $(call cardston_nic_stage,global_route,$(cardston_nic_DIR)/cts/cardston_nic.odb,$(cardston_nic_TREE_SCRIPTS) flow/common/read_stage.tcl))
$(eval $(call cardston_nic_stage,route,$(cardston_nic_DIR)/global_route/cardston_nic.odb,$(cardston_nic_TREE_SCRIPTS) flow/common/read_stage.tcl flow/common/route_check.tcl $(LAYOUT_WIRING_CHECK)))

# the trunk's gates set on extracted wires, with delay buffers routed in, and hold repaired behind them
$(eval $(call cardston_nic_stage,eco,$(cardston_nic_DIR)/route/cardston_nic.odb,$(cardston_nic_TREE_SCRIPTS) flow/common/read_stage.tcl flow/common/route_check.tcl $(LAYOUT_WIRING_CHECK) $(LAYOUT_ECO_REPAIR)))

# the final layout: database, def and netlist of the eco stage, the gds with the partitions' own
# merged in, parasitics and a small picture
cardston_nic_PARTITION_GDS ?= $(BUILD)/link_port/final/link_port.gds
cardston_nic_FINAL := $(cardston_nic_DIR)/final/cardston_nic.gds
.PHONY: cardston_nic-final
cardston_nic-final: $(cardston_nic_FINAL)
$(eval $(call content_key,$(cardston_nic_DIR)/final/key,$(cardston_nic_DIR)/eco/cardston_nic.odb flow/cardston_nic/stream.py flow/common/parasitics.tcl flow/common/read_stage.tcl $(cardston_nic_PARTITION_GDS),$(KLAYOUT_TECH) $(CELL_GDS) $(GDS_ALLOW_EMPTY)))
$(cardston_nic_FINAL): $(cardston_nic_DIR)/final/key
	@for kind in odb def v; do cp $(cardston_nic_DIR)/eco/cardston_nic.$$kind $(@D)/; done
	@KLAYOUT_TECH=$(KLAYOUT_TECH) LEFS="$(cardston_nic_LEFS)" CELL_GDS="$(CELL_GDS)" BLOCK_GDS="$(cardston_nic_PARTITION_GDS)" \
	GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -r flow/cardston_nic/stream.py -rd def_file=$(@D)/cardston_nic.def \
	  -rd top=cardston_nic -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@$(cardston_nic_LAYOUT_ENV) INPUT=$(@D)/cardston_nic.odb RESULTS=$(@D) \
	$(LAYOUT) flow/common/parasitics.tcl > $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }
	@LEFS="$(cardston_nic_LEFS)" DEF=$(@D)/cardston_nic.def PICTURE=$(@D)/cardston_nic_full.png SUPPLIES=hide \
	$(VIEWER) flow/cardston_nic/picture.tcl > $(@D)/picture.log 2>&1
	@convert $(@D)/cardston_nic_full.png -resize 720x720 -colors 32 -strip $(@D)/cardston_nic.png
	@tail -1 $(@D)/stream.log

# the placed top for the documents, its units, partitions and srams shaded by region and named; it reads the
# build and never starts the flow
cardston_nic_REGIONS := doc/images/cardston_nic_regions.png
.PHONY: cardston_nic-regions
cardston_nic-regions:
	@test -s $(cardston_nic_DIR)/place/cardston_nic.def || { echo "no placed top under $(cardston_nic_DIR)/place"; exit 1; }
	@LEFS="$(call macro_lef,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LEF)" klayout -zz -r flow/cardston_nic/region_picture.py \
	  -rd def_file=$(cardston_nic_DIR)/place/cardston_nic.def -rd out=$(cardston_nic_REGIONS) -rd width=720

# constraints and taps of the placed top, by sign-off's early run
$(eval $(call early_signoff,cardston_nic,$(cardston_nic_DIR)/place/cardston_nic.def))
$(cardston_nic_DIR)/place/cardston_nic.def: $(cardston_nic_DIR)/place/cardston_nic.odb

# hold endpoints before the clock stage's hold repair, and the hold buffers of each stage that repairs
# hold, by class; HOLD_FROM may name another build's top, HOLD_CELLS the cells free to the repeated hold repair
cardston_nic_HOLD_FROM ?= $(cardston_nic_DIR)
cardston_nic_HOLD_STAGES ?= cts global_route eco
cardston_nic_HOLD_CELLS ?= $(HOLD_CELLS)
cardston_nic_HOLD_DIR ?= $(cardston_nic_DIR)/hold
.PHONY: cardston_nic-hold-endpoints cardston_nic-hold-buffers
cardston_nic-hold-endpoints:
	@mkdir -p $(cardston_nic_HOLD_DIR)
	@$(cardston_nic_LAYOUT_ENV) HOLD_CELLS="$(cardston_nic_HOLD_CELLS)" INPUT=$(cardston_nic_HOLD_FROM)/cts/cardston_nic_tree.odb \
	RESULTS=$(cardston_nic_HOLD_DIR) $(LAYOUT) flow/cardston_nic/hold_endpoints.tcl > $(cardston_nic_HOLD_DIR)/endpoints.log 2>&1 \
	  || { tail -20 $(cardston_nic_HOLD_DIR)/endpoints.log; exit 1; }
	@$(cardston_nic_LAYOUT_ENV) STAGE=repaired INPUT=$(cardston_nic_HOLD_DIR)/cardston_nic_repaired.odb RESULTS=$(cardston_nic_HOLD_DIR) \
	$(LAYOUT) flow/cardston_nic/hold_buffers.tcl > $(cardston_nic_HOLD_DIR)/buffers_repaired.log 2>&1 \
	  || { tail -20 $(cardston_nic_HOLD_DIR)/buffers_repaired.log; exit 1; }
	@cat $(cardston_nic_HOLD_DIR)/endpoints.txt $(cardston_nic_HOLD_DIR)/buffers_repaired.txt
cardston_nic-hold-buffers:
	@mkdir -p $(cardston_nic_HOLD_DIR)
	@for stage in $(cardston_nic_HOLD_STAGES); do \
	  $(cardston_nic_LAYOUT_ENV) STAGE=$$stage INPUT=$(cardston_nic_HOLD_FROM)/$$stage/cardston_nic.odb RESULTS=$(cardston_nic_HOLD_DIR) \
	  $(LAYOUT) flow/cardston_nic/hold_buffers.tcl > $(cardston_nic_HOLD_DIR)/buffers_$$stage.log 2>&1 \
	    || { tail -20 $(cardston_nic_HOLD_DIR)/buffers_$$stage.log; exit 1; }; \
	  echo "$$stage"; cat $(cardston_nic_HOLD_DIR)/buffers_$$stage.txt; done
