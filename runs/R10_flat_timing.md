# Flat setup and hold

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Both levels' netlists are linked at the top and each quad's parasitics are read under its instance.
The top's SDC of each mode is applied, with the quad's clock domain crossing section of that mode.
Slack must be at least 0 ps for setup and 0 ps for hold. Times are in ps.
The worst setup and hold path of each session is traced in full in build/timing/6_final-base-base/flat_*.tsv.paths.

| mode | corner | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing |
|---|---|---|---|---|---|---|---|
| func | SS | 42.4 | 0.0 | 0 | 22.1 | 0.0 | 0 |
| func | FF | 233.7 | 0.0 | 0 | 7.6 | 0.0 | 0 |
| shift | SS | 6138.6 | 0.0 | 0 | 30.8 | 0.0 | 0 |
| shift | FF | 6329.5 | 0.0 | 0 | 8.0 | 0.0 | 0 |

Worst paths:

| mode | corner | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| func | SS | setup | 42.4 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | SS | setup | 48.6 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | SS | setup | 51.8 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | SS | setup | 51.8 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | SS | setup | 53.0 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | SS | setup | 58.5 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | SS | setup | 58.7 | eg_ready | u_egress.data_head[0]$_SDFFE_PN0P_/D |
| func | SS | setup | 59.0 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | SS | setup | 59.7 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | SS | setup | 61.1 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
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
| func | FF | setup | 233.7 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | FF | setup | 234.0 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | FF | setup | 235.1 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | FF | setup | 237.4 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | FF | setup | 240.6 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | FF | setup | 240.6 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | FF | setup | 241.3 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | FF | setup | 242.4 | eg_ready | u_egress.data_head[0]$_SDFFE_PN0P_/D |
| func | FF | setup | 242.6 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | FF | setup | 242.7 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | FF | hold | 7.6 | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[12].entry_value[6]$_DFFE_PP_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[13].entry_value[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.8 | u_quad_2/gen_lane[0].u_lane.u_blocks.word_count[0]$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[3].u_lane.u_blocks.block_data[10]$_DFFE_PP_/SI |
| func | FF | hold | 7.8 | u_quad_3/gen_lane[0].u_lane.u_blocks.word_count[0]$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[3].u_lane.u_blocks.block_data[10]$_DFFE_PP_/SI |
| func | FF | hold | 7.8 | u_quad_0/gen_lane[0].u_lane.u_blocks.word_count[0]$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[3].u_lane.u_blocks.block_data[10]$_DFFE_PP_/SI |
| func | FF | hold | 7.8 | u_quad_1/gen_lane[0].u_lane.u_blocks.word_count[0]$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[3].u_lane.u_blocks.block_data[10]$_DFFE_PP_/SI |
| func | FF | hold | 7.9 | u_quad_2/gen_lane[2].u_lane.lane_reset$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[2].u_lane.reg_rdata[1]$_DFFE_PP_/SI |
| func | FF | hold | 7.9 | u_quad_3/gen_lane[2].u_lane.lane_reset$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[2].u_lane.reg_rdata[1]$_DFFE_PP_/SI |
| shift | SS | setup | 6138.6 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | SS | setup | 6159.5 | u_quad_0/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_8 |
| shift | SS | setup | 6233.4 | cfg_rsp_ready | _19793_/ENA |
| shift | SS | setup | 6243.6 | cfg_req_data[20] | u_csr.word[20]$_DFF_P_/D |
| shift | SS | setup | 6250.0 | cfg_req_data[14] | u_csr.word[14]$_DFF_P_/D |
| shift | SS | setup | 6256.5 | u_quad_1/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_16 |
| shift | SS | setup | 6263.2 | cfg_req_data[2] | u_csr.word[2]$_DFF_P_/D |
| shift | SS | setup | 6265.2 | cfg_req_data[11] | u_csr.word[11]$_DFF_P_/D |
| shift | SS | setup | 6268.1 | cfg_req_data[24] | u_csr.word[24]$_DFF_P_/D |
| shift | SS | setup | 6268.7 | cfg_req_data[28] | u_csr.word[28]$_DFF_P_/D |
| shift | SS | hold | 30.8 | u_quad_2/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_2/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_1/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_1/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_0/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_0/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 30.8 | u_quad_3/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_3/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | SS | hold | 31.3 | u_quad_0/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_0/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_1/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_1/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_2/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_2/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.3 | u_quad_3/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_3/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 33.4 | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_reset_sync.q$_DFF_P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_1[4]$_DFF_P_/SI |
| shift | SS | hold | 33.4 | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_reset_sync.q$_DFF_P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_1[4]$_DFF_P_/SI |
| shift | FF | setup | 6329.5 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6367.3 | u_quad_0/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_8 |
| shift | FF | setup | 6423.3 | u_quad_1/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_16 |
| shift | FF | setup | 6457.4 | cfg_rsp_ready | _19793_/ENA |
| shift | FF | setup | 6475.2 | scan_in_16 | u_quad_1/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6480.1 | rx_data_7[12] | u_quad_1/gen_lane[3].lane_rx_data[12]$_DFF_P_/D |
| shift | FF | setup | 6480.9 | u_quad_2/gen_lane[0].u_lane.u_buffer.repeat_left[0]$_SDFFCE_PN1P_/CLK | scan_out_24 |
| shift | FF | setup | 6481.5 | rx_data_5[2] | u_quad_1/gen_lane[1].lane_rx_data[2]$_DFF_P_/D |
| shift | FF | setup | 6481.9 | rx_data_7[7] | u_quad_1/gen_lane[3].lane_rx_data[7]$_DFF_P_/D |
| shift | FF | setup | 6482.5 | rx_data_6[15] | u_quad_1/gen_lane[2].lane_rx_data[15]$_DFF_P_/D |
| shift | FF | hold | 8.0 | scan_in_2 | u_csr.drop_count[233]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 9.5 | cfg_req_data[21] | u_csr.word[21]$_DFF_P_/D |
| shift | FF | hold | 9.5 | u_quad_0/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_0/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 9.5 | u_quad_1/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_1/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 9.5 | u_quad_2/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_2/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 9.5 | u_quad_3/gen_lane[2].u_lane.u_buffer.u_image_sync.stage_1[4]$_DFF_P_/CLK | u_quad_3/gen_lane[2].u_lane.u_buffer.write_pointer[4]$_SDFFE_PP0P_/SI |
| shift | FF | hold | 10.0 | u_quad_0/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_0/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | FF | hold | 10.0 | u_quad_1/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_1/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | FF | hold | 10.0 | u_quad_2/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_2/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |
| shift | FF | hold | 10.0 | u_quad_3/gen_lane[0].u_lane.u_align.data_out[5]$_DFF_P_/CLK | u_quad_3/gen_lane[0].u_lane.u_align.data_out[3]$_DFF_P_/SI |

flat-timing: PASS, worst setup slack 42.4 ps, worst hold slack 7.6 ps
