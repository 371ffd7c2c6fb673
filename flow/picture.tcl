source flow/setup.tcl
read_physical
# The placed DEF unless the caller names another, such as the routed one
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/placed.def"}]
read_def $def

# The picture's width in pixels, 1600 unless the caller asks for another
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
