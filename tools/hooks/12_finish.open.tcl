# laypnr extracts for timing only with -for_timing; without it the finishing figures read the slice
# 34 ps better in setup and 31 ps worse in hold than with it.
set ::extract_options -for_timing
