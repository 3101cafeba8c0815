set_thread_count $env(THREADS)
foreach liberty $env(CORNER_LIBERTY) { read_liberty $liberty }
read_db $env(ROUTED)

# the constraints without the driving cells, which write_timing_model would count into every arc
set file [open $env(SDC_FUNC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $env(RESULTS)/$env(CORNER).sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $view_sdc

# one corner a session: with several loaded, the fast view would get the slow clock-to-output
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_timing_model -library_name $env(DESIGN)_$env(CORNER) $env(RESULTS)/$env(DESIGN)_$env(CORNER).lib
if {$env(CORNER) eq "slow"} { write_abstract_lef -bloat_occupied_layers $env(RESULTS)/$env(DESIGN).lef }
