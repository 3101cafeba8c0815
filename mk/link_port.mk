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

$(eval $(call partition_stages,link_port))
$(eval $(call partition_equivalence,link_port))

# floorplan and scan targets of the placed partition, and the check's own test on a bad layout
.PHONY: link_port-check
link_port-check: $(link_port_PLACED)
	@$(PYTHON) scripts/check_floorplan.py $(link_port_PLACED_DEF) $(BUILD)/link_port/floorplan/floorplan.json \
	  flow/link_port/layers.tcl $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(link_port_MACROS))
	@$(PYTHON) scripts/test_check_floorplan.py $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(link_port_MACROS))

$(eval $(call early_signoff,link_port,$(link_port_PLACED_DEF)))
