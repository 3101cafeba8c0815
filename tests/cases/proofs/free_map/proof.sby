[tasks]
proof
unassumed
broken

[options]
mode prove
proof: depth 8
unassumed: depth 8
timeout 600
unassumed: expect fail
broken: mode bmc
broken: depth 16
broken: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send_mutant.sv slots.sv --top proof
unassumed: read_slang -D UNASSUMED fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send_mutant.sv slots.sv --top proof
broken: read_slang -D MAIN_ONLY fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send_broken.sv slots.sv --top proof
prep -top proof
cutpoint proof/u_send.release_slot proof/u_send.current_slot
opt_clean

[files]
fakeram_256x128.sv
fakeregfile_128x64.sv
slots.sv
sram_1p_256x128.sv rtl/common/sram_1p_256x128.sv
sram_2p_128x64.sv rtl/common/sram_2p_128x64.sv
host_send_oldest.sv rtl/top/host_send_oldest.sv
host_send_mutant.sv mutant/rtl/top/host_send.sv
host_send_broken.sv broken/rtl/top/host_send.sv
