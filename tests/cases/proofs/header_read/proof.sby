[tasks]
proof
unassumed
broken

[options]
mode prove
proof: depth 16
unassumed: depth 16
timeout 600
unassumed: expect fail
broken: mode bmc
broken: depth 24
broken: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send.sv crossbar_input.sv credits.sv --top proof
unassumed: read_slang -D UNASSUMED fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send.sv crossbar_input.sv credits.sv --top proof
broken: read_slang -D MAIN_ONLY fakeram_256x128.sv fakeregfile_128x64.sv sram_1p_256x128.sv sram_2p_128x64.sv host_send_oldest.sv host_send_broken.sv crossbar_input.sv credits.sv --top proof
prep -top proof
cutpoint proof/u_send.held_out proof/u_send.any_clear proof/u_send.any_queued proof/u_send.row_pending proof/u_send.row_full
opt_clean

[files]
fakeram_256x128.sv
fakeregfile_128x64.sv
credits.sv
sram_1p_256x128.sv rtl/common/sram_1p_256x128.sv
sram_2p_128x64.sv rtl/common/sram_2p_128x64.sv
host_send_oldest.sv rtl/top/host_send_oldest.sv
host_send.sv rtl/top/host_send.sv
crossbar_input.sv rtl/top/crossbar_input.sv
host_send_broken.sv broken/rtl/top/host_send.sv
