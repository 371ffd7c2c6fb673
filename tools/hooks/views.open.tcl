# laypnr extracts for timing only with -for_timing, which the views must see as the finishing stage does.
set ::extract_options -for_timing
