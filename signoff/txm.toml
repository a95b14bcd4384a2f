include = "signoff/txm.limits.toml"
design = "designs/txm.json"
patience = 6

[files]
synth = "build/txm/1_synth.v"
odb = "build/txm/7_vt.odb"
gds = "build/txm/7_vt.gds"

[[mode]]
name = "func"
sdc = ["constraints/txm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txm_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "txm_tile"
lef = "build/txm_tile/views/txm_tile.lef"
gds = "build/txm_tile/8_vt.gds"
lib = { slow = "build/txm_tile/views/txm_tile_ss.lib", typical = "build/txm_tile/views/txm_tile_tt.lib", fast = "build/txm_tile/views/txm_tile_ff.lib" }
report = "build/signoff/txm_tile/report.json"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) only, as the interface gives, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "accesses are whole words and wstrb is ignored, as the interface gives"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the tile chains are linked in the RTL, and the top's own flops are stitched into the chains after placement, between Y tile k and scan_out[k]"

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_phase"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.8]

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

# Shift mode keeps the func budgets of the other ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[fault]]
name = "dac_valid_no_reset"
patch = "tests/faults/dac_valid_no_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"

# The locked size is twice the top's planned 14,000 cells of its own, so the
# synthesized netlist is also held to 1.5 times the planned figure.
[[goal]]
figure = "logic_cells"
max = 21000

# Hand-off views. The abstract depends on the floorplan alone. The timing
# views, the resolved constraints and the Vt table joined once two builds of
# one commit in two folders gave them byte for byte (release 1.2).
[[rebuilt]]
committed = "views/txm/txm.lef"
built = "build/handoff/txm.lef"

[[rebuilt]]
committed = "views/txm/txm_ss_late.lib"
built = "build/handoff/txm_ss_late.lib"

[[rebuilt]]
committed = "views/txm/txm_ss_early.lib"
built = "build/handoff/txm_ss_early.lib"

[[rebuilt]]
committed = "views/txm/txm_tt_late.lib"
built = "build/handoff/txm_tt_late.lib"

[[rebuilt]]
committed = "views/txm/txm_tt_early.lib"
built = "build/handoff/txm_tt_early.lib"

[[rebuilt]]
committed = "views/txm/txm_ff_late.lib"
built = "build/handoff/txm_ff_late.lib"

[[rebuilt]]
committed = "views/txm/txm_ff_early.lib"
built = "build/handoff/txm_ff_early.lib"

[[rebuilt]]
committed = "views/txm/txm_func.sdc"
built = "build/handoff/txm_func.sdc"

[[rebuilt]]
committed = "views/txm/txm_shift.sdc"
built = "build/handoff/txm_shift.sdc"

[[rebuilt]]
committed = "views/txm/txm_chip.sdc"
built = "build/handoff/txm_chip.sdc"

[[rebuilt]]
committed = "views/txm/vt_table.csv"
built = "build/handoff/vt_table.csv"
