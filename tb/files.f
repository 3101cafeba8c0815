tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_256x128.sv
rtl/common/sram_2p_128x64.sv
rtl/link_port/async_fifo.sv
rtl/link_port/crc32_step.sv
rtl/link_port/link_port.sv
rtl/link_port/link_state.sv
rtl/link_port/reset_hold.sv
rtl/link_port/rx_front_end.sv
rtl/link_port/rx_link_control.sv
rtl/link_port/rx_queue.sv
rtl/link_port/tx_back_end.sv
rtl/link_port/tx_link_control.sv
rtl/top/cardston_nic.sv
rtl/top/cfg_regs.sv
rtl/top/clock_ctrl.sv
rtl/top/crossbar.sv
rtl/top/crossbar_input.sv
rtl/top/crossbar_output.sv
rtl/top/host_port.sv
rtl/top/host_receive.sv
rtl/top/host_send.sv
tb/cardston_tb_pkg.sv
tb/host_driver.sv
tb/host_monitor.sv
tb/link_partner.sv
tb/cardston_tb.sv
