set out $env(SYNTH_OUT)

read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIBERTY)
read_liberty $env(SYNTH_MACRO_LIBERTY)
read_lef $env(SYNTH_LEF)

set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
read_rtl -top $env(SYNTH_TOP) {*}$parameters $env(SYNTH_FILES)

# registers pair by name with the rtl for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from the enables, on the kit's gate cell; the flow ties their test enable to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_R

# one tie cell for each constant output, so that stitching the scan outputs frees them alone
set_tie_cells -per_port

set_thread_count $env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_hints $out/hints
write_netlist -flat $out/$env(SYNTH_TOP).v
