# Flat setup and hold

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Both levels' netlists are linked at the top and each quad's parasitics are read under its instance.
The top's SDC of each mode is applied, with the quad's clock domain crossing section of that mode.
Slack must be at least 0 ps for setup and 0 ps for hold. Times are in ps.
The worst setup and hold path of each session is traced in full in build/timing/6_final-base-base/flat_*.tsv.paths.

| mode | corner | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing |
|---|---|---|---|---|---|---|---|
| func | SS | 30.3 | 0.0 | 0 | 27.1 | 0.0 | 0 |
| func | FF | 231.1 | 0.0 | 0 | 7.4 | 0.0 | 0 |
| shift | SS | 6134.5 | 0.0 | 0 | 29.5 | 0.0 | 0 |
| shift | FF | 6334.2 | 0.0 | 0 | -0.9 | -1.3 | 2 |

Worst paths:

| mode | corner | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| func | SS | setup | 30.3 | cfg_req_data[10] | u_csr.word[10]$_DFF_P_/D |
| func | SS | setup | 30.4 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| func | SS | setup | 32.3 | cfg_req_data[12] | u_csr.word[12]$_DFF_P_/D |
| func | SS | setup | 32.7 | cfg_req_data[22] | u_csr.word[22]$_DFF_P_/D |
| func | SS | setup | 33.1 | cfg_req_data[21] | u_csr.word[21]$_DFF_P_/D |
| func | SS | setup | 33.1 | cfg_req_data[20] | u_csr.word[20]$_DFF_P_/D |
| func | SS | setup | 33.8 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | SS | setup | 34.8 | cfg_req_data[6] | u_csr.word[6]$_DFF_P_/D |
| func | SS | setup | 35.6 | cfg_req_data[13] | u_csr.word[13]$_DFF_P_/D |
| func | SS | setup | 37.1 | cfg_req_data[16] | u_csr.word[16]$_DFF_P_/D |
| func | SS | hold | 27.1 | u_quad_3/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[3].entry_value[7]$_DFFE_PP_/SI |
| func | SS | hold | 27.1 | u_quad_0/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[3].entry_value[7]$_DFFE_PP_/SI |
| func | SS | hold | 27.1 | u_quad_2/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[3].entry_value[7]$_DFFE_PP_/SI |
| func | SS | hold | 27.1 | u_quad_1/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[3].entry_value[7]$_DFFE_PP_/SI |
| func | SS | hold | 28.0 | u_quad_3/gen_lane[1].u_lane.u_classify.window_words[2]$_SDFF_PP0_/CLK | u_quad_3/gen_lane[1].u_lane.status_los[1]$_DFFE_PP_/SI |
| func | SS | hold | 28.0 | u_quad_0/gen_lane[1].u_lane.u_classify.window_words[2]$_SDFF_PP0_/CLK | u_quad_0/gen_lane[1].u_lane.status_los[1]$_DFFE_PP_/SI |
| func | SS | hold | 28.0 | u_quad_2/gen_lane[1].u_lane.u_classify.window_words[2]$_SDFF_PP0_/CLK | u_quad_2/gen_lane[1].u_lane.status_los[1]$_DFFE_PP_/SI |
| func | SS | hold | 28.0 | u_quad_1/gen_lane[1].u_lane.u_classify.window_words[2]$_SDFF_PP0_/CLK | u_quad_1/gen_lane[1].u_lane.status_los[1]$_DFFE_PP_/SI |
| func | SS | hold | 28.8 | u_quad_0/gen_lane[0].u_lane.u_buffer.g_entry[3].entry_value[3]$_DFFE_PP_/CLK | u_quad_0/gen_lane[0].u_lane.u_buffer.g_entry[1].entry_value[20]$_DFFE_PP_/SI |
| func | SS | hold | 28.8 | u_quad_1/gen_lane[0].u_lane.u_buffer.g_entry[3].entry_value[3]$_DFFE_PP_/CLK | u_quad_1/gen_lane[0].u_lane.u_buffer.g_entry[1].entry_value[20]$_DFFE_PP_/SI |
| func | FF | setup | 231.1 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | FF | setup | 231.1 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | FF | setup | 231.5 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | FF | setup | 233.2 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | FF | setup | 236.6 | eg_ready | u_egress.accepted$_SDFF_PN0_/D |
| func | FF | setup | 237.0 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | FF | setup | 237.7 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | FF | setup | 241.1 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | FF | setup | 242.7 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | FF | setup | 243.6 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | FF | hold | 7.4 | u_quad_2/gen_lane[0].u_lane.u_classify.sample[11]$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[0].u_lane.u_classify.sample_last[11]$_DFFE_PP_/D |
| func | FF | hold | 7.5 | u_quad_0/gen_lane[0].u_lane.u_classify.sample[11]$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[0].u_lane.u_classify.sample_last[11]$_DFFE_PP_/D |
| func | FF | hold | 7.5 | u_quad_3/gen_lane[0].u_lane.u_classify.sample[11]$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[0].u_lane.u_classify.sample_last[11]$_DFFE_PP_/D |
| func | FF | hold | 7.5 | u_quad_1/gen_lane[0].u_lane.u_classify.sample[11]$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[0].u_lane.u_classify.sample_last[11]$_DFFE_PP_/D |
| func | FF | hold | 8.5 | u_quad_2/gen_lane[0].u_lane.u_classify.sample[0]$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[0].u_lane.u_classify.sample_last[0]$_DFFE_PP_/D |
| func | FF | hold | 8.5 | u_quad_0/gen_lane[0].u_lane.u_classify.sample[0]$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[0].u_lane.u_classify.sample_last[0]$_DFFE_PP_/D |
| func | FF | hold | 8.5 | u_quad_3/gen_lane[0].u_lane.u_classify.sample[0]$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[0].u_lane.u_classify.sample_last[0]$_DFFE_PP_/D |
| func | FF | hold | 8.5 | u_quad_1/gen_lane[0].u_lane.u_classify.sample[0]$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[0].u_lane.u_classify.sample_last[0]$_DFFE_PP_/D |
| func | FF | hold | 8.5 | u_quad_0/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_0/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| func | FF | hold | 8.5 | u_quad_1/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_1/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| shift | SS | setup | 6134.5 | u_quad_0/csr_addr_q[8]$_DFF_P_/CLK | scan_out_8 |
| shift | SS | setup | 6149.4 | scan_in_8 | u_quad_0/csr_we_q$_DFF_P_/SI |
| shift | SS | setup | 6187.1 | cfg_req_data[10] | u_csr.word[10]$_DFF_P_/D |
| shift | SS | setup | 6187.2 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| shift | SS | setup | 6189.1 | cfg_req_data[12] | u_csr.word[12]$_DFF_P_/D |
| shift | SS | setup | 6189.5 | cfg_req_data[22] | u_csr.word[22]$_DFF_P_/D |
| shift | SS | setup | 6189.9 | cfg_req_data[21] | u_csr.word[21]$_DFF_P_/D |
| shift | SS | setup | 6190.0 | cfg_req_data[20] | u_csr.word[20]$_DFF_P_/D |
| shift | SS | setup | 6191.6 | cfg_req_data[6] | u_csr.word[6]$_DFF_P_/D |
| shift | SS | setup | 6192.4 | cfg_req_data[13] | u_csr.word[13]$_DFF_P_/D |
| shift | SS | hold | 29.5 | u_quad_0/gen_lane[3].u_lane.de_step[3]$_SDFF_PN0_/CLK | u_quad_0/gen_lane[3].u_lane.counter[1][4]$_DFFE_PP_/SI |
| shift | SS | hold | 29.5 | u_quad_3/gen_lane[3].u_lane.de_step[3]$_SDFF_PN0_/CLK | u_quad_3/gen_lane[3].u_lane.counter[1][4]$_DFFE_PP_/SI |
| shift | SS | hold | 29.5 | u_quad_1/gen_lane[3].u_lane.de_step[3]$_SDFF_PN0_/CLK | u_quad_1/gen_lane[3].u_lane.counter[1][4]$_DFFE_PP_/SI |
| shift | SS | hold | 29.5 | u_quad_2/gen_lane[3].u_lane.de_step[3]$_SDFF_PN0_/CLK | u_quad_2/gen_lane[3].u_lane.counter[1][4]$_DFFE_PP_/SI |
| shift | SS | hold | 29.5 | u_quad_0/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_0/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| shift | SS | hold | 29.5 | u_quad_1/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_1/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| shift | SS | hold | 29.5 | u_quad_2/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_2/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| shift | SS | hold | 29.5 | u_quad_3/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_2[5]$_DFF_P_/CLK | u_quad_3/gen_lane[2].u_lane.u_buffer.u_write_sync.stage_1[1]$_DFF_P_/SI |
| shift | SS | hold | 30.6 | u_quad_0/gen_lane[3].u_lane.u_classify.u_words_sync.stage_1[11]$_DFF_P_/CLK | u_quad_0/gen_lane[3].u_lane.u_classify.u_words_sync.stage_1[10]$_DFF_P_/SI |
| shift | SS | hold | 30.6 | u_quad_3/gen_lane[3].u_lane.u_classify.u_words_sync.stage_1[11]$_DFF_P_/CLK | u_quad_3/gen_lane[3].u_lane.u_classify.u_words_sync.stage_1[10]$_DFF_P_/SI |
| shift | FF | setup | 6334.2 | scan_in_8 | u_quad_0/csr_we_q$_DFF_P_/SI |
| shift | FF | setup | 6360.2 | u_quad_0/csr_addr_q[8]$_DFF_P_/CLK | scan_out_8 |
| shift | FF | setup | 6427.4 | u_quad_1/csr_addr_q[8]$_DFF_P_/CLK | scan_out_16 |
| shift | FF | setup | 6444.9 | scan_in_16 | u_quad_1/csr_we_q$_DFF_P_/SI |
| shift | FF | setup | 6447.8 | u_quad_2/csr_addr_q[8]$_DFF_P_/CLK | scan_out_24 |
| shift | FF | setup | 6454.4 | cfg_rsp_ready | _19793_/ENA |
| shift | FF | setup | 6464.3 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| shift | FF | setup | 6466.1 | cfg_req_data[22] | u_csr.word[22]$_DFF_P_/D |
| shift | FF | setup | 6466.2 | cfg_req_data[13] | u_csr.word[13]$_DFF_P_/D |
| shift | FF | setup | 6466.5 | cfg_req_data[6] | u_csr.word[6]$_DFF_P_/D |
| shift | FF | hold | -0.9 | rx_data_15[5] | u_quad_3/gen_lane[3].lane_rx_data[5]$_DFF_P_/D |
| shift | FF | hold | -0.4 | rx_data_15[6] | u_quad_3/gen_lane[3].lane_rx_data[6]$_DFF_P_/D |
| shift | FF | hold | 3.4 | rx_data_14[0] | u_quad_3/gen_lane[2].lane_rx_data[0]$_DFF_P_/D |
| shift | FF | hold | 5.1 | rx_data_14[2] | u_quad_3/gen_lane[2].lane_rx_data[2]$_DFF_P_/D |
| shift | FF | hold | 5.3 | rx_data_14[19] | u_quad_3/gen_lane[2].lane_rx_data[19]$_DFF_P_/D |
| shift | FF | hold | 5.4 | rx_data_14[3] | u_quad_3/gen_lane[2].lane_rx_data[3]$_DFF_P_/D |
| shift | FF | hold | 5.5 | rx_data_14[9] | u_quad_3/gen_lane[2].lane_rx_data[9]$_DFF_P_/D |
| shift | FF | hold | 6.2 | rx_data_14[5] | u_quad_3/gen_lane[2].lane_rx_data[5]$_DFF_P_/D |
| shift | FF | hold | 6.4 | rx_data_14[4] | u_quad_3/gen_lane[2].lane_rx_data[4]$_DFF_P_/D |
| shift | FF | hold | 6.4 | rx_data_14[8] | u_quad_3/gen_lane[2].lane_rx_data[8]$_DFF_P_/D |

flat-timing: FAIL, worst setup slack 30.3 ps, worst hold slack -0.9 ps; shift FF: hold slack -0.9 ps, 2 endpoints below zero
