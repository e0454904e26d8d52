[tasks]
filled_27
filled_27_damaged

[options]
mode prove

[engines]
abc pdr

[script]
exec -- python3 mutants.py seed3_27 cfe_elastic_buf.sv mutant.sv
filled_27: read_slang -G EB_DEPTH=24 cfe_sync.sv cfe_elastic_buf.sv mutant.sv mutant_eb_filled_check.sv --top mutant_eb_filled_check
# a depth of 25 is legal but not the one built
filled_27_damaged: read_slang -G EB_DEPTH=25 cfe_sync.sv cfe_elastic_buf.sv mutant.sv mutant_eb_filled_check.sv --top mutant_eb_filled_check
prep -top mutant_eb_filled_check

[files]
mutant_eb_filled_check.sv
mutants.py
../../rtl/cfe_sync.sv
../../rtl/cfe_elastic_buf.sv
