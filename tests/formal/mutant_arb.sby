[tasks]
rtl
top_9
seed3_11
damaged
damaged_seed3_11

[options]
mode prove

[engines]
abc pdr

[script]
top_9: exec -- python3 mutants.py top_9 cfe_quad_arb.sv mutant.sv
seed3_11: exec -- python3 mutants.py seed3_11 cfe_quad_arb.sv mutant.sv
damaged: exec -- python3 mutants.py top_9 cfe_quad_arb.sv mutant.sv
damaged_seed3_11: exec -- python3 mutants.py seed3_11 cfe_quad_arb.sv mutant.sv
rtl: read_slang -D ARBITER=cfe_quad_arb cfe_quad_arb.sv mutant_arb_check.sv --top mutant_arb_check
top_9: read_slang -D ARBITER=cfe_quad_arb_mutant mutant.sv mutant_arb_check.sv --top mutant_arb_check
seed3_11: read_slang -D ARBITER=cfe_quad_arb_mutant mutant.sv mutant_arb_check.sv --top mutant_arb_check
# blocks of one lane back to back
damaged: read_slang -D ARBITER=cfe_quad_arb_mutant -D BACK_TO_BACK mutant.sv mutant_arb_check.sv --top mutant_arb_check
damaged_seed3_11: read_slang -D ARBITER=cfe_quad_arb_mutant -D BACK_TO_BACK mutant.sv mutant_arb_check.sv --top mutant_arb_check
prep -top mutant_arb_check

[files]
mutant_arb_check.sv
mutants.py
../../rtl/cfe_quad_arb.sv
