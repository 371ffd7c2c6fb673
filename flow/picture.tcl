source flow/setup.tcl
read_physical
read_def $build/placed.def

# The picture's width in pixels, 1600 unless the caller asks for another
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
