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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports with outputs tied low"

# Partition port budgets, derived in the floorplan document (section Port budgets). Own slot ports
# keep 6.69 ns outside and pass-through ports 3.095 ns a side, so the looser figure binds every port.
# test_mode is set before a test and held, so its paths get the whole cycle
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
