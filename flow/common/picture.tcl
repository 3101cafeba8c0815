foreach lef $env(LEFS) { read_lef $lef }
read_def $env(DEF)
set width [expr {[info exists env(WIDTH)] ? $env(WIDTH) : 1200}]
save_image -width $width $env(PICTURE)
