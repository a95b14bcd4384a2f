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
# The budgets hold in both modes, since shift mode keeps the func delays.
[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "qoff_in"
input_ns = [0.03, 0.85]

[[timing.port]]
name = "qsum_out"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "north_in"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "south_in"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "north_out"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "south_out"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "samp_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "last_tile"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The locked size is twice the tile's planned 22,000 cells, so the
# synthesized netlist is also held to 1.5 times the planned figure.
[[goal]]
figure = "logic_cells"
max = 33000
