[tasks]
proof
oneclock
damaged

[options]
mode prove
proof: multiclock on
damaged: multiclock on

[engines]
abc pdr

[script]
exec -- python3 mutants.py quad_22 cfe_classify.sv quad_22.sv
read_verilog -formal formal_equal.v
read_slang cfe_sync.sv cfe_classify.sv quad_22.sv mutant_classify_miter.sv --top mutant_classify_miter
proc
flatten
cutpoint w:gold.gray_sync w:mutant.gray_sync
memory -nomap
opt_clean
write_json registers.json
exec -- python3 init_equal.py registers.json mutant_classify_miter init_equal.svh
design -reset

read_verilog -formal formal_equal.v
proof: read_slang -D INIT_EQUAL cfe_sync.sv cfe_classify.sv quad_22.sv mutant_classify_miter.sv --top mutant_classify_miter
oneclock: read_slang -D INIT_EQUAL cfe_sync.sv cfe_classify.sv quad_22.sv mutant_classify_miter.sv --top mutant_classify_miter
# without the first reset
damaged: read_slang -D INIT_EQUAL -D NO_RESET -D NO_LEMMAS cfe_sync.sv cfe_classify.sv quad_22.sv mutant_classify_miter.sv --top mutant_classify_miter
flatten
cutpoint w:gold.gray_sync w:mutant.gray_sync
prep -top mutant_classify_miter

[files]
mutant_classify_miter.sv
formal_equal.v
mutants.py
init_equal.py
../../rtl/cfe_sync.sv
../../rtl/cfe_classify.sv
