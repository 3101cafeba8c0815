set_thread_count $env(THREADS)
foreach liberty $env(CORNER_LIBERTY) { read_liberty $liberty }
read_db $env(DATABASE)
read_spef $env(SPEF)

# the functional constraints without the driving cells, which write_timing_model would count into
# every arc; one corner a session, since with several loaded the fast view gets the slow delays
set file [open $env(SDC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $env(WORK)/$env(DESIGN)_$env(CORNER).sdc
set file [open $model_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name $env(DESIGN)_$env(CORNER) $env(OUTPUT)
