source flow/common/read_stage.tcl
set_wire_rc -clock -layer M5
source flow/cardston_nic/hold_classes.tcl

# the clock stage's repair up to hold, in both modes as there
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
write_hold_endpoints $results/endpoints_tree.tsv 50
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
repair_timing -recover_power 100 -setup_margin $env(SETUP_MARGIN)
repair_timing -setup -setup_margin $env(SETUP_MARGIN) -max_buffer_percent 40
estimate_parasitics -placement
write_hold_endpoints $results/endpoints.tsv 50
hold_endpoint_table $results/endpoints_tree.tsv $results/endpoints_tree.txt $env(HOLD_MARGIN)
hold_endpoint_table $results/endpoints.tsv $results/endpoints.txt $env(HOLD_MARGIN)

# then its hold repair, with further cells where given
if {$env(HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $env(HOLD_CELLS)]
}
repair_timing -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) -max_buffer_percent 40 \
  {*}$env(LAYOUT_REPAIR_HOLD_ARGS)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $results/cardston_nic_repaired.odb
