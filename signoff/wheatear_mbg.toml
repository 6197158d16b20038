include = "signoff/wheatear_mbg.limits.toml"
design = "design.json"
# The assembly holds four partitions and about 84,000 head cells, so every tool gets four times its time-out
patience = 4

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
# ports take their port's budget, scan_in has half a cycle from the tester's falling edge, scan_out
# leaves the far partition's lockup latch and crosses the block, and the shift mode keeps the functional budgets
[[timing.port]]
name = "elem_ready"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.105]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.705]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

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

# Code that no input reaches
[[coverage.exclude]]
module = "quad_sine_rom"
text = [
    "7'd2: value", "7'd3: value", "7'd5: value", "7'd6: value", "7'd8: value", "7'd10: value",
    "7'd11: value", "7'd12: value", "7'd13: value", "7'd14: value", "7'd18: value", "7'd19: value",
    "7'd20: value", "7'd21: value", "7'd22: value", "7'd24: value", "7'd26: value", "7'd27: value",
    "7'd29: value", "7'd30: value", "7'd32: value", "7'd34: value", "7'd35: value", "7'd37: value",
    "7'd38: value", "7'd40: value", "7'd42: value", "7'd43: value", "7'd44: value", "7'd45: value",
    "7'd46: value", "7'd50: value", "7'd51: value", "7'd52: value", "7'd53: value", "7'd54: value",
    "7'd56: value", "7'd58: value", "7'd59: value", "7'd61: value", "7'd62: value", "default: value"
]
reason = "the downchirp phase index is n*n mod 256, so after quadrant folding only the quarter-wave entries of quadratic residues are ever looked up, and the folding never forms an index above 64"

[[coverage.exclude]]
module = "head_xbar"
text = ["if (open_age[q][7]) begin"]
reason = "every partition answers a bin read exactly 6 cycles after the request, and the partitions leave reset with the head before the time base starts the lanes, so no request ages to 7 cycles"
