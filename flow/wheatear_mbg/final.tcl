# wheatear_mbg routed database, netlist and parasitics

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/final.tcl
source flow/wheatear_mbg/setup.tcl
source flow/wheatear_mbg/closure.tcl

# The trim stage (trim.tcl) writes the database that this stage reads
final_level $::env(LEVEL_DIR) [list $sram_master $quad_lib] trim
