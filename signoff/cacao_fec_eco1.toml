include = ["signoff/cacao_fec_eco1.limits.toml"]
name = "cacao_fec_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/cacao_fec.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched after global placement, and the ECO's new flops join them"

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


# release 1.0's routed database is the start
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    # status_word[63:48], which the patched RTL no longer reads, and the gates of the old cones of
    # out_data[63:48] and status_pending, dead once those registers took their new cones
    "u_core.status_word[48]$_DFFE_PP_",
    "u_core.status_word[49]$_DFFE_PP_",
    "u_core.status_word[50]$_DFFE_PP_",
    "u_core.status_word[51]$_DFFE_PP_",
    "u_core.status_word[52]$_DFFE_PP_",
    "u_core.status_word[53]$_DFFE_PP_",
    "u_core.status_word[54]$_DFFE_PP_",
    "u_core.status_word[55]$_DFFE_PP_",
    "u_core.status_word[56]$_DFFE_PP_",
    "u_core.status_word[57]$_DFFE_PP_",
    "u_core.status_word[58]$_DFFE_PP_",
    "u_core.status_word[59]$_DFFE_PP_",
    "u_core.status_word[60]$_DFFE_PP_",
    "u_core.status_word[61]$_DFFE_PP_",
    "u_core.status_word[62]$_DFFE_PP_",
    "u_core.status_word[63]$_DFFE_PP_",
    "_42538_", "_42541_", "_42544_", "_42547_", "_42550_", "_42553_",
    "_42556_", "_42559_", "_42562_", "_42565_", "_42568_", "_42571_",
    "_42574_", "_42577_", "_42580_", "_42583_", "_64646_", "_42698_",
    "_42699_", "_42700_", "_42701_", "_42702_", "_42703_", "_42704_",
    "_42705_", "_42706_", "_42707_", "_42708_", "_42709_", "_42710_",
    "_42711_", "_42712_", "_42713_", "_42537_", "_42540_", "_42543_",
    "_42546_", "_42549_", "_42552_", "_42555_", "_42558_", "_42561_",
    "_42564_", "_42567_", "_42570_", "_42573_", "_42576_", "_42579_",
    "_42582_",
    # the count's new flops, each on the clock leaf of a register that shares its clock
    "u_core.beat_count[0]$_DFF_P_",
    "u_core.beat_count[1]$_DFF_P_",
    "u_core.beat_count[2]$_DFF_P_",
    "u_core.beat_count[3]$_DFF_P_",
    "u_core.beat_count[4]$_DFF_P_",
    "u_core.beat_count[5]$_DFF_P_",
    "u_core.beat_count[6]$_DFF_P_",
    "u_core.corrected[0]$_DFF_P_",
    "u_core.corrected[10]$_DFF_P_",
    "u_core.corrected[11]$_DFF_P_",
    "u_core.corrected[12]$_DFF_P_",
    "u_core.corrected[13]$_DFF_P_",
    "u_core.corrected[14]$_DFF_P_",
    "u_core.corrected[1]$_DFF_P_",
    "u_core.corrected[2]$_DFF_P_",
    "u_core.corrected[3]$_DFF_P_",
    "u_core.corrected[4]$_DFF_P_",
    "u_core.corrected[5]$_DFF_P_",
    "u_core.corrected[6]$_DFF_P_",
    "u_core.corrected[7]$_DFF_P_",
    "u_core.corrected[8]$_DFF_P_",
    "u_core.corrected[9]$_DFF_P_",
    "u_core.count_token[1]$_DFF_P_",
    "u_core.count_token[2]$_DFF_P_",
    "u_core.g_lane[0].u_lane.diff$_DFF_P_",
    "u_core.g_lane[10].u_lane.diff$_DFF_P_",
    "u_core.g_lane[11].u_lane.diff$_DFF_P_",
    "u_core.g_lane[12].u_lane.diff$_DFF_P_",
    "u_core.g_lane[13].u_lane.diff$_DFF_P_",
    "u_core.g_lane[14].u_lane.diff$_DFF_P_",
    "u_core.g_lane[15].u_lane.diff$_DFF_P_",
    "u_core.g_lane[16].u_lane.diff$_DFF_P_",
    "u_core.g_lane[17].u_lane.diff$_DFF_P_",
    "u_core.g_lane[18].u_lane.diff$_DFF_P_",
    "u_core.g_lane[19].u_lane.diff$_DFF_P_",
    "u_core.g_lane[1].u_lane.diff$_DFF_P_",
    "u_core.g_lane[20].u_lane.diff$_DFF_P_",
    "u_core.g_lane[21].u_lane.diff$_DFF_P_",
    "u_core.g_lane[22].u_lane.diff$_DFF_P_",
    "u_core.g_lane[23].u_lane.diff$_DFF_P_",
    "u_core.g_lane[24].u_lane.diff$_DFF_P_",
    "u_core.g_lane[25].u_lane.diff$_DFF_P_",
    "u_core.g_lane[26].u_lane.diff$_DFF_P_",
    "u_core.g_lane[27].u_lane.diff$_DFF_P_",
    "u_core.g_lane[28].u_lane.diff$_DFF_P_",
    "u_core.g_lane[29].u_lane.diff$_DFF_P_",
    "u_core.g_lane[2].u_lane.diff$_DFF_P_",
    "u_core.g_lane[30].u_lane.diff$_DFF_P_",
    "u_core.g_lane[31].u_lane.diff$_DFF_P_",
    "u_core.g_lane[32].u_lane.diff$_DFF_P_",
    "u_core.g_lane[33].u_lane.diff$_DFF_P_",
    "u_core.g_lane[34].u_lane.diff$_DFF_P_",
    "u_core.g_lane[35].u_lane.diff$_DFF_P_",
    "u_core.g_lane[36].u_lane.diff$_DFF_P_",
    "u_core.g_lane[37].u_lane.diff$_DFF_P_",
    "u_core.g_lane[38].u_lane.diff$_DFF_P_",
    "u_core.g_lane[39].u_lane.diff$_DFF_P_",
    "u_core.g_lane[3].u_lane.diff$_DFF_P_",
    "u_core.g_lane[40].u_lane.diff$_DFF_P_",
    "u_core.g_lane[41].u_lane.diff$_DFF_P_",
    "u_core.g_lane[42].u_lane.diff$_DFF_P_",
    "u_core.g_lane[43].u_lane.diff$_DFF_P_",
    "u_core.g_lane[44].u_lane.diff$_DFF_P_",
    "u_core.g_lane[45].u_lane.diff$_DFF_P_",
    "u_core.g_lane[46].u_lane.diff$_DFF_P_",
    "u_core.g_lane[47].u_lane.diff$_DFF_P_",
    "u_core.g_lane[48].u_lane.diff$_DFF_P_",
    "u_core.g_lane[49].u_lane.diff$_DFF_P_",
    "u_core.g_lane[4].u_lane.diff$_DFF_P_",
    "u_core.g_lane[50].u_lane.diff$_DFF_P_",
    "u_core.g_lane[51].u_lane.diff$_DFF_P_",
    "u_core.g_lane[52].u_lane.diff$_DFF_P_",
    "u_core.g_lane[53].u_lane.diff$_DFF_P_",
    "u_core.g_lane[54].u_lane.diff$_DFF_P_",
    "u_core.g_lane[55].u_lane.diff$_DFF_P_",
    "u_core.g_lane[56].u_lane.diff$_DFF_P_",
    "u_core.g_lane[57].u_lane.diff$_DFF_P_",
    "u_core.g_lane[58].u_lane.diff$_DFF_P_",
    "u_core.g_lane[59].u_lane.diff$_DFF_P_",
    "u_core.g_lane[5].u_lane.diff$_DFF_P_",
    "u_core.g_lane[60].u_lane.diff$_DFF_P_",
    "u_core.g_lane[61].u_lane.diff$_DFF_P_",
    "u_core.g_lane[62].u_lane.diff$_DFF_P_",
    "u_core.g_lane[63].u_lane.diff$_DFF_P_",
    "u_core.g_lane[6].u_lane.diff$_DFF_P_",
    "u_core.g_lane[7].u_lane.diff$_DFF_P_",
    "u_core.g_lane[8].u_lane.diff$_DFF_P_",
    "u_core.g_lane[9].u_lane.diff$_DFF_P_",
    "u_core.group_count[0]$_DFF_P_",
    "u_core.group_count[10]$_DFF_P_",
    "u_core.group_count[11]$_DFF_P_",
    "u_core.group_count[12]$_DFF_P_",
    "u_core.group_count[13]$_DFF_P_",
    "u_core.group_count[14]$_DFF_P_",
    "u_core.group_count[15]$_DFF_P_",
    "u_core.group_count[16]$_DFF_P_",
    "u_core.group_count[17]$_DFF_P_",
    "u_core.group_count[18]$_DFF_P_",
    "u_core.group_count[19]$_DFF_P_",
    "u_core.group_count[1]$_DFF_P_",
    "u_core.group_count[20]$_DFF_P_",
    "u_core.group_count[21]$_DFF_P_",
    "u_core.group_count[22]$_DFF_P_",
    "u_core.group_count[23]$_DFF_P_",
    "u_core.group_count[24]$_DFF_P_",
    "u_core.group_count[25]$_DFF_P_",
    "u_core.group_count[26]$_DFF_P_",
    "u_core.group_count[27]$_DFF_P_",
    "u_core.group_count[28]$_DFF_P_",
    "u_core.group_count[29]$_DFF_P_",
    "u_core.group_count[2]$_DFF_P_",
    "u_core.group_count[30]$_DFF_P_",
    "u_core.group_count[31]$_DFF_P_",
    "u_core.group_count[3]$_DFF_P_",
    "u_core.group_count[4]$_DFF_P_",
    "u_core.group_count[5]$_DFF_P_",
    "u_core.group_count[6]$_DFF_P_",
    "u_core.group_count[7]$_DFF_P_",
    "u_core.group_count[8]$_DFF_P_",
    "u_core.group_count[9]$_DFF_P_",
    "u_core.status_wait[1]$_DFF_P_",
    "u_core.status_wait[2]$_DFF_P_",
]
reason = "ECO 1 removes 16 status_word flops that its RTL no longer has and 49 gates that its changed registers no longer read, and adds 122 flops for the corrected-bit count (Cacao-FEC ECO 1, what changes in the netlist)"

