include = "signoff/llr_tile.limits.toml"
design = "designs/llr_tile.json"

# the build folder; another can be judged with -D tile_build=FOLDER
[vars]
tile_build = "build/llr_tile"

[files]
synth = "$tile_build/1_synth.v"
odb = "$tile_build/9_swap.odb"
gds = "$tile_build/9_swap.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/llr_tile.func.sdc", "flow/constraints/llr_tile.func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by location after global placement"

# port budgets of the tile, derived from the floorplan in the specification (Tile port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "entry_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "table_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "stat_in_*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "stat_out_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.361]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
