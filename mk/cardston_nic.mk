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

# global placement density, and the stages in order
cardston_nic_DENSITY ?= 0.60
cardston_nic_STAGES := floorplan pins macros grid global_place place

cardston_nic_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LEF)
cardston_nic_LIBERTY = $(SLOW_LIBERTY) $(call macro_liberty,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LIB)
cardston_nic_NETLIST := $(cardston_nic_DIR)/synth/cardston_nic.v
cardston_nic_LAYOUT_ENV = DESIGN=cardston_nic TOP=cardston_nic FLOW_DIR=flow/cardston_nic \
  SDC_FUNC=$(cardston_nic_SDC_FUNC) SDC_SHIFT=$(cardston_nic_SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEFS="$(cardston_nic_LEFS)" LIBERTY="$(cardston_nic_LIBERTY)" DONT_USE="$(DONT_USE)" \
  DENSITY=$(cardston_nic_DENSITY) NETLIST=$(cardston_nic_NETLIST)

.PHONY: cardston_nic-synth $(addprefix cardston_nic-,$(cardston_nic_STAGES))
cardston_nic-synth: $(cardston_nic_NETLIST)

# synthesis of the top alone: link_port is a cell of its timing view
$(eval $(call content_key,$(cardston_nic_DIR)/synth/key,$(cardston_nic_RTL) $(cardston_nic_SDC_FUNC) tools/synthesis.tcl $(cardston_nic_PARTITION_LIB),$(SLOW_LIBERTY) $(DONT_USE) $(THREADS)))
$(cardston_nic_NETLIST): $(cardston_nic_DIR)/synth/key
	@$(call synthesize,$(@D),cardston_nic,$(cardston_nic_RTL),,$(cardston_nic_SDC_FUNC),$(call macro_liberty,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LIB),$(call macro_lef,$(cardston_nic_MACROS)) $(cardston_nic_PARTITION_LEF))

# each stage reads the database of the one before, writes its own with a DEF and a picture
# $(1) stage, $(2) the stage before
define cardston_nic_stage
$(call content_key,$(cardston_nic_DIR)/$(1)/key,$(2) $(wildcard flow/cardston_nic/* flow/common/*.tcl) $(cardston_nic_SDC_FUNC) $(cardston_nic_SDC_SHIFT) $(cardston_nic_PARTITION_LEF) $(cardston_nic_PARTITION_LIB),$(cardston_nic_DENSITY) $(THREADS))
cardston_nic-$(1): $(cardston_nic_DIR)/$(1)/cardston_nic.odb
$(cardston_nic_DIR)/$(1)/cardston_nic.odb: $(cardston_nic_DIR)/$(1)/key
	@$$(cardston_nic_LAYOUT_ENV) INPUT=$(2) RESULTS=$$(@D) \
	/usr/bin/time -f "$(1): %e s, %M kB" $(LAYOUT) flow/cardston_nic/$(1).tcl > $$(@D)/log.txt 2>&1 || { tail -20 $$(@D)/log.txt; exit 1; }
	@tail -1 $$(@D)/log.txt
	$(if $(filter place,$(1)),@$$(cardston_nic_LAYOUT_ENV) RESULTS=$$(@D) $(LAYOUT) flow/cardston_nic/shift_report.tcl > $$(@D)/shift.txt 2>&1 || { tail -20 $$(@D)/shift.txt; exit 1; })
	@LEFS="$$(cardston_nic_LEFS)" DEF=$$(@D)/cardston_nic.def PICTURE=$$(@D)/cardston_nic.png \
	SUPPLIES=$(if $(filter grid,$(1)),show,hide) $(VIEWER) flow/cardston_nic/picture.tcl > $$(@D)/picture.log 2>&1
endef
$(eval $(call cardston_nic_stage,floorplan,$(cardston_nic_NETLIST)))
$(eval $(call cardston_nic_stage,pins,$(cardston_nic_DIR)/floorplan/cardston_nic.odb))
$(eval $(call cardston_nic_stage,macros,$(cardston_nic_DIR)/pins/cardston_nic.odb))
$(eval $(call cardston_nic_stage,grid,$(cardston_nic_DIR)/macros/cardston_nic.odb))
$(eval $(call cardston_nic_stage,global_place,$(cardston_nic_DIR)/grid/cardston_nic.odb))
$(eval $(call cardston_nic_stage,place,$(cardston_nic_DIR)/global_place/cardston_nic.odb))

# constraints and taps of the placed top, by sign-off's early run
$(eval $(call early_signoff,cardston_nic,$(cardston_nic_DIR)/place/cardston_nic.def))
$(cardston_nic_DIR)/place/cardston_nic.def: $(cardston_nic_DIR)/place/cardston_nic.odb
