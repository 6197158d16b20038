# beam_quad global route, repair, antennas and fill

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

# Repair's incremental route of a gated clock net stopped with GRT-0183 while the clock nets kept their
# non-default rules (run q19)
set clock_ndr 0

global_route_level $::env(LEVEL_DIR) $macros
