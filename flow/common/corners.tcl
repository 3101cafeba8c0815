source flow/common/checks.tcl
set_thread_count $env(THREADS)

# slow corner for setup, fast corner for hold; the srams have one view, read for both
define_corners slow fast
foreach liberty $env(LIBERTY) { read_liberty -corner slow $liberty }
foreach liberty $env(FAST_LIBERTY) { read_liberty -corner fast $liberty }
