# beam_quad placement

source flow/lib/common.tcl
source flow/lib/place.tcl
source flow/beam_quad/setup.tcl

place_level $::env(LEVEL_DIR) $macros
