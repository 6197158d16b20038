include = "signoff/wheatear_mbg.limits.toml"
design = "design.json"

[files]
synth = "build/wheatear_mbg/synth.v"
odb = "build/wheatear_mbg/final.odb"
gds = "build/wheatear_mbg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wheatear_mbg.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wheatear_mbg.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "beam_quad"
lef = "build/beam_quad/views/beam_quad.lef"
gds = "build/beam_quad/final.gds"
lib = { slow = "build/beam_quad/views/beam_quad_slow.lib", typical = "build/beam_quad/views/beam_quad_typ.lib", fast = "build/beam_quad/views/beam_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports with outputs tied low"

# Port budgets that the locked limits leave open: the handshake returns of the element and symbol
# ports take their port's budget, scan ports the partition's own-slot budget, and the shift mode
# keeps the functional budgets
[[timing.port]]
name = "elem_ready"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.69]
output_ns = [0.0, 6.69]

[[timing.port]]
name = "elem_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
