# wheatear_mbg placement

source flow/lib/common.tcl
source flow/lib/place.tcl
source flow/wheatear_mbg/setup.tcl

place_level $::env(LEVEL_DIR) [list $sram_master $quad_lib]
