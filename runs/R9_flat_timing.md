# Flat setup and hold

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Both levels' netlists are linked at the top and each quad's parasitics are read under its instance.
The top's SDC of each mode is applied, with the quad's clock domain crossing section of that mode.
Slack must be at least 0 ps for setup and 0 ps for hold. Times are in ps.
The worst setup and hold path of each session is traced in full in build/timing/6_final-base-base/flat_*.tsv.paths.

| mode | corner | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing |
|---|---|---|---|---|---|---|---|
| func | SS | 43.4 | 0.0 | 0 | 22.1 | 0.0 | 0 |
| func | FF | 235.1 | 0.0 | 0 | 1.1 | 0.0 | 0 |
| shift | SS | 6139.1 | 0.0 | 0 | 30.8 | 0.0 | 0 |
| shift | FF | 6328.4 | 0.0 | 0 | -11.4 | -29.2 | 7 |

Worst paths:

| mode | corner | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| func | SS | setup | 43.4 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | SS | setup | 49.2 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | SS | setup | 52.5 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | SS | setup | 52.6 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | SS | setup | 53.8 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | SS | setup | 59.3 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | SS | setup | 59.9 | eg_ready | u_egress.data_head[0]$_SDFFE_PN0P_/D |
| func | SS | setup | 60.2 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | SS | setup | 60.6 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | SS | setup | 61.9 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | SS | hold | 22.1 | u_quad_3/gen_lane[0].u_lane.u_buffer.u_image_sync.stage_1[0]$_DFF_P_/CLK | u_quad_3/gen_lane[0].u_lane.u_buffer.g_entry[14].entry_value[19]$_DFFE_PP_/SI |
| func | SS | hold | 22.1 | u_quad_0/gen_lane[0].u_lane.u_buffer.u_image_sync.stage_1[0]$_DFF_P_/CLK | u_quad_0/gen_lane[0].u_lane.u_buffer.g_entry[14].entry_value[19]$_DFFE_PP_/SI |
| func | SS | hold | 22.1 | u_quad_2/gen_lane[0].u_lane.u_buffer.u_image_sync.stage_1[0]$_DFF_P_/CLK | u_quad_2/gen_lane[0].u_lane.u_buffer.g_entry[14].entry_value[19]$_DFFE_PP_/SI |
| func | SS | hold | 22.1 | u_quad_1/gen_lane[0].u_lane.u_buffer.u_image_sync.stage_1[0]$_DFF_P_/CLK | u_quad_1/gen_lane[0].u_lane.u_buffer.g_entry[14].entry_value[19]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_0/gen_lane[1].u_lane.u_buffer.u_image_sync.stage_2[4]$_DFF_P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[23].entry_value[20]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_3/gen_lane[1].u_lane.u_buffer.u_image_sync.stage_2[4]$_DFF_P_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[23].entry_value[20]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_2/gen_lane[1].u_lane.u_buffer.u_image_sync.stage_2[4]$_DFF_P_/CLK | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[23].entry_value[20]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_1/gen_lane[1].u_lane.u_buffer.u_image_sync.stage_2[4]$_DFF_P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[23].entry_value[20]$_DFFE_PP_/SI |
| func | SS | hold | 26.8 | u_quad_2/gen_lane[0].u_lane.cv_step[2]$_SDFF_PN0_/CLK | u_quad_2/gen_lane[0].u_lane.counter[2][10]$_SDFFCE_PN0P_/SI |
| func | SS | hold | 26.8 | u_quad_0/gen_lane[0].u_lane.cv_step[2]$_SDFF_PN0_/CLK | u_quad_0/gen_lane[0].u_lane.counter[2][10]$_SDFFCE_PN0P_/SI |
| func | FF | setup | 235.1 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | FF | setup | 235.5 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | FF | setup | 236.5 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | FF | setup | 239.1 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | FF | setup | 242.0 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | FF | setup | 242.1 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | FF | setup | 242.7 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | FF | setup | 244.0 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | FF | setup | 244.3 | eg_ready | u_egress.data_head[0]$_SDFFE_PN0P_/D |
| func | FF | setup | 244.5 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | FF | hold | 1.1 | cfg_req_data[21] | u_csr.word[21]$_DFF_P_/D |
| func | FF | hold | 3.8 | cfg_req_data[27] | u_csr.word[27]$_DFF_P_/D |
| func | FF | hold | 4.9 | cfg_req_data[31] | u_csr.word[31]$_DFF_P_/D |
| func | FF | hold | 5.5 | cfg_req_data[26] | u_csr.word[26]$_DFF_P_/D |
| func | FF | hold | 5.6 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| func | FF | hold | 7.6 | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | cfg_req_data[23] | u_csr.word[23]$_DFF_P_/D |
| shift | SS | setup | 6139.1 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | SS | setup | 6160.6 | u_quad_0/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_8 |
| shift | SS | setup | 6235.9 | cfg_rsp_ready | _19793_/ENA |
| shift | SS | setup | 6255.9 | u_quad_1/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_16 |
| shift | SS | setup | 6275.1 | cfg_req_data[20] | u_csr.word[20]$_DFF_P_/D |
| shift | SS | setup | 6282.2 | cfg_req_data[14] | u_csr.word[14]$_DFF_P_/D |
| shift | SS | setup | 6288.4 | scan_in_16 | u_quad_1/csr_req_q$_DFF_P_/SI |
| shift | SS | setup | 6290.0 | cfg_rsp_ready | u_csr.rsp_last$_SDFFE_PN0P_/D |
| shift | SS | setup | 6294.2 | cfg_req_data[2] | u_csr.word[2]$_DFF_P_/D |
| shift | SS | setup | 6295.5 | rx_data_7[12] | u_quad_1/gen_lane[3].lane_rx_data[12]$_DFF_P_/D |
| shift | SS | hold | 30.8 | u_quad_2/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_2/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_3/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_3/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_0/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_0/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_1/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_1/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 31.3 | u_quad_2/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_2/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_0/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_0/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_1/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_1/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_3/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_3/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 33.4 | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_reset_sync.q$_DFF_P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_1[4]$_DFF_P_/SI |
| shift | SS | hold | 33.4 | u_quad_3/gen_lane[1].u_lane.u_buffer.u_write_reset_sync.q$_DFF_P_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_1[4]$_DFF_P_/SI |
| shift | FF | setup | 6328.4 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6369.9 | u_quad_0/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_8 |
| shift | FF | setup | 6424.3 | u_quad_1/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_16 |
| shift | FF | setup | 6457.6 | cfg_rsp_ready | _19793_/ENA |
| shift | FF | setup | 6474.6 | scan_in_16 | u_quad_1/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6479.9 | rx_data_7[12] | u_quad_1/gen_lane[3].lane_rx_data[12]$_DFF_P_/D |
| shift | FF | setup | 6481.0 | u_quad_2/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_24 |
| shift | FF | setup | 6481.3 | rx_data_5[2] | u_quad_1/gen_lane[1].lane_rx_data[2]$_DFF_P_/D |
| shift | FF | setup | 6481.6 | rx_data_7[7] | u_quad_1/gen_lane[3].lane_rx_data[7]$_DFF_P_/D |
| shift | FF | setup | 6482.3 | rx_data_6[15] | u_quad_1/gen_lane[2].lane_rx_data[15]$_DFF_P_/D |
| shift | FF | hold | -11.4 | scan_in_2 | u_csr.drop_count[233]$_SDFFE_PP0P_/SI |
| shift | FF | hold | -6.6 | cfg_req_data[21] | u_csr.word[21]$_DFF_P_/D |
| shift | FF | hold | -3.9 | cfg_req_data[27] | u_csr.word[27]$_DFF_P_/D |
| shift | FF | hold | -2.8 | cfg_req_data[31] | u_csr.word[31]$_DFF_P_/D |
| shift | FF | hold | -2.2 | cfg_req_data[26] | u_csr.word[26]$_DFF_P_/D |
| shift | FF | hold | -2.2 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| shift | FF | hold | -0.1 | cfg_req_data[23] | u_csr.word[23]$_DFF_P_/D |
| shift | FF | hold | 1.7 | scan_in_1 | u_csr.drop_count[42]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 1.9 | cfg_req_data[22] | u_csr.word[22]$_DFF_P_/D |
| shift | FF | hold | 3.3 | cfg_req_data[16] | u_csr.word[16]$_DFF_P_/D |

flat-timing: FAIL, worst setup slack 43.4 ps, worst hold slack -11.4 ps; shift FF: hold slack -11.4 ps, 7 endpoints below zero
