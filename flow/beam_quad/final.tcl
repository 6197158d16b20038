# beam_quad routed database, netlist and parasitics

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/final.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

# The trim stage (trim.tcl), after the fix stage, writes the database that this stage reads
final_level $::env(LEVEL_DIR) $macros trim
