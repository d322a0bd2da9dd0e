# Derivative top after both resets with the clocks running alone, shared by both grades
design = "designs/lpc_top_r32_idle.json"
patience = 4

[files]
synth = "build/lpc_top_r32/synth.v"
def = "build/lpc_top_r32/final.def"
gds = "build/lpc_top_r32/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port loads and drivers as in the top's sign-off
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10
