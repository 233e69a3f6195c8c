# registers of the corrected-bit count (ECO 1), by RTL name: added and changed from the copy without it to the sources
u_core.g_lane[0].u_lane.diff added
u_core.g_lane[1].u_lane.diff added
u_core.g_lane[2].u_lane.diff added
u_core.g_lane[3].u_lane.diff added
u_core.g_lane[4].u_lane.diff added
u_core.g_lane[5].u_lane.diff added
u_core.g_lane[6].u_lane.diff added
u_core.g_lane[7].u_lane.diff added
u_core.g_lane[8].u_lane.diff added
u_core.g_lane[9].u_lane.diff added
u_core.g_lane[10].u_lane.diff added
u_core.g_lane[11].u_lane.diff added
u_core.g_lane[12].u_lane.diff added
u_core.g_lane[13].u_lane.diff added
u_core.g_lane[14].u_lane.diff added
u_core.g_lane[15].u_lane.diff added
u_core.g_lane[16].u_lane.diff added
u_core.g_lane[17].u_lane.diff added
u_core.g_lane[18].u_lane.diff added
u_core.g_lane[19].u_lane.diff added
u_core.g_lane[20].u_lane.diff added
u_core.g_lane[21].u_lane.diff added
u_core.g_lane[22].u_lane.diff added
u_core.g_lane[23].u_lane.diff added
u_core.g_lane[24].u_lane.diff added
u_core.g_lane[25].u_lane.diff added
u_core.g_lane[26].u_lane.diff added
u_core.g_lane[27].u_lane.diff added
u_core.g_lane[28].u_lane.diff added
u_core.g_lane[29].u_lane.diff added
u_core.g_lane[30].u_lane.diff added
u_core.g_lane[31].u_lane.diff added
u_core.g_lane[32].u_lane.diff added
u_core.g_lane[33].u_lane.diff added
u_core.g_lane[34].u_lane.diff added
u_core.g_lane[35].u_lane.diff added
u_core.g_lane[36].u_lane.diff added
u_core.g_lane[37].u_lane.diff added
u_core.g_lane[38].u_lane.diff added
u_core.g_lane[39].u_lane.diff added
u_core.g_lane[40].u_lane.diff added
u_core.g_lane[41].u_lane.diff added
u_core.g_lane[42].u_lane.diff added
u_core.g_lane[43].u_lane.diff added
u_core.g_lane[44].u_lane.diff added
u_core.g_lane[45].u_lane.diff added
u_core.g_lane[46].u_lane.diff added
u_core.g_lane[47].u_lane.diff added
u_core.g_lane[48].u_lane.diff added
u_core.g_lane[49].u_lane.diff added
u_core.g_lane[50].u_lane.diff added
u_core.g_lane[51].u_lane.diff added
u_core.g_lane[52].u_lane.diff added
u_core.g_lane[53].u_lane.diff added
u_core.g_lane[54].u_lane.diff added
u_core.g_lane[55].u_lane.diff added
u_core.g_lane[56].u_lane.diff added
u_core.g_lane[57].u_lane.diff added
u_core.g_lane[58].u_lane.diff added
u_core.g_lane[59].u_lane.diff added
u_core.g_lane[60].u_lane.diff added
u_core.g_lane[61].u_lane.diff added
u_core.g_lane[62].u_lane.diff added
u_core.g_lane[63].u_lane.diff added
u_core.group_count[0] added
u_core.group_count[1] added
u_core.group_count[2] added
u_core.group_count[3] added
u_core.group_count[4] added
u_core.group_count[5] added
u_core.group_count[6] added
u_core.group_count[7] added
u_core.group_count[8] added
u_core.group_count[9] added
u_core.group_count[10] added
u_core.group_count[11] added
u_core.group_count[12] added
u_core.group_count[13] added
u_core.group_count[14] added
u_core.group_count[15] added
u_core.group_count[16] added
u_core.group_count[17] added
u_core.group_count[18] added
u_core.group_count[19] added
u_core.group_count[20] added
u_core.group_count[21] added
u_core.group_count[22] added
u_core.group_count[23] added
u_core.group_count[24] added
u_core.group_count[25] added
u_core.group_count[26] added
u_core.group_count[27] added
u_core.group_count[28] added
u_core.group_count[29] added
u_core.group_count[30] added
u_core.group_count[31] added
u_core.beat_count[0] added
u_core.beat_count[1] added
u_core.beat_count[2] added
u_core.beat_count[3] added
u_core.beat_count[4] added
u_core.beat_count[5] added
u_core.beat_count[6] added
u_core.corrected[0] added
u_core.corrected[1] added
u_core.corrected[2] added
u_core.corrected[3] added
u_core.corrected[4] added
u_core.corrected[5] added
u_core.corrected[6] added
u_core.corrected[7] added
u_core.corrected[8] added
u_core.corrected[9] added
u_core.corrected[10] added
u_core.corrected[11] added
u_core.corrected[12] added
u_core.corrected[13] added
u_core.corrected[14] added
u_core.count_token[1] added
u_core.count_token[2] added
u_core.status_wait[1] added
u_core.status_wait[2] added
u_core.status_pending changed
u_core.out_data[48] changed
u_core.out_data[49] changed
u_core.out_data[50] changed
u_core.out_data[51] changed
u_core.out_data[52] changed
u_core.out_data[53] changed
u_core.out_data[54] changed
u_core.out_data[55] changed
u_core.out_data[56] changed
u_core.out_data[57] changed
u_core.out_data[58] changed
u_core.out_data[59] changed
u_core.out_data[60] changed
u_core.out_data[61] changed
u_core.out_data[62] changed
u_core.out_data[63] changed
u_core.status_word[48] removed
u_core.status_word[49] removed
u_core.status_word[50] removed
u_core.status_word[51] removed
u_core.status_word[52] removed
u_core.status_word[53] removed
u_core.status_word[54] removed
u_core.status_word[55] removed
u_core.status_word[56] removed
u_core.status_word[57] removed
u_core.status_word[58] removed
u_core.status_word[59] removed
u_core.status_word[60] removed
u_core.status_word[61] removed
u_core.status_word[62] removed
u_core.status_word[63] removed
