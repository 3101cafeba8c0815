# the partition link_port, placed four times at the top
link_port_TOP := link_port
# the rtl files are those of the design file, which sign-off reads too
link_port_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/link_port.json"))["files"]))')

# fifo depth: 8 planned, 6 to 16 accepted; left at the rtl's default unless given
link_port_FIFO_DEPTH ?=
link_port_PARAMETERS := $(if $(link_port_FIFO_DEPTH),FIFO_DEPTH=$(link_port_FIFO_DEPTH))
link_port_SDC_FUNC := constraints/link_port_func.sdc
link_port_SDC_SHIFT := constraints/link_port_shift.sdc
link_port_MACROS := fakeram_256x128 fakeregfile_128x64
link_port_CLOCKS := core_clk, rx_clk, tx_clk

# clock tree: insertion within 280 ps and skew within 60 ps of the core clock's budget
link_port_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
link_port_CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
link_port_CLOCK_MAX_SKEW := 40
link_port_CLOCK_MAX_SLEW := 50
# hold kept in hand for the flat timing of the top, which reads hold 4 to 6 ps worse
link_port_HOLD_MARGIN := 10
# setup kept in hand for routing, about 3% of the core clock's period
link_port_SETUP_MARGIN := 25

# filler for every gap of the rows, in the threshold flavours of the cells
link_port_FILLERS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(eval $(call partition_stages,link_port))
$(eval $(call partition_equivalence,link_port))

# floorplan and scan targets of the placed partition
link_port_check = $(PYTHON) scripts/check_floorplan.py link_port $(1) --record $(BUILD)/link_port/floorplan/floorplan.json \
  --settings $(wildcard flow/link_port/*.tcl flow/common/*.tcl) --lef $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(link_port_MACROS))
.PHONY: link_port-check link_port-check-routed
link_port-check: $(link_port_PLACED)
	@$(call link_port_check,$(link_port_PLACED_DEF))

# the same on the routed partition, its wires included; the layout is no prerequisite, so this never starts the flow
link_port_ROUTED_DEF := $(BUILD)/link_port/final/link_port.def
link_port-check-routed:
	@test -s $(link_port_ROUTED_DEF) || { echo "link_port has no routed layout $(link_port_ROUTED_DEF)"; exit 1; }
	@$(call link_port_check,$(link_port_ROUTED_DEF)) --routed

$(eval $(call early_signoff,link_port,$(link_port_PLACED_DEF)))


# hold buffers of each stage that adds them, by class; HOLD_FROM may name another build's partition
link_port_HOLD_FROM ?= $(BUILD)/link_port
link_port_HOLD_STAGES ?= cts global_route route
link_port_HOLD_DIR ?= $(BUILD)/link_port/hold
.PHONY: link_port-hold-buffers
link_port-hold-buffers:
	@mkdir -p $(link_port_HOLD_DIR)
	@for stage in $(link_port_HOLD_STAGES); do \
	  $(link_port_LAYOUT_ENV) STAGE=$$stage INPUT=$(link_port_HOLD_FROM)/$$stage/link_port.odb RESULTS=$(link_port_HOLD_DIR) \
	  $(LAYOUT) flow/cardston_nic/hold_buffers.tcl > $(link_port_HOLD_DIR)/buffers_$$stage.log 2>&1 \
	    || { tail -20 $(link_port_HOLD_DIR)/buffers_$$stage.log; exit 1; }; \
	  echo "$$stage"; cat $(link_port_HOLD_DIR)/buffers_$$stage.txt; done
