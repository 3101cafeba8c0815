[tasks]
proof
unassumed

[options]
mode prove
proof: depth 4
unassumed: depth 16
timeout 600
unassumed: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang fakeram_256x128.sv fakeregfile_128x64_held.sv sram_1p_256x128.sv sram_2p_128x64.sv sram_2p_128x64_mutant.sv host_send.sv host_send_mutant.sv crossbar_input.sv miter.sv --top proof
unassumed: read_slang -D UNASSUMED fakeram_256x128.sv fakeregfile_128x64_held.sv sram_1p_256x128.sv sram_2p_128x64.sv sram_2p_128x64_mutant.sv host_send.sv host_send_mutant.sv crossbar_input.sv miter.sv --top proof
prep -top proof

[files]
fakeram_256x128.sv
fakeregfile_128x64_held.sv
miter.sv
registers.svh
sram_1p_256x128.sv rtl/common/sram_1p_256x128.sv
sram_2p_128x64.sv rtl/common/sram_2p_128x64.sv
sram_2p_128x64_mutant.sv mutant/rtl/common/sram_2p_128x64.sv
host_send.sv rtl/top/host_send.sv
host_send_mutant.sv mutant/rtl/top/host_send.sv
crossbar_input.sv rtl/top/crossbar_input.sv
