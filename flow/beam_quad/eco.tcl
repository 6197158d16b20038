# beam_quad timing repair on the routed database

source flow/lib/common.tcl
source flow/lib/route.tcl
source flow/lib/cts.tcl
source flow/lib/eco.tcl
source flow/beam_quad/setup.tcl
source flow/beam_quad/closure.tcl

# Repair on the routed database is off, because OpenROAD stops with a segmentation fault in the global
# router's net callback at the first cell that the resizer swaps there
set eco_repair 0

# Outputs over this slew at slow get a stronger cell: in run q19 a register drove 0.41 pF across the
# strips at 2.6 ns, and sign-off of q17 listed 16 pins over the slew limit. At 1.2 ns the worst path of
# q19 kept two gates at 1.1 to 1.2 ns each.
set eco_slew_limit 0.8

# Then the drivers of the 200 worst setup paths are sized up one by one while the shortfall against 0.05 ns
# of setup slack falls: the routed database of run q20 read -1.113 ns at slow, 0.96 ns worse than its
# global route, on nets of the trackers that the router took round the strips
set eco_setup_paths 200
set eco_sizing_margin 0.05

eco_level $::env(LEVEL_DIR) $macros
