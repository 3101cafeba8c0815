[tasks]
proof
unassumed

[options]
mode prove
proof: depth 6
unassumed: depth 12
timeout 300
unassumed: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang fakeram_256x128.sv sram_1p_256x128.sv tx_link_control.sv framing.sv --top proof
unassumed: read_slang -D UNASSUMED fakeram_256x128.sv sram_1p_256x128.sv tx_link_control.sv framing.sv --top proof
prep -top proof

[files]
fakeram_256x128.sv
framing.sv
sram_1p_256x128.sv rtl/common/sram_1p_256x128.sv
tx_link_control.sv rtl/link_port/tx_link_control.sv
