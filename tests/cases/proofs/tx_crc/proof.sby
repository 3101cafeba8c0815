[tasks]
proof
unassumed

[options]
mode prove
proof: depth 2
unassumed: depth 8
timeout 300
unassumed: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang tx_back_end.sv tx_back_end_mutant.sv crc32_step.sv miter.sv --top proof
unassumed: read_slang -D UNASSUMED tx_back_end.sv tx_back_end_mutant.sv crc32_step.sv miter.sv --top proof
prep -top proof

[files]
miter.sv
registers.svh
tx_back_end.sv rtl/link_port/tx_back_end.sv
crc32_step.sv rtl/link_port/crc32_step.sv
tx_back_end_mutant.sv mutant/rtl/link_port/tx_back_end.sv
