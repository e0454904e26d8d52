# Flat setup and hold

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Both levels' netlists are linked at the top and each quad's parasitics are read under its instance.
The top's SDC of each mode is applied, with the quad's clock domain crossing section of that mode.
Slack must be at least 0 ps for setup and 0 ps for hold. Times are in ps.
The worst setup and hold path of each session is traced in full in build/timing/6_final-base-base/flat_*.tsv.paths.

| mode | corner | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing |
|---|---|---|---|---|---|---|---|
| func | SS | 82.1 | 0.0 | 0 | 18.5 | 0.0 | 0 |
| func | FF | 247.1 | 0.0 | 0 | -12.9 | -35.4 | 5 |
| shift | SS | 6082.7 | 0.0 | 0 | 28.2 | 0.0 | 0 |
| shift | FF | 6310.6 | 0.0 | 0 | -10.4 | -23.9 | 4 |

Worst paths:

| mode | corner | check | slack | startpoint | endpoint |
|---|---|---|---|---|---|
| func | SS | setup | 82.1 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | SS | setup | 82.2 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | SS | setup | 83.0 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | SS | setup | 87.2 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | SS | setup | 89.1 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | SS | setup | 90.4 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | SS | setup | 93.5 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | SS | setup | 94.3 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | SS | setup | 96.4 | eg_ready | u_egress.pair_valid[0]$_SDFF_PN0_/D |
| func | SS | setup | 97.0 | eg_ready | u_egress.accepted$_SDFF_PN0_/D |
| func | SS | hold | 18.5 | cfg_req_valid | u_csr.take$_SDFF_PN0_/D |
| func | SS | hold | 22.8 | cfg_req_valid | u_csr.req_ready$_SDFFE_PN1P_/D |
| func | SS | hold | 25.6 | u_quad_3/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[2].entry_value[18]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_0/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.g_entry[2].entry_value[18]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_2/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[1].u_lane.u_buffer.g_entry[2].entry_value[18]$_DFFE_PP_/SI |
| func | SS | hold | 25.7 | u_quad_1/gen_lane[1].u_lane.u_buffer.overflow_held$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.g_entry[2].entry_value[18]$_DFFE_PP_/SI |
| func | SS | hold | 26.6 | u_quad_2/gen_lane[1].u_lane.u_buffer.rd_underflow$_SDFF_PP0_/CLK | u_quad_2/gen_lane[1].u_lane.reg_rdata[13]$_SDFFCE_PP0P_/SI |
| func | SS | hold | 26.6 | u_quad_1/gen_lane[1].u_lane.u_buffer.rd_underflow$_SDFF_PP0_/CLK | u_quad_1/gen_lane[1].u_lane.reg_rdata[13]$_SDFFCE_PP0P_/SI |
| func | SS | hold | 26.6 | u_quad_0/gen_lane[1].u_lane.u_buffer.rd_underflow$_SDFF_PP0_/CLK | u_quad_0/gen_lane[1].u_lane.reg_rdata[13]$_SDFFCE_PP0P_/SI |
| func | SS | hold | 26.7 | u_quad_3/gen_lane[1].u_lane.u_buffer.rd_underflow$_SDFF_PP0_/CLK | u_quad_3/gen_lane[1].u_lane.reg_rdata[13]$_SDFFCE_PP0P_/SI |
| func | FF | setup | 247.1 | eg_ready | u_egress.data_head[5]$_SDFFE_PN0P_/D |
| func | FF | setup | 247.4 | eg_ready | u_egress.data_head[7]$_SDFFE_PN0P_/D |
| func | FF | setup | 247.4 | eg_ready | u_egress.data_head[6]$_SDFFE_PN0P_/D |
| func | FF | setup | 250.9 | eg_ready | u_egress.data_head[4]$_SDFFE_PN0P_/D |
| func | FF | setup | 252.3 | eg_ready | u_egress.data_head[3]$_SDFFE_PN0P_/D |
| func | FF | setup | 255.2 | eg_ready | u_egress.data_head[2]$_SDFFE_PN0P_/D |
| func | FF | setup | 259.8 | eg_ready | u_egress.data_head[1]$_SDFFE_PN0P_/D |
| func | FF | setup | 261.9 | eg_ready | u_egress.data_head[0]$_SDFFE_PN0P_/D |
| func | FF | setup | 265.6 | eg_ready | u_egress.accepted$_SDFF_PN0_/D |
| func | FF | setup | 266.3 | eg_ready | u_egress.pair_head$_SDFFE_PN0P_/D |
| func | FF | hold | -12.9 | cfg_req_valid | u_csr.req_ready$_SDFFE_PN1P_/D |
| func | FF | hold | -10.3 | cfg_req_valid | u_csr.take$_SDFF_PN0_/D |
| func | FF | hold | -7.3 | cfg_rsp_ready | u_csr.rsp_valid$_SDFFE_PN0P_/D |
| func | FF | hold | -3.4 | cfg_req_last | u_csr.word_last$_DFF_P_/D |
| func | FF | hold | -1.5 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| func | FF | hold | 7.6 | u_quad_2/gen_lane[0].u_lane.u_buffer.rd_word[14]$_DFF_P_/CLK | u_quad_2/gen_lane[0].u_lane.u_blocks.partial[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_1/gen_lane[0].u_lane.u_buffer.rd_word[14]$_DFF_P_/CLK | u_quad_1/gen_lane[0].u_lane.u_blocks.partial[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_0/gen_lane[0].u_lane.u_buffer.rd_word[14]$_DFF_P_/CLK | u_quad_0/gen_lane[0].u_lane.u_blocks.partial[0]$_DFFE_PP_/SI |
| func | FF | hold | 7.6 | u_quad_3/gen_lane[0].u_lane.u_buffer.rd_word[14]$_DFF_P_/CLK | u_quad_3/gen_lane[0].u_lane.u_blocks.partial[0]$_DFFE_PP_/SI |
| func | FF | hold | 8.5 | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[10].entry_value[8]$_DFFE_PP_/CLK | u_quad_3/gen_lane[1].u_lane.u_buffer.g_entry[9].entry_value[1]$_DFFE_PP_/SI |
| shift | SS | setup | 6082.7 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | SS | setup | 6129.6 | u_quad_0/gen_lane[0].u_lane.u_buffer.rd_word[15]$_DFF_P_/CLK | scan_out_8 |
| shift | SS | setup | 6199.8 | u_quad_1/gen_lane[0].u_lane.u_buffer.rd_word[15]$_DFF_P_/CLK | scan_out_16 |
| shift | SS | setup | 6229.4 | scan_in_16 | u_quad_1/csr_req_q$_DFF_P_/SI |
| shift | SS | setup | 6264.0 | cfg_req_data[19] | u_csr.word[19]$_DFF_P_/D |
| shift | SS | setup | 6267.2 | cfg_req_data[16] | u_csr.word[16]$_DFF_P_/D |
| shift | SS | setup | 6269.5 | cfg_rsp_ready | _19793_/ENA |
| shift | SS | setup | 6270.8 | cfg_req_data[17] | u_csr.word[17]$_DFF_P_/D |
| shift | SS | setup | 6271.3 | cfg_req_data[18] | u_csr.word[18]$_DFF_P_/D |
| shift | SS | setup | 6273.8 | cfg_req_data[11] | u_csr.word[11]$_DFF_P_/D |
| shift | SS | hold | 28.2 | cfg_req_valid | u_csr.take$_SDFF_PN0_/D |
| shift | SS | hold | 31.0 | u_quad_2/gen_lane[2].u_lane.u_adapt.flags[1][1]$_SDFF_PP0_/CLK | u_quad_2/gen_lane[2].u_lane.u_adapt.flags[2][3]$_SDFF_PP0_/SI |
| shift | SS | hold | 31.0 | u_quad_0/gen_lane[2].u_lane.u_adapt.flags[1][1]$_SDFF_PP0_/CLK | u_quad_0/gen_lane[2].u_lane.u_adapt.flags[2][3]$_SDFF_PP0_/SI |
| shift | SS | hold | 31.0 | u_quad_1/gen_lane[2].u_lane.u_adapt.flags[1][1]$_SDFF_PP0_/CLK | u_quad_1/gen_lane[2].u_lane.u_adapt.flags[2][3]$_SDFF_PP0_/SI |
| shift | SS | hold | 31.0 | u_quad_3/gen_lane[2].u_lane.u_adapt.flags[1][1]$_SDFF_PP0_/CLK | u_quad_3/gen_lane[2].u_lane.u_adapt.flags[2][3]$_SDFF_PP0_/SI |
| shift | SS | hold | 31.4 | u_quad_0/gen_lane[1].u_lane.u_align.comma_count[0]$_SDFFE_PP0P_/CLK | u_quad_0/gen_lane[1].u_lane.u_align.bad_count[0]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.4 | u_quad_1/gen_lane[1].u_lane.u_align.comma_count[0]$_SDFFE_PP0P_/CLK | u_quad_1/gen_lane[1].u_lane.u_align.bad_count[0]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.4 | u_quad_2/gen_lane[1].u_lane.u_align.comma_count[0]$_SDFFE_PP0P_/CLK | u_quad_2/gen_lane[1].u_lane.u_align.bad_count[0]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 31.4 | u_quad_3/gen_lane[1].u_lane.u_align.comma_count[0]$_SDFFE_PP0P_/CLK | u_quad_3/gen_lane[1].u_lane.u_align.bad_count[0]$_SDFFE_PP0P_/SI |
| shift | SS | hold | 32.3 | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_2[4]$_DFF_P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_sync.q[1]$_DFF_P_/SI |
| shift | FF | setup | 6310.6 | scan_in_8 | u_quad_0/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6357.0 | u_quad_0/gen_lane[0].u_lane.u_buffer.rd_word[15]$_DFF_P_/CLK | scan_out_8 |
| shift | FF | setup | 6391.7 | u_quad_1/gen_lane[0].u_lane.u_buffer.rd_word[15]$_DFF_P_/CLK | scan_out_16 |
| shift | FF | setup | 6433.6 | scan_in_16 | u_quad_1/csr_req_q$_DFF_P_/SI |
| shift | FF | setup | 6453.0 | u_quad_2/gen_lane[0].u_lane.u_buffer.rd_word[15]$_DFF_P_/CLK | scan_out_24 |
| shift | FF | setup | 6474.8 | rx_data_5[3] | u_quad_1/gen_lane[1].lane_rx_data[3]$_DFF_P_/D |
| shift | FF | setup | 6478.5 | cfg_rsp_ready | _19793_/ENA |
| shift | FF | setup | 6480.0 | rx_data_5[4] | u_quad_1/gen_lane[1].lane_rx_data[4]$_DFF_P_/D |
| shift | FF | setup | 6480.6 | rx_data_9[3] | u_quad_2/gen_lane[1].lane_rx_data[3]$_DFF_P_/D |
| shift | FF | setup | 6480.8 | rx_data_7[15] | u_quad_1/gen_lane[3].lane_rx_data[15]$_DFF_P_/D |
| shift | FF | hold | -10.4 | cfg_req_valid | u_csr.req_ready$_SDFFE_PN1P_/D |
| shift | FF | hold | -7.8 | cfg_req_valid | u_csr.take$_SDFF_PN0_/D |
| shift | FF | hold | -4.8 | cfg_rsp_ready | u_csr.rsp_valid$_SDFFE_PN0P_/D |
| shift | FF | hold | -0.9 | cfg_req_last | u_csr.word_last$_DFF_P_/D |
| shift | FF | hold | 1.0 | cfg_req_data[0] | u_csr.word[0]$_DFF_P_/D |
| shift | FF | hold | 2.4 | rx_data_15[4] | u_quad_3/gen_lane[3].lane_rx_data[4]$_DFF_P_/D |
| shift | FF | hold | 3.4 | scan_in_0 | u_qbuf_0.in_data[60]$_DFF_P_/SI |
| shift | FF | hold | 4.4 | rx_data_15[5] | u_quad_3/gen_lane[3].lane_rx_data[5]$_DFF_P_/D |
| shift | FF | hold | 10.1 | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_2[4]$_DFF_P_/CLK | u_quad_0/gen_lane[1].u_lane.u_buffer.u_write_sync.q[1]$_DFF_P_/SI |
| shift | FF | hold | 10.1 | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_sync.stage_2[4]$_DFF_P_/CLK | u_quad_1/gen_lane[1].u_lane.u_buffer.u_write_sync.q[1]$_DFF_P_/SI |

flat-timing: FAIL, worst setup slack 82.1 ps, worst hold slack -12.9 ps; func FF: hold slack -12.9 ps, 5 endpoints below zero; shift FF: hold slack -10.4 ps, 4 endpoints below zero
