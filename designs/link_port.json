{
  "top": "link_port",
  "files": [
    "rtl/common/sram_1p_256x128.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/link_port/async_fifo.sv",
    "rtl/link_port/crc32_step.sv",
    "rtl/link_port/link_port.sv",
    "rtl/link_port/link_state.sv",
    "rtl/link_port/reset_hold.sv",
    "rtl/link_port/rx_front_end.sv",
    "rtl/link_port/rx_link_control.sv",
    "rtl/link_port/rx_queue.sv",
    "rtl/link_port/tx_back_end.sv",
    "rtl/link_port/tx_link_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cardston_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/top/cardston_nic.sv",
      "rtl/top/cfg_regs.sv",
      "rtl/top/clock_ctrl.sv",
      "rtl/top/crossbar.sv",
      "rtl/top/crossbar_input.sv",
      "rtl/top/crossbar_output.sv",
      "rtl/top/host_port.sv",
      "rtl/top/host_receive.sv",
      "rtl/top/host_send.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/cardston_tb_pkg.sv",
      "tb/host_driver.sv",
      "tb/host_monitor.sv",
      "tb/link_partner.sv",
      "tb/cardston_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reference_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=host_mix +mix_link_packets=240 +mix_rate_check",
      "+test=core_reset",
      "+test=link_resets,link_to_host",
      "+test=partner_faults,link_behind_host",
      "+test=region_stop,region_stop_link_waiting,region_stop_unacked",
      "+test=registers",
      "+test=host_rules",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/link_port.mk",
    "sdc": [
      "constraints/link_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
