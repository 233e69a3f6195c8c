include = ["signoff/cacao_fec.limits.toml"]
name = "cacao_fec_metal_eco"
design = "build/metal_eco/src/design.json"

# The next metal-only ECO on the released routed database (release 6.0's). For a functional change the design is the patched
# copy of the sources and the equivalence reference is that copy synthesized on the pool's kinds, from which
# the ECO's cones come. For a layout patch, which changes no function, they are a plain copy of the sources and
# the release's own synthesized netlist.
[files]
synth = "build/metal_eco/synth/cacao_fec.v"
def = "build/metal_eco/final.def"
gds = "build/metal_eco/final.gds"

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

# The level above feeds every M9 strap through its bumps every 40 um along the strap. VDD straps stand every
# 10 um from x = 6.16 um and VSS straps 5 um east of them, over the full core height.
[power]
sources.VDD = [
    ["M9", 6.16, 14.0], ["M9", 6.16, 54.0], ["M9", 6.16, 94.0], ["M9", 6.16, 134.0],
    ["M9", 16.16, 14.0], ["M9", 16.16, 54.0], ["M9", 16.16, 94.0], ["M9", 16.16, 134.0],
    ["M9", 26.16, 14.0], ["M9", 26.16, 54.0], ["M9", 26.16, 94.0], ["M9", 26.16, 134.0],
    ["M9", 36.16, 14.0], ["M9", 36.16, 54.0], ["M9", 36.16, 94.0], ["M9", 36.16, 134.0],
    ["M9", 46.16, 14.0], ["M9", 46.16, 54.0], ["M9", 46.16, 94.0], ["M9", 46.16, 134.0],
    ["M9", 56.16, 14.0], ["M9", 56.16, 54.0], ["M9", 56.16, 94.0], ["M9", 56.16, 134.0],
    ["M9", 66.16, 14.0], ["M9", 66.16, 54.0], ["M9", 66.16, 94.0], ["M9", 66.16, 134.0],
    ["M9", 76.16, 14.0], ["M9", 76.16, 54.0], ["M9", 76.16, 94.0], ["M9", 76.16, 134.0],
    ["M9", 86.16, 14.0], ["M9", 86.16, 54.0], ["M9", 86.16, 94.0], ["M9", 86.16, 134.0],
    ["M9", 96.16, 14.0], ["M9", 96.16, 54.0], ["M9", 96.16, 94.0], ["M9", 96.16, 134.0],
    ["M9", 106.16, 14.0], ["M9", 106.16, 54.0], ["M9", 106.16, 94.0], ["M9", 106.16, 134.0],
    ["M9", 116.16, 14.0], ["M9", 116.16, 54.0], ["M9", 116.16, 94.0], ["M9", 116.16, 134.0],
    ["M9", 126.16, 14.0], ["M9", 126.16, 54.0], ["M9", 126.16, 94.0], ["M9", 126.16, 134.0],
    ["M9", 136.16, 14.0], ["M9", 136.16, 54.0], ["M9", 136.16, 94.0], ["M9", 136.16, 134.0],
    ["M9", 146.16, 14.0], ["M9", 146.16, 54.0], ["M9", 146.16, 94.0], ["M9", 146.16, 134.0],
    ["M9", 156.16, 14.0], ["M9", 156.16, 54.0], ["M9", 156.16, 94.0], ["M9", 156.16, 134.0],
    ["M9", 166.16, 14.0], ["M9", 166.16, 54.0], ["M9", 166.16, 94.0], ["M9", 166.16, 134.0],
    ["M9", 176.16, 14.0], ["M9", 176.16, 54.0], ["M9", 176.16, 94.0], ["M9", 176.16, 134.0],
    ["M9", 186.16, 14.0], ["M9", 186.16, 54.0], ["M9", 186.16, 94.0], ["M9", 186.16, 134.0],
    ["M9", 196.16, 14.0], ["M9", 196.16, 54.0], ["M9", 196.16, 94.0], ["M9", 196.16, 134.0],
    ["M9", 206.16, 14.0], ["M9", 206.16, 54.0], ["M9", 206.16, 94.0], ["M9", 206.16, 134.0],
    ["M9", 216.16, 14.0], ["M9", 216.16, 54.0], ["M9", 216.16, 94.0], ["M9", 216.16, 134.0],
    ["M9", 226.16, 14.0], ["M9", 226.16, 54.0], ["M9", 226.16, 94.0], ["M9", 226.16, 134.0],
]
sources.VSS = [
    ["M9", 11.16, 14.0], ["M9", 11.16, 54.0], ["M9", 11.16, 94.0], ["M9", 11.16, 134.0],
    ["M9", 21.16, 14.0], ["M9", 21.16, 54.0], ["M9", 21.16, 94.0], ["M9", 21.16, 134.0],
    ["M9", 31.16, 14.0], ["M9", 31.16, 54.0], ["M9", 31.16, 94.0], ["M9", 31.16, 134.0],
    ["M9", 41.16, 14.0], ["M9", 41.16, 54.0], ["M9", 41.16, 94.0], ["M9", 41.16, 134.0],
    ["M9", 51.16, 14.0], ["M9", 51.16, 54.0], ["M9", 51.16, 94.0], ["M9", 51.16, 134.0],
    ["M9", 61.16, 14.0], ["M9", 61.16, 54.0], ["M9", 61.16, 94.0], ["M9", 61.16, 134.0],
    ["M9", 71.16, 14.0], ["M9", 71.16, 54.0], ["M9", 71.16, 94.0], ["M9", 71.16, 134.0],
    ["M9", 81.16, 14.0], ["M9", 81.16, 54.0], ["M9", 81.16, 94.0], ["M9", 81.16, 134.0],
    ["M9", 91.16, 14.0], ["M9", 91.16, 54.0], ["M9", 91.16, 94.0], ["M9", 91.16, 134.0],
    ["M9", 101.16, 14.0], ["M9", 101.16, 54.0], ["M9", 101.16, 94.0], ["M9", 101.16, 134.0],
    ["M9", 111.16, 14.0], ["M9", 111.16, 54.0], ["M9", 111.16, 94.0], ["M9", 111.16, 134.0],
    ["M9", 121.16, 14.0], ["M9", 121.16, 54.0], ["M9", 121.16, 94.0], ["M9", 121.16, 134.0],
    ["M9", 131.16, 14.0], ["M9", 131.16, 54.0], ["M9", 131.16, 94.0], ["M9", 131.16, 134.0],
    ["M9", 141.16, 14.0], ["M9", 141.16, 54.0], ["M9", 141.16, 94.0], ["M9", 141.16, 134.0],
    ["M9", 151.16, 14.0], ["M9", 151.16, 54.0], ["M9", 151.16, 94.0], ["M9", 151.16, 134.0],
    ["M9", 161.16, 14.0], ["M9", 161.16, 54.0], ["M9", 161.16, 94.0], ["M9", 161.16, 134.0],
    ["M9", 171.16, 14.0], ["M9", 171.16, 54.0], ["M9", 171.16, 94.0], ["M9", 171.16, 134.0],
    ["M9", 181.16, 14.0], ["M9", 181.16, 54.0], ["M9", 181.16, 94.0], ["M9", 181.16, 134.0],
    ["M9", 191.16, 14.0], ["M9", 191.16, 54.0], ["M9", 191.16, 94.0], ["M9", 191.16, 134.0],
    ["M9", 201.16, 14.0], ["M9", 201.16, 54.0], ["M9", 201.16, 94.0], ["M9", 201.16, 134.0],
    ["M9", 211.16, 14.0], ["M9", 211.16, 54.0], ["M9", 211.16, 94.0], ["M9", 211.16, 134.0],
    ["M9", 221.16, 14.0], ["M9", 221.16, 54.0], ["M9", 221.16, 94.0], ["M9", 221.16, 134.0],
    ["M9", 231.16, 14.0], ["M9", 231.16, 54.0], ["M9", 231.16, 94.0], ["M9", 231.16, 134.0],
]

