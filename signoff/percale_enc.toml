include = "signoff/percale_enc.limits.toml"
design = "design.json"

[files]
synth = "build/percale_enc/synth/percale_enc.v"
def = "build/percale_enc/final/percale_enc.def"
gds = "build/percale_enc/final/percale_enc.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"
