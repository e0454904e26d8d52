[tasks]
overflow_20
image_24
image_gray_106

[options]
mode bmc
depth 40
multiclock on

[engines]
abc bmc3

[script]
overflow_20: exec -- python3 mutants.py seed2_20 cfe_elastic_buf.sv mutant.sv
image_24: exec -- python3 mutants.py seed2_24 cfe_elastic_buf.sv mutant.sv
image_gray_106: exec -- python3 mutants.py seed3_control_106 cfe_elastic_buf.sv mutant.sv
read_verilog -formal formal_equal.v
read_slang -G EB_DEPTH=24 cfe_sync.sv cfe_elastic_buf.sv mutant.sv mutant_eb_miter.sv --top mutant_eb_miter
proc
memory -nomap
opt_clean
write_json registers.json
exec -- python3 init_equal.py registers.json mutant_eb_miter init_equal.svh
design -reset

read_verilog -formal formal_equal.v
read_slang -G EB_DEPTH=24 -D INIT_EQUAL cfe_sync.sv cfe_elastic_buf.sv mutant.sv mutant_eb_miter.sv --top mutant_eb_miter
prep -top mutant_eb_miter

[files]
mutant_eb_miter.sv
formal_equal.v
mutants.py
init_equal.py
../../rtl/cfe_sync.sv
../../rtl/cfe_elastic_buf.sv
