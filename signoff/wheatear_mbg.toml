include = "signoff/wheatear_mbg.limits.toml"
design = "design.json"
# The assembly holds about 143,000 cells (about 55,000 in the head, the rest in four partitions),
# so every tool gets four times its time-out
patience = 4

[files]
synth = "build/wheatear_mbg/synth.v"
odb = "build/wheatear_mbg/final.odb"
gds = "build/wheatear_mbg/final.gds"

# The kit's extra DRC rules are left out, as sign-off's own release run leaves them out above 10,000 cells:
# on the top's 9 mm2 GDS of run t9 their four decks had run 100 minutes without an end when they were stopped.
# The main rules run in full.
[decks]
extra_rules = false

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

# Clock-domain crossings of the register port (interface document, register port) and of the resets
[[crossing]]
scheme = "synchroniser"
from = ["req_level_reg", "ack_level_reg"]
reason = "the request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["hold_addr[*]_reg", "hold_wdata[*]_reg", "hold_write_reg"]
to = ["u_regfile.access_addr[*]_reg", "u_regfile.access_data[*]_reg", "u_regfile.access_write_reg"]
reason = "cfg_clk loads the address, data and write flag only as it raises req_level for a new request, and no reset clears them. A new request waits until the core has seen req_level low and dropped ack_level, and after either reset until core_up has been high for a cycle, by when the core has let go of the old request. So they never change while clk_core can load them on the synchronized request, an access aborted by rst_cfg_n included"

[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "clk_core sets the read data before it raises ack_level and holds it through the handshake, and cfg_clk loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta_reg", "u_core_reset.synced_reg", "u_core_reset_cfg.meta_reg", "u_core_reset_cfg.synced_reg"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through a two-flop reset synchronizer in each clock domain of the head"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.meta_reg", "u_cfg_reset.synced_reg"]
modes = ["func"]
reason = "rst_cfg_n is asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_quad*.rst_core_n"]
modes = ["func"]
reason = "each partition releases rst_core_n through its own two-flop reset synchronizer u_reset_sync, which the partition's own run lists and checks"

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
