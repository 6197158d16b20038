# beam_quad clock tree and repair

source flow/lib/common.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

clock_level $::env(LEVEL_DIR) $macros
