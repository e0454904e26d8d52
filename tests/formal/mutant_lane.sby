[tasks]
handshake
handshake_damaged
control_110
control_110_damaged
seed3_3
seed3_3_damaged
control_106
control_106_damaged
control_106_bounded
control_104
seed3_3_bounded
seed3_3_no_rule
control_110_no_rule

[options]
handshake: mode prove
handshake_damaged: mode prove
control_110: mode prove
control_110_damaged: mode prove
seed3_3: mode prove
seed3_3_damaged: mode prove
control_106: mode prove
control_106_damaged: mode prove
control_104: mode bmc
control_104: depth 120
seed3_3_bounded: mode bmc
seed3_3_bounded: depth 200
seed3_3_no_rule: mode bmc
seed3_3_no_rule: depth 200
control_110_no_rule: mode bmc
control_110_no_rule: depth 200
multiclock on
seed3_3: timeout 600
control_106: timeout 600
control_106_bounded: mode bmc
control_106_bounded: depth 200
control_106_bounded: timeout 480
control_104: timeout 600
seed3_3_bounded: timeout 600

[engines]
handshake: abc pdr
handshake_damaged: abc pdr
control_104: abc bmc3
seed3_3_bounded: abc bmc3
seed3_3_no_rule: abc bmc3
control_110_no_rule: abc bmc3
control_110: abc pdr
control_110_damaged: abc pdr
seed3_3: abc pdr
seed3_3_damaged: abc pdr
control_106: abc pdr
control_106_bounded: abc bmc3
control_106_damaged: abc pdr

[script]
handshake: exec -- python3 mutants.py top_control_110 cfe_lane.sv mutant.sv
handshake_damaged: exec -- python3 mutants.py top_control_110 cfe_lane.sv mutant.sv
control_110: exec -- python3 mutants.py top_control_110 cfe_lane.sv mutant.sv
control_110_no_rule: exec -- python3 mutants.py top_control_110 cfe_lane.sv mutant.sv
control_110_damaged: exec -- python3 mutants.py top_control_110 cfe_lane.sv mutant.sv
seed3_3: exec -- python3 mutants.py seed3_3 cfe_lane.sv mutant.sv
seed3_3_bounded: exec -- python3 mutants.py seed3_3 cfe_lane.sv mutant.sv
seed3_3_no_rule: exec -- python3 mutants.py seed3_3 cfe_lane.sv mutant.sv
seed3_3_damaged: exec -- python3 mutants.py seed3_3 cfe_lane.sv mutant.sv
control_106: exec -- python3 mutants.py seed4_control_106 cfe_lane.sv mutant.sv
control_106_bounded: exec -- python3 mutants.py seed4_control_106 cfe_lane.sv mutant.sv
control_106_damaged: exec -- python3 mutants.py seed4_control_106_damaged cfe_lane.sv mutant.sv
control_104: exec -- python3 mutants.py quad_control_104 cfe_lane.sv mutant.sv
read_verilog -formal formal_equal.v
handshake: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D HANDSHAKE_ONLY -D HANDSHAKE_FACTS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
handshake_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D HANDSHAKE_ONLY -D HANDSHAKE_FACTS -D FREE_CLOCKS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_110: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D HANDSHAKE_FACTS -D LEMMAS_110 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_110_no_rule: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D NO_POWER_UP_RULE cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_110_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D CORE_RESET_CYCLES=2 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D LEMMAS_3 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3_bounded: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D LEMMAS_3 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3_no_rule: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D LEMMAS_3 -D NO_POWER_UP_RULE cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D LEMMAS_3 -D FREE_CLOCKS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_106: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_106_bounded: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_106_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_104: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D COMPARE_RESYNC cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
proc
chformal -remove a:src=*cfe_block_asm.sv*
flatten
script lane_cut.ys
memory -nomap
opt_clean
write_json registers.json
control_110: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^counter\[2\]$'
control_110_no_rule: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^counter\[2\]$'
control_110_damaged: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^counter\[2\]$'
seed3_3: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^status_cv$' --changed '^cv_step$' --changed '^counter\[0\]$' --changed '^reg_rdata$'
seed3_3_bounded: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^status_cv$' --changed '^cv_step$' --changed '^counter\[0\]$' --changed '^reg_rdata$'
seed3_3_no_rule: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^status_cv$' --changed '^cv_step$' --changed '^counter\[0\]$' --changed '^reg_rdata$'
seed3_3_damaged: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^status_cv$' --changed '^cv_step$' --changed '^counter\[0\]$' --changed '^reg_rdata$'
control_106: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^config_req$' --changed '^config_type$' --changed '^u_config_req_sync\.' --changed '^config_req_rx$' --changed '^config_ack' --changed '^u_config_ack_sync\.' --changed '^forced_type_rx$'
control_106_bounded: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^config_req$' --changed '^config_type$' --changed '^u_config_req_sync\.' --changed '^config_req_rx$' --changed '^config_ack' --changed '^u_config_ack_sync\.' --changed '^forced_type_rx$'
control_106_damaged: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh --lemmas lemmas.svh --changed '^config_req$' --changed '^config_type$' --changed '^u_config_req_sync\.' --changed '^config_req_rx$' --changed '^config_ack' --changed '^u_config_ack_sync\.' --changed '^forced_type_rx$'
control_104: exec -- python3 init_equal.py registers.json mutant_lane_miter init_equal.svh
design -reset

read_verilog -formal formal_equal.v
# handshake facts of the gold copy alone
handshake: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D HANDSHAKE_ONLY -D HANDSHAKE_FACTS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# rx and core clocks in any order
handshake_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D HANDSHAKE_ONLY -D HANDSHAKE_FACTS -D FREE_CLOCKS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_110: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D HANDSHAKE_FACTS -D LEMMAS_110 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# no power-up rule
control_110_no_rule: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D NO_POWER_UP_RULE -D INIT_EQUAL cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# core resets of two cycles
control_110_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D CORE_RESET_CYCLES=2 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D HANDSHAKE_FACTS -D LEMMAS_3 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
seed3_3_bounded: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D HANDSHAKE_FACTS -D LEMMAS_3 cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# no power-up rule
seed3_3_no_rule: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D LEMMAS_3 -D NO_POWER_UP_RULE cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# rx and core clocks in any order
seed3_3_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D LEMMAS_3 -D FREE_CLOCKS cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_106: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D HANDSHAKE_FACTS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_106_bounded: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D HANDSHAKE_FACTS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
# config_start stuck at 1
control_106_damaged: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D LEMMAS -D CONFIG_BOUNDARY cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
control_104: read_slang -G EB_DEPTH=24 -D CUT_UNITS -D INIT_EQUAL -D COMPARE_RESYNC cfe_sync.sv cfe_comma_align.sv cfe_dec8b10b.sv cfe_classify.sv cfe_rate_adapt.sv cfe_elastic_buf.sv cfe_block_asm.sv cfe_lane.sv mutant.sv mutant_lane_miter.sv --top mutant_lane_miter
chformal -remove a:src=*cfe_block_asm.sv*
flatten
script lane_cut.ys
prep -top mutant_lane_miter

[files]
mutant_lane_miter.sv
lane_cut.ys
formal_equal.v
mutants.py
init_equal.py
../../rtl/cfe_sync.sv
../../rtl/cfe_comma_align.sv
../../rtl/cfe_dec8b10b.sv
../../rtl/cfe_classify.sv
../../rtl/cfe_rate_adapt.sv
../../rtl/cfe_elastic_buf.sv
../../rtl/cfe_block_asm.sv
../../rtl/cfe_lane.sv
