include = ["signoff/cacao_fec_sq.limits.toml"]
design = "design.json"

[files]
synth = "build/sq/synth/cacao_fec.v"
def = "build/sq/final.def"
gds = "build/sq/final.gds"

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
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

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

# serious findings of the design review, planted one at a time

[[fault]]
name = "syndrome_first_row_accumulates"
patch = "tests/faults/syndrome_first_row_accumulates.patch"
fails = "bench"

[[fault]]
name = "locator_over_128_rows"
patch = "tests/faults/locator_over_128_rows.patch"
fails = "bench"

[[fault]]
name = "decision_chain_near_end"
patch = "tests/faults/decision_chain_near_end.patch"
fails = "bench"

[[fault]]
name = "output_pass_row_decision"
patch = "tests/faults/output_pass_row_decision.patch"
fails = "bench"

[[fault]]
name = "frame_by_beat_count"
patch = "tests/faults/frame_by_beat_count.patch"
fails = "bench"

[[fault]]
name = "pass_through_reset"
patch = "tests/faults/pass_through_reset.patch"
fails = "bench"

# the two-state bench starts every register at 0, so the four-state simulation catches this one
[[fault]]
name = "status_not_reset"
patch = "tests/faults/status_not_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
name = "config_not_reset"
patch = "tests/faults/config_not_reset.patch"
fails = "bench"

[[fault]]
name = "no_reset_marker"
patch = "tests/faults/no_reset_marker.patch"
fails = "bench"

[[fault]]
name = "drop_count_at_status"
patch = "tests/faults/drop_count_at_status.patch"
fails = "bench"

# faults of the corrected-bit count (release 1.1)

[[fault]]
name = "count_lane_left_out"
patch = "tests/faults/count_lane_left_out.patch"
fails = "bench"

[[fault]]
name = "count_not_cleared"
patch = "tests/faults/count_not_cleared.patch"
fails = "bench"

[[fault]]
name = "count_token_early"
patch = "tests/faults/count_token_early.patch"
fails = "bench"

# faults of the clock gates of release 2.0

[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
fails = "bench"

[[fault]]
name = "output_entry_gate_closed"
patch = "tests/faults/output_entry_gate_closed.patch"
fails = "bench"

# a fault of the converged iteration (release 3.2, in the sources from release 4.0)
[[fault]]
name = "converged_rows_only"
patch = "tests/faults/converged_rows_only.patch"
fails = "bench"

# the spare pool of release 3.1: a tie cut in the derivative's final layout
[[fault]]
name = "spare_tie_cut"
build = "python3 tests/faults/spare_tie_cut.py build/sq/final.def"
needs = ["build/sq/final.def", "build/sq/scan_chains.txt"]
command = "make -s check-spare-pool-built LEVEL=cacao_fec_sq"
says = "spare_lane17e_xor2x2_0/B floats"

# the derivative's outline, pins and slices, each planted in its final layout
[[fault]]
name = "die_not_square"
build = "python3 tests/faults/die_not_square.py build/sq/final.def"
needs = ["build/sq/final.def"]
command = "make -s check-utilization-built LEVEL=cacao_fec_sq"
says = "die aspect 1.054, not 1.0"

[[fault]]
name = "llr_pins_swapped"
build = "python3 tests/faults/llr_pins_swapped.py build/sq/final.def"
needs = ["build/sq/final.def"]
command = "make -s check-pin-order-built LEVEL=cacao_fec_sq"
says = "llr_data[41] (y 42.492) is not north of llr_data[40] (y 43.356)"

[[fault]]
name = "slice_flop_moved"
build = "python3 tests/faults/slice_flop_moved.py build/sq/final.def"
needs = ["build/sq/final.def", "build/sq/slice_sites.txt"]
command = "make -s check-slice-sites-built LEVEL=cacao_fec_sq"
says = "accumulator_new[0]$_DFF_P_ stands 3.00 um from its site"

# release 3.0's targets, which release 3.1 keeps (Cacao-FEC release 3.0: the 1.25 GHz speed grade, Targets);
# the spread of the register clock arrival is the project's clock check, since the command gives the mean but
# not the spread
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
