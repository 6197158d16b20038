include = "signoff/beam_quad.limits.toml"
design = "designs/beam_quad.json"

[files]
synth = "build/beam_quad/synth.v"
odb = "build/beam_quad/final.odb"
gds = "build/beam_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_quad.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/beam_quad.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench runs the partition inside the whole design, whose head holds the 256x32 SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports with outputs tied low"

# Partition port budgets, derived in the floorplan document (section Port budgets). Own slot ports
# keep 6.29 ns outside and pass-through ports 3.095 ns a side, so the looser figure binds every port.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.meta_reg", "u_reset_sync.synced_reg"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two-flop reset synchronizer u_reset_sync, whose output resets the partition"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the partition through a lockup latch, open while clk_core is low, so the next partition's first scan register captures half a cycle after the last one launches"

# Scan chains leave through a lockup latch that opens on the falling edge, so scan_out keeps half a
# cycle less outside (constraints, section Scan chains)
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.585]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.88]

# test_mode is set before a test and held, and every mode fixes it by case analysis, so no path from
# it is timed and 0 outside is enough
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 3.095]
output_ns = [0.0, 3.095]
driver = "sg13g2_buf_4"
load_ff = 20

# The partition's own exclusion, as at the top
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
