cardston_nic: placement with the routed partition's views
=========================================================

Once the partition was routed, the top took its abstract from there (``make link_port-abstract``:
extracted parasitics, the clock tree built, one Liberty view a corner), in place of views written
from the placed partition with ideal clocks. The outline did not move, since the partition keeps
its 80.4 x 92.3 um. The top's own clocks are still ideal, so the figures remain estimates until the
top's clock tree exists.

The last column is a rerun after the plan script put the staging pairs on a fixed pitch, which
moved the host 1 and host 3 pairs by one site (0.054 um). That alone moved core_clk by 36 ps, so
differences of that size between placements are noise, not the effect of a change.

=========================================  ============  ============  ============
figure                                     placed views  routed views  pairs moved
=========================================  ============  ============  ============
core_clk setup slack (ps)                  +151          +177          +141
cfg_clk setup slack (ps)                   -311          -305          -296
total negative slack (ps)                  -1,541        -1,502        -1,463
hold slack, ideal clocks (ps)              +23           +28           +28
shift mode setup (ps)                      +3,305        +3,391        +3,308
worst link receive path (ps)                             +278          +274
worst link transmit path, link3 (ps)                     +222          +178
top cells after placement (no taps)        39,440        39,402        39,518
=========================================  ============  ============  ============

The tightest core_clk paths are inside the top's own units (``g_host[1].u_host.u_send.word_count[0]``
and ``beat_valid`` to ``u_send.pending[6]``, and the carry chains of the byte counters in ``u_regs``). The failing paths
are still those from ``u_clock.cfg_rst_n`` to the AXI4-Lite outputs. The views written from the
placed partition are no longer used, and their script was removed.

A last rerun kept ``u_clock.cfg_rst_n``, the cfg_clk domain's reset flop, off the scan chains as the
RTL's notes ask, on newer partition views and RTL. core_clk then had +150 ps, the shift mode +3,367 ps,
hold +28 ps; TNS grew to -2,584 ps because the AXI4-Lite response codes (``s_axi_bresp``,
``s_axi_rresp``) now also come through ``cfg_rst_n``, nine outputs at -280 to -290 ps.
