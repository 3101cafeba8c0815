[tasks]
proof
unassumed

[options]
mode prove
proof: depth 3
unassumed: depth 12
timeout 600
unassumed: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang fakeram_256x128.sv fakeregfile_128x64.sv fifo_cut.sv sram_1p_256x128.sv sram_2p_128x64.sv reset_sync.sv reset_hold.sv rx_front_end.sv rx_link_control.sv rx_queue.sv link_state.sv tx_link_control.sv tx_back_end.sv crc32_step.sv link_port.sv link_port_mutant.sv reset_sync_mutant.sv miter.sv --top proof
unassumed: read_slang -D UNASSUMED fakeram_256x128.sv fakeregfile_128x64.sv fifo_cut.sv sram_1p_256x128.sv sram_2p_128x64.sv reset_sync.sv reset_hold.sv rx_front_end.sv rx_link_control.sv rx_queue.sv link_state.sv tx_link_control.sv tx_back_end.sv crc32_step.sv link_port.sv link_port_mutant.sv reset_sync_mutant.sv miter.sv --top proof
prep -top proof

[files]
fakeram_256x128.sv
fakeregfile_128x64.sv
fifo_cut.sv
miter.sv
registers.svh
registers_first.svh
registers_second.svh
sram_1p_256x128.sv rtl/common/sram_1p_256x128.sv
sram_2p_128x64.sv rtl/common/sram_2p_128x64.sv
reset_sync.sv rtl/common/reset_sync.sv
reset_hold.sv rtl/link_port/reset_hold.sv
rx_front_end.sv rtl/link_port/rx_front_end.sv
rx_link_control.sv rtl/link_port/rx_link_control.sv
rx_queue.sv rtl/link_port/rx_queue.sv
link_state.sv rtl/link_port/link_state.sv
tx_link_control.sv rtl/link_port/tx_link_control.sv
tx_back_end.sv rtl/link_port/tx_back_end.sv
crc32_step.sv rtl/link_port/crc32_step.sv
link_port.sv rtl/link_port/link_port.sv
link_port_mutant.sv mutant/rtl/link_port/link_port.sv
reset_sync_mutant.sv mutant/rtl/common/reset_sync.sv
