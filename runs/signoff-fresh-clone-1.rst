make signoff from a fresh clone: first run
==========================================

``make signoff RELEASE=1`` ran on a fresh clone of commit 3b3f0b3 with build/ linked to an
empty folder, from 11:54 to 13:59. Both levels were built from the RTL to GDS in 32 minutes
(link_port to its views in 3, the top in 29); sign-off of the partition ran beside the top's
layout and took 29 minutes, the top's took 94 at ten jobs on a loaded machine. Neither level
signed off, and two of the six project checks failed.

::

   SIGNOFF FAIL link_port (not signed off): 28 passed; failed: record
   FAIL  clocks       15 of 16 items passed, 4814 s
           fail port_skew/func/SS/core_clk: 0.045919 ns (at most 0.044445), u_host0.u_send.beat_data[59]$_DFF_P_/CLK at 0.3825, mean 0.4284; 65 of 567 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       19 of 21 items passed, 0 s
           fail setup_slack_ns: 0.092731, recorded as 0.058372 (within 0.0178)
           fail synth_cells: 27407, recorded as 28137 (within 563)
   SIGNOFF FAIL cardston_nic (not signed off): 27 passed; failed: clocks, levels, record
   func   fast  hold   core_clk             -0.7         -0.7  FAIL
   core_clk skew across the hierarchy    at most 100 ps   102.7 ps    FAIL

The trunk report of this commit measured cfg_clk from ``u_clock.u_cfg_gate`` (88.5 ps).
Measured from the core_clk pin, as the plan now holds the 420 ps target (section Clocks),
the same layout gives 635.4 ps, so that target failed too.

Causes and fixes
----------------

Record, both levels. The INIT fix (commit 036ee0c) changed ``link_state``, so link_port was
synthesized and laid out anew, and the top was synthesized against the new partition views.
Setup slack and the top's synthesized cells (27,407 against 28,137) moved beyond 2%. The
partition's figures were recorded from a whole run on the same build (record of
``link_port-record-after-init-fix``); the top's are recorded from its layout after the fixes
below. No limit changed.

Levels, top. It reads the partition's own verdict, FAIL on record here.

Clocks, port skew. The host port registers are aimed at the partitions' register insertion
(388.6 ps at the slow corner), but the crossbar and registers region has a 171 ps tree behind a
gate that cannot go earlier than the trunk window, and its many registers land 40 to 50 ps
later. They pull the mean of the top's registers to 428 ps, and host0's registers, at 382.5 ps,
were 45.9 ps from it. The host regions now aim 30 ps later than the partitions.

Flat hold. The flat view takes the host ports' reference register from every core_clk register,
partitions included, which lies 11 to 26 ps before the top's own at the fast corner. Hold on
host inputs met the eco's 10 ps margin in the top's view and missed by 0.7 ps in the flat one
(by 12.0 ps on the next layout, where host3 took an extra delay buffer at its gate). The eco now
always repairs hold, with host inputs 40 ps tighter than their budget in that session only.

cfg_clk insertion and trunk skew. The divider sat on the ungated branch behind its delay
buffers, at 374.8 ps, and the divider, an inverter, a slew buffer and the gate added 172 ps
before cfg_clk's tree. The divider now hangs on a buffer of its own on the trunk's root, and it
and its inverter are SLVT cells at twice the drive. On the placed top of this run, rebuilt from
the clock tree on (build in a side folder, not a sign-off): cfg_clk reaches its registers at
306.7 ps, the divider's clock pin at 117.5 ps. The divider is then the earliest core_clk
register by far, and counted as a sink it read 341 ps of skew; the trunk report and flat timing
now leave registers on a generated clock's source path out of their clock's sinks. Skew across
the hierarchy on that layout was 84.2 ps, and flat timing passed (hold +10.1 ps, setup +63.9
ps).

.. list-table:: The top before and after the fixes (slow corner unless named)
   :header-rows: 1

   * - figure
     - this run
     - rebuilt from the clock tree, before the host aim
   * - cfg_clk insertion from the core_clk pin
     - 635.4 ps
     - 306.7 ps
   * - cfg_clk registers against their core_clk partners
     - +242.0 ps
     - -91.5 ps
   * - core_clk skew across the hierarchy
     - 102.7 ps
     - 84.2 ps
   * - flat hold, fast corner
     - -0.7 ps
     - +10.1 ps
   * - host port registers from the top's mean
     - 45.9 ps (sign-off)
     - 46.6 ps (host2, ``make scripts-port-clocks``)

The host aim was then added and the top built again; ``make signoff`` ran once more from a
fresh clone (record of the second run).
