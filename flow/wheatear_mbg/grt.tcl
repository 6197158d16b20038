# wheatear_mbg global route, repair, antennas and fill

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/blocks.tcl
source flow/wheatear_mbg/setup.tcl
source flow/wheatear_mbg/closure.tcl

global_route_level $::env(LEVEL_DIR) [list $sram_master $quad_lib]
