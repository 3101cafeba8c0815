[tasks]
proof
unassumed

[options]
mode prove
proof: depth 3
unassumed: depth 8
timeout 300
unassumed: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang sync_2ff.sv async_fifo.sv async_fifo_mutant.sv miter.sv --top proof
unassumed: read_slang -D UNASSUMED sync_2ff.sv async_fifo.sv async_fifo_mutant.sv miter.sv --top proof
prep -top proof
async2sync

[files]
miter.sv
registers.svh
sync_2ff.sv rtl/common/sync_2ff.sv
async_fifo.sv rtl/link_port/async_fifo.sv
async_fifo_mutant.sv mutant/rtl/link_port/async_fifo.sv
