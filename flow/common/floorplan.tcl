source flow/common/read_netlist.tcl
source flow/common/checks.tcl

# outline, tracks, srams and pins, written from the netlist by the partition's floorplan script
source $env(RESULTS)/floorplan_generated.tcl
check_macros

source flow/common/scan_swap.tcl

# taps; rows stop a halo short of each sram
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $env(FLOW_DIR)/pdn.tcl
check_supplies

write_db $env(RESULTS)/$env(DESIGN).odb
write_def $env(RESULTS)/$env(DESIGN).def
