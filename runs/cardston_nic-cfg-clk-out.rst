cardston_nic: cfg_clk_out ahead of the AXI4-Lite registers
==========================================================

The AXI4-Lite master is clocked from ``cfg_clk_out`` and must bring it to its registers at
the mean arrival of cfg_clk at the block's AXI4-Lite registers. On a build of the main
line before this change, ``cfg_clk_out`` left the block after that mean, so the master had
no room for a tree (``make scripts-port-clocks``):

.. code-block:: text

   cfg_clk    AXI4-Lite port registers                   slow         84    288.0    287.1    289.0
   cfg_clk    cfg_clk_out port                           slow          1    306.8    306.8    306.8
   cfg_clk    AXI4-Lite master's insertion               slow     -18.8 ps, at least 100 ps: FAIL
   cfg_clk    AXI4-Lite master's insertion               fast     -11.6 ps, at least 50 ps: FAIL

``cfg_clk_out`` was a sink of cfg_clk's tree, behind a buffer at the west-edge port, and the
cfg_clk registers stood 85.1 ps ahead of their core_clk partners, far inside their 420 ps
insertion target.

``cfg_clk_out`` now leaves ``u_clock.u_cfg_gate`` on a branch of its own, one SLVT BUFx16f
beside the gate that drives the port on M6 and M7 with the trunk's non-default rule. The
cfg_clk registers hang on a root buffer of their own, and the eco stage delays them behind
it on extracted wires to 385 ps from the core_clk pin. The global routes' estimate put
cfg_clk's tree about 30 ps later than extraction (clock reports of the global-route and
route stages), so the delay is set only in the eco. In the final layout the registers
stood at 332.9 ps before the eco (sampled mean) and at 382.2 ps after its delay buffers.

The first layout with the branch met the budget (+122.5 ps slow, +72.4 ps fast) and every
trunk target, but sign-off's clocks check failed on one pin:

.. code-block:: text

   fail slew/func/TT: 62.22 ps (at most 60), u_clock.divider$_DFF_P_/CLK; 1 of 8806 pins over

The divider's clock net runs 142.5 um from the trunk's RVT BUFx12f at the root. Its slew at
the slow corner, extracted, was 51.64 ps on main and 54.41 ps with the branch (wire
capacitance 15.58 and 16.55 fF on the same length). Putting the net on the trunk's
non-default rule made it worse (55.96 ps, 17.29 fF), since the buffer's drive and not the
wire's resistance sets it. An SLVT BUFx16f in that place gives 45.36 ps.

=========================================  ====================  ====================
figure (routed top)                        main before           this run
=========================================  ====================  ====================
master's budget, slow (at least 100 ps)    -18.8 ps              132.5 ps
master's budget, typical                   -14.2 ps              96.2 ps
master's budget, fast (at least 50 ps)     -11.6 ps              75.8 ps
``cfg_clk_out`` at its port, slow / fast   306.8 / 170.6 ps      249.9 / 140.2 ps
cfg_clk insertion from the core_clk pin    292.7 ps              387.4 ps
offset to core_clk partners, slow / fast   -85.1 ps / not read   +13.7 / +13.2 ps
slew at the divider's clock pin, slow      51.64 ps              45.36 ps
gate outputs (280 +/- 20 ps)               271.4 to 291.0 ps     268.4 to 289.6 ps
insertion to any flop (595 ps)             451.8 ps              439.2 ps
skew across the hierarchy (100 ps)         95.1 ps               80.7 ps
flat setup slow, core_clk / cfg_clk        +29.4 / +168.9 ps     +17.8 / +236.8 ps
flat hold fast, core_clk / cfg_clk         +10.1 / +13.3 ps      +10.1 / +14.3 ps
eco stage setup / hold                     +28.3 / +10.1 ps      +12.7 / +10.1 ps
hold buffers added by the eco              516                   401
router violations                          0                     0
=========================================  ====================  ====================

Partition insertion (122.9 ps), skew within a partition (13.0 ps), link clocks (94.4 to
146.9 ps, 7.0 ps of skew) and the gated share (97.9%) did not change. Flat timing of the
shift mode was met, and was run on this layout only. On this layout sign-off ran its
slack, clocks and electrical checks only, and all three passed (worst setup +15.3 ps at
the slow corner, worst hold +9.2 ps at the fast corner, 16 of 16 clock items). Its other
checks were not run.