# the change is made in metal only, on the released routed database
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# The release's planted faults that apply to this level: the RTL faults, planted in the release sources, which
# make copies into the ECO's sources and patches again, and the pool's tie cut in the ECO's layout. A change
# whose patch edits a line that a fault also edits needs a copy of that fault for its patched sources.
[[fault]]
name = "syndrome_first_row_accumulates"
patch = "tests/faults/syndrome_first_row_accumulates.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "locator_over_128_rows"
patch = "tests/faults/locator_over_128_rows.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "decision_chain_near_end"
patch = "tests/faults/decision_chain_near_end.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "output_pass_row_decision"
patch = "tests/faults/output_pass_row_decision.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "frame_by_beat_count"
patch = "tests/faults/frame_by_beat_count.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "pass_through_reset"
patch = "tests/faults/pass_through_reset.patch"
build = "make metal-eco-src"
fails = "bench"

# the two-state bench starts every register at 0, so the four-state simulation catches this one
[[fault]]
name = "status_not_reset"
patch = "tests/faults/status_not_reset.patch"
build = "make metal-eco-src"
command = "make metal-eco-xprop"
says = "XPROP FAIL"

[[fault]]
name = "config_not_reset"
patch = "tests/faults/config_not_reset.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "no_reset_marker"
patch = "tests/faults/no_reset_marker.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "drop_count_at_status"
patch = "tests/faults/drop_count_at_status.patch"
build = "make metal-eco-src"
fails = "bench"

# faults of the corrected-bit count (release 1.1)
[[fault]]
name = "count_lane_left_out"
patch = "tests/faults/count_lane_left_out.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "count_not_cleared"
patch = "tests/faults/count_not_cleared.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "count_token_early"
patch = "tests/faults/count_token_early.patch"
build = "make metal-eco-src"
fails = "bench"

# faults of the clock gates of release 2.0
[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make metal-eco-src"
fails = "bench"

[[fault]]
name = "output_entry_gate_closed"
patch = "tests/faults/output_entry_gate_closed.patch"
build = "make metal-eco-src"
fails = "bench"

# a fault of the converged iteration (release 3.2, in the sources from release 4.0)
[[fault]]
name = "converged_rows_only"
patch = "tests/faults/converged_rows_only.patch"
build = "make metal-eco-src"
fails = "bench"

# the spare pool: a tie cut in the ECO's layout, where the pool check runs with the used spares listed
[[fault]]
name = "spare_tie_cut"
build = "python3 tests/faults/spare_tie_cut.py build/metal_eco/final.def"
needs = ["build/metal_eco/final.def", "build/metal_eco/scan_chains.txt", "build/metal_eco/spares_used.txt"]
command = "make -s check-metal-eco-spare-pool-built"
says = "spare_lane17e_xor2x2_0/B floats"

# a base-layer cell moved by a site in the ECO's layout
[[fault]]
name = "metal_eco_cell_moved"
build = "python3 tests/faults/metal_eco_cell_moved.py build/metal_eco/final.def"
needs = ["build/metal_eco/final.def"]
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
