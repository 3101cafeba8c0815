cardston_nic: the trunk's gates set on extracted wires
======================================================

The delay buffers of the trunk are chosen at the clock stage on placement estimates and
trimmed at global route on the global routes' estimates. Both read the trunk later than
extraction does: on the first routed top the trunk report gave three gates under the
window.

.. code-block:: text

   core_clk arrival at the host1 gate output        260 to 300 ps    252.8 ps    FAIL
   core_clk arrival at the host3 gate output        260 to 300 ps    258.3 ps    FAIL
   core_clk arrival at the crossbar_and_registers   260 to 300 ps    256.2 ps    FAIL

Global-route estimates were 10 to 23 ps later than extraction, most on the long legs to the
partitions. Halving the resistance of M6 and M7 in the estimate, for the trunk's double width,
moved them by only 2 to 6 ps, so the difference is not the wire width alone.

The eco stage (``flow/cardston_nic/eco.tcl``, ``make cardston_nic-eco``) reads the routed
database, extracts it, and puts one or more delay buffers in front of each gate whose output
arrives before 266 ps, aiming at 280 ps. Every other cell is locked while the new buffers are
legalized, the wires of the touched nets are removed, and the change is routed again from
the global routes on. Hold is then repaired on extracted wires with a 10 ps margin, since the
later gates move their regions' registers later, and the flat view counts its port budgets
from another mean arrival; with a 3 ps margin the flat timing found host3's input registers
4.7 ps short of hold at the fast corner.

=====================================  ================  ================  ==========================
figure (slow corner, routed top)       first grid,       first grid,       kept grid, eco with
                                       before the eco    after the eco     10 ps hold margin
=====================================  ================  ================  ==========================
gate outputs (260 to 300 ps)           252.8 to 275.6    268.3 to 285.5    273.0 to 285.1
delay buffers added by the eco         none              one at each host  one at each host gate and
                                                         gate and at the   at the crossbar gate
                                                         crossbar gate
insertion to any flop (595 ps)         411.8             441.1             461.4
skew across the hierarchy (100 ps)     50.2              75.5              90.2
flat hold, core_clk, fast corner       not run           -4.7 ps           +10.8 ps
router violations                      0                 0                 0
=====================================  ================  ================  ==========================

The eco takes under a minute. The skew rose because the host and crossbar regions, whose
trees are the longest, moved later with their gates. The eco aims every gate at 280 ps; aiming
gates with long trees at the window's lower edge instead would win back some 10 ps of skew,
and was not done in this run.