# serious findings of release 1.0's design review, planted one at a time in the release RTL, which make then
# patches again into the ECO's copy

[[fault]]
name = "syndrome_first_row_accumulates"
patch = "tests/faults/syndrome_first_row_accumulates.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "locator_over_128_rows"
patch = "tests/faults/locator_over_128_rows.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "decision_chain_near_end"
patch = "tests/faults/decision_chain_near_end.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "output_pass_row_decision"
patch = "tests/faults/output_pass_row_decision.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "frame_by_beat_count"
patch = "tests/faults/frame_by_beat_count.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "pass_through_reset"
patch = "tests/faults/pass_through_reset.patch"
build = "make eco1-src"
fails = "bench"

# the two-state bench starts every register at 0, so the four-state simulation catches this one
[[fault]]
name = "status_not_reset"
patch = "tests/faults/status_not_reset.patch"
build = "make eco1-src"
command = "make xprop-eco1"
says = "XPROP FAIL"

[[fault]]
name = "config_not_reset"
patch = "tests/faults/config_not_reset.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "no_reset_marker"
patch = "tests/faults/no_reset_marker.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "drop_count_at_status"
patch = "tests/faults/drop_count_at_status.patch"
build = "make eco1-src"
fails = "bench"

# faults of the count, planted in the ECO's copy

[[fault]]
name = "eco1_count_lane_left_out"
patch = "tests/faults/eco1_count_lane_left_out.patch"
fails = "bench"

[[fault]]
name = "eco1_count_not_cleared"
patch = "tests/faults/eco1_count_not_cleared.patch"
fails = "bench"

[[fault]]
name = "eco1_count_token_early"
patch = "tests/faults/eco1_count_token_early.patch"
fails = "bench"

# the ECO's own targets: no release cell moves, and the cells and nets that it adds or reroutes stay within
# the bounds that the patch's synthesized cone gives (Cacao-FEC ECO 1, the ECO stage)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 791

[[goal]]
figure = "nets_rerouted"
max = 1989
