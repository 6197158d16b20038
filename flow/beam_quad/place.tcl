# beam_quad placement

source flow/lib/common.tcl
source flow/lib/place.tcl
source flow/beam_quad/setup.tcl

# Placement wires read setup 0.5 to 0.8 ns better than global routes here (run q9), so repair before
# the tree aims that far past the clock
set place_setup_margin 0.4

place_level $::env(LEVEL_DIR) $macros
