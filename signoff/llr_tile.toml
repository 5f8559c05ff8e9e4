include = "signoff/llr_tile.limits.toml"
design = "designs/llr_tile.json"

[files]
synth = "build/llr_tile/1_synth.v"
odb = "build/llr_tile/6_final.odb"
gds = "build/llr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/llr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by location after global placement"
