include = ["signoff/cacao_fec_sq.limits.toml"]
name = "cacao_fec_sq_metal_eco"
design = "build/sq_metal_eco/src/design.json"

# The next metal-only ECO on the derivative's routed database. For a functional change the design is the patched
# copy of the sources and the equivalence reference is that copy synthesized on the pool's kinds, from which
# the ECO's cones come. For a layout patch, which changes no function, they are a plain copy of the sources and
# the release's own synthesized netlist.
[files]
synth = "build/sq_metal_eco/synth/cacao_fec.v"
def = "build/sq_metal_eco/final.def"
gds = "build/sq_metal_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cacao_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cacao_fec_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched after global placement, and the ECO stitches its spare flops into them in metal"

# The level above feeds every M9 strap through its bumps every 40 um along the strap, from y = 14 um. VDD straps
# stand every 10 um from x = 5.08 um and VSS straps 5 um east of them, over the full core height.
[power]
sources.VDD = [
    ["M9", 5.08, 14.0], ["M9", 5.08, 54.0], ["M9", 5.08, 94.0], ["M9", 5.08, 134.0], ["M9", 5.08, 174.0],
    ["M9", 15.08, 14.0], ["M9", 15.08, 54.0], ["M9", 15.08, 94.0], ["M9", 15.08, 134.0], ["M9", 15.08, 174.0],
    ["M9", 25.08, 14.0], ["M9", 25.08, 54.0], ["M9", 25.08, 94.0], ["M9", 25.08, 134.0], ["M9", 25.08, 174.0],
    ["M9", 35.08, 14.0], ["M9", 35.08, 54.0], ["M9", 35.08, 94.0], ["M9", 35.08, 134.0], ["M9", 35.08, 174.0],
    ["M9", 45.08, 14.0], ["M9", 45.08, 54.0], ["M9", 45.08, 94.0], ["M9", 45.08, 134.0], ["M9", 45.08, 174.0],
    ["M9", 55.08, 14.0], ["M9", 55.08, 54.0], ["M9", 55.08, 94.0], ["M9", 55.08, 134.0], ["M9", 55.08, 174.0],
    ["M9", 65.08, 14.0], ["M9", 65.08, 54.0], ["M9", 65.08, 94.0], ["M9", 65.08, 134.0], ["M9", 65.08, 174.0],
    ["M9", 75.08, 14.0], ["M9", 75.08, 54.0], ["M9", 75.08, 94.0], ["M9", 75.08, 134.0], ["M9", 75.08, 174.0],
    ["M9", 85.08, 14.0], ["M9", 85.08, 54.0], ["M9", 85.08, 94.0], ["M9", 85.08, 134.0], ["M9", 85.08, 174.0],
    ["M9", 95.08, 14.0], ["M9", 95.08, 54.0], ["M9", 95.08, 94.0], ["M9", 95.08, 134.0], ["M9", 95.08, 174.0],
    ["M9", 105.08, 14.0], ["M9", 105.08, 54.0], ["M9", 105.08, 94.0], ["M9", 105.08, 134.0], ["M9", 105.08, 174.0],
    ["M9", 115.08, 14.0], ["M9", 115.08, 54.0], ["M9", 115.08, 94.0], ["M9", 115.08, 134.0], ["M9", 115.08, 174.0],
    ["M9", 125.08, 14.0], ["M9", 125.08, 54.0], ["M9", 125.08, 94.0], ["M9", 125.08, 134.0], ["M9", 125.08, 174.0],
    ["M9", 135.08, 14.0], ["M9", 135.08, 54.0], ["M9", 135.08, 94.0], ["M9", 135.08, 134.0], ["M9", 135.08, 174.0],
    ["M9", 145.08, 14.0], ["M9", 145.08, 54.0], ["M9", 145.08, 94.0], ["M9", 145.08, 134.0], ["M9", 145.08, 174.0],
    ["M9", 155.08, 14.0], ["M9", 155.08, 54.0], ["M9", 155.08, 94.0], ["M9", 155.08, 134.0], ["M9", 155.08, 174.0],
    ["M9", 165.08, 14.0], ["M9", 165.08, 54.0], ["M9", 165.08, 94.0], ["M9", 165.08, 134.0], ["M9", 165.08, 174.0],
    ["M9", 175.08, 14.0], ["M9", 175.08, 54.0], ["M9", 175.08, 94.0], ["M9", 175.08, 134.0], ["M9", 175.08, 174.0],
]
sources.VSS = [
    ["M9", 10.08, 14.0], ["M9", 10.08, 54.0], ["M9", 10.08, 94.0], ["M9", 10.08, 134.0], ["M9", 10.08, 174.0],
    ["M9", 20.08, 14.0], ["M9", 20.08, 54.0], ["M9", 20.08, 94.0], ["M9", 20.08, 134.0], ["M9", 20.08, 174.0],
    ["M9", 30.08, 14.0], ["M9", 30.08, 54.0], ["M9", 30.08, 94.0], ["M9", 30.08, 134.0], ["M9", 30.08, 174.0],
    ["M9", 40.08, 14.0], ["M9", 40.08, 54.0], ["M9", 40.08, 94.0], ["M9", 40.08, 134.0], ["M9", 40.08, 174.0],
    ["M9", 50.08, 14.0], ["M9", 50.08, 54.0], ["M9", 50.08, 94.0], ["M9", 50.08, 134.0], ["M9", 50.08, 174.0],
    ["M9", 60.08, 14.0], ["M9", 60.08, 54.0], ["M9", 60.08, 94.0], ["M9", 60.08, 134.0], ["M9", 60.08, 174.0],
    ["M9", 70.08, 14.0], ["M9", 70.08, 54.0], ["M9", 70.08, 94.0], ["M9", 70.08, 134.0], ["M9", 70.08, 174.0],
    ["M9", 80.08, 14.0], ["M9", 80.08, 54.0], ["M9", 80.08, 94.0], ["M9", 80.08, 134.0], ["M9", 80.08, 174.0],
    ["M9", 90.08, 14.0], ["M9", 90.08, 54.0], ["M9", 90.08, 94.0], ["M9", 90.08, 134.0], ["M9", 90.08, 174.0],
    ["M9", 100.08, 14.0], ["M9", 100.08, 54.0], ["M9", 100.08, 94.0], ["M9", 100.08, 134.0], ["M9", 100.08, 174.0],
    ["M9", 110.08, 14.0], ["M9", 110.08, 54.0], ["M9", 110.08, 94.0], ["M9", 110.08, 134.0], ["M9", 110.08, 174.0],
    ["M9", 120.08, 14.0], ["M9", 120.08, 54.0], ["M9", 120.08, 94.0], ["M9", 120.08, 134.0], ["M9", 120.08, 174.0],
    ["M9", 130.08, 14.0], ["M9", 130.08, 54.0], ["M9", 130.08, 94.0], ["M9", 130.08, 134.0], ["M9", 130.08, 174.0],
    ["M9", 140.08, 14.0], ["M9", 140.08, 54.0], ["M9", 140.08, 94.0], ["M9", 140.08, 134.0], ["M9", 140.08, 174.0],
    ["M9", 150.08, 14.0], ["M9", 150.08, 54.0], ["M9", 150.08, 94.0], ["M9", 150.08, 134.0], ["M9", 150.08, 174.0],
    ["M9", 160.08, 14.0], ["M9", 160.08, 54.0], ["M9", 160.08, 94.0], ["M9", 160.08, 134.0], ["M9", 160.08, 174.0],
    ["M9", 170.08, 14.0], ["M9", 170.08, 54.0], ["M9", 170.08, 94.0], ["M9", 170.08, 134.0], ["M9", 170.08, 174.0],
    ["M9", 180.08, 14.0], ["M9", 180.08, 54.0], ["M9", 180.08, 94.0], ["M9", 180.08, 134.0], ["M9", 180.08, 174.0],
]

