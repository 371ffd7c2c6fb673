source flow/setup.tcl
read_physical
read_def $build/placed.def
save_image -width 1600 $::env(PICTURE)
