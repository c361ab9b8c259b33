include = "signoff/tifb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/tifb.sdc", "flow/constraints/tifb_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tifb.sdc", "flow/constraints/tifb_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode only bypasses reset synchronizers and opens clock gates"