# the change is made in metal only, on the derivative's routed database
[frozen]
start = "build/sq/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# The release's planted faults that apply to this level: the RTL faults, planted in the release sources, which
# make copies into the ECO's sources and patches again, and the pool's tie cut in the ECO's layout. A change
# whose patch edits a line that a fault also edits needs a copy of that fault for its patched sources.
[[fault]]
name = "syndrome_first_row_accumulates"
patch = "tests/faults/syndrome_first_row_accumulates.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "locator_over_128_rows"
patch = "tests/faults/locator_over_128_rows.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "decision_chain_near_end"
patch = "tests/faults/decision_chain_near_end.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "output_pass_row_decision"
patch = "tests/faults/output_pass_row_decision.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "frame_by_beat_count"
patch = "tests/faults/frame_by_beat_count.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "pass_through_reset"
patch = "tests/faults/pass_through_reset.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

# the two-state bench starts every register at 0, so the four-state simulation catches this one
[[fault]]
name = "status_not_reset"
patch = "tests/faults/status_not_reset.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
command = "make metal-eco-xprop"
says = "XPROP FAIL"

[[fault]]
name = "config_not_reset"
patch = "tests/faults/config_not_reset.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "no_reset_marker"
patch = "tests/faults/no_reset_marker.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "drop_count_at_status"
patch = "tests/faults/drop_count_at_status.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

# faults of the corrected-bit count (release 1.1)
[[fault]]
name = "count_lane_left_out"
patch = "tests/faults/count_lane_left_out.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "count_not_cleared"
patch = "tests/faults/count_not_cleared.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "count_token_early"
patch = "tests/faults/count_token_early.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

# faults of the clock gates of release 2.0
[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

[[fault]]
name = "output_entry_gate_closed"
patch = "tests/faults/output_entry_gate_closed.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

# a fault of the converged iteration (release 3.2, in the sources from release 4.0)
[[fault]]
name = "converged_rows_only"
patch = "tests/faults/converged_rows_only.patch"
build = "make metal-eco-src LEVEL=cacao_fec_sq"
fails = "bench"

# the spare pool: a tie cut in the ECO's layout, where the pool check runs with the used spares listed
[[fault]]
name = "spare_tie_cut"
build = "python3 tests/faults/spare_tie_cut.py build/sq_metal_eco/final.def"
needs = ["build/sq_metal_eco/final.def", "build/sq_metal_eco/scan_chains.txt", "build/sq_metal_eco/spares_used.txt"]
command = "make -s check-metal-eco-spare-pool-built LEVEL=cacao_fec_sq"
says = "spare_lane17e_xor2x2_0/B floats"

# a base-layer cell moved by a site in the ECO's layout
[[fault]]
name = "metal_eco_cell_moved"
build = "python3 tests/faults/metal_eco_cell_moved.py build/sq_metal_eco/final.def"
needs = ["build/sq_metal_eco/final.def"]
fails = "frozen"

# the release's targets, which the ECO keeps on its layout; the spread of the register clock arrival is the
# project's clock check, since the command gives the mean but not the spread
[[goal]]
figure = "period_clk_ns"
max = 0.800

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "bench_max_frame_cycles"
max = 1536

[[goal]]
figure = "power_mw"
max = 87.0

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.240
