cardston_nic: the clock trunk and the region trees
==================================================

The clock stage (``flow/cardston_nic/cts.tcl``, with ``trunk.tcl`` and ``trunk_delay.tcl``)
builds core_clk's trunk by script and leaves the trees below the nine regional gates to the
tree builder. The trunk root stands at the port on the notch's inner corner. A spine of
BUFx12f buffers, about 50 um apart, runs west along the foot of the north arm to the gate
of ``u_link0`` and east to a column west of the partitions, where it forks north to the
channel under ``u_link1`` and south to the channel between ``u_link2`` and ``u_link3``.
Each partition's gate stands 1.5 um outside its core_clk pin and drives that pin alone.
The host and crossbar gates stand in the middle of their registers and hang on the root.
Every gate then takes delay buffers in front of its clock pin until its output is in the
window. The trunk's nets carry a rule of double width and spacing and are held to M6 and
M7. u_clock's own registers (enable flops, divider, reset synchronizers) and the snapshot
registers of ``u_regs``, which run on the ungated clock, move to a net of their own behind
delay buffers, so that they sit at the gated registers' insertion. SRAM clock pins are
taken off before the trees are built and hung afterwards on a buffer beside them, fed from
the net above the nearest leaf of their region's tree.

Targets: partition gates at 288 ps, and the top's registers at 288 ps plus the middle of
the partition's own tree as its slow view gives it (84.4 to 111.8 ps), 386 ps. A region
whose tree is longer gets its gate earlier, down to 270 ps.

Runs and what each showed
-------------------------

1. One call of the tree builder on every region net and on the 852 nets behind inferred
   clock gates. The trunk report on the routed top gave 142 ps of skew across the
   hierarchy. The registers of each host region spread from 318 to 420 ps, and the
   crossbar's reached 461 ps: the trees behind the inferred gates were built beside the
   region trees, which took the gates' clock pins for plain sinks, so that every register
   behind a gate came 80 to 120 ps after those on the region's own tree. The trees behind
   the inferred gates are now built first, and the region trees in a second call, which
   balances them against what the gates add. Within a region the spread fell to 9 to 28 ps.
2. The divider sat in the clock control fence at the inner corner, 110 um from the cfg_clk
   registers of ``u_regs``. The inverter between the divider and ``u_cfg_gate`` then drove
   a long wire (336 ps of slew), and cfg_clk's registers came 480 ps after the divider's
   clock pin. The divider, its inverters and ``u_cfg_gate`` now stand at the middle of the
   cfg_clk registers, and ``cfg_clk_out`` leaves through a buffer of its own at its port,
   a sink of cfg_clk's tree. setup at the slow corner went from -329 ps to +38 ps.
3. After that edit the gate's output net kept the port's name ``cfg_clk_out``. The
   netlist that sign-off writes from the DEF then joined the two, and sign-off found a loop
   through cfg_clk's tree, two drivers on ``cfg_clk_out``, 144 registers with another clock
   and a workload that failed on the netlist. The net is renamed ``cfg_clk_root``.
   Likewise the first SRAM clock buffers shared their name with their net; the nets now
   end in ``_clock``.
4. The first hanging of the SRAM clocks looked for leaves through inferred gates as well,
   and put twelve SRAM clocks behind an inferred gate's enable (equivalence: 12 macro
   inputs differ). Leaves are now looked for through buffers only.
5. The delay buffers are placed on estimates. On the routed top the trunk report read
   every gate 10 to 23 ps earlier than the global-route estimate, and host1, host3 and the
   crossbar gate below 260 ps. The eco stage measures the gates on extracted wires, adds a
   delay buffer in front of each gate below 266 ps, routes the change and repairs hold.

========================================  ===============  ===============  ===============
trunk report, slow corner, routed top     one tree call    two tree calls   after the eco
========================================  ===============  ===============  ===============
gate outputs (260 to 300 ps)              251 to 279       253 to 276       see the
                                                                            sign-off record
core_clk insertion to any flop (595 ps)   461              412
core_clk skew across the hierarchy (100)  142              50
cfg_clk insertion from its gate (420)     79               85
core_clk flops behind a regional gate     97.9%            97.9%
========================================  ===============  ===============  ===============

The share behind a regional gate is 97.9% and not the 99.7% of the placed top, because the
320 snapshot registers of ``u_regs`` run on the ungated clock by design (they capture
counters while a region is stopped).
