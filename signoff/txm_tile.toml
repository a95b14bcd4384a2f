include = "signoff/txm_tile.limits.toml"
design = "designs/txm_tile.json"
patience = 2

[files]
synth = "build/txm_tile/1_synth.v"
odb = "build/txm_tile/6_final.odb"
gds = "build/txm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txm_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement; scan_out is tied low in the RTL"

# TILE PORT BUDGETS
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "qoff_in"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "qsum_out"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "north_in"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "south_in"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "north_out"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "south_out"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "samp_*"
modes = ["func"]
output_ns = [0.0, 0.7]
