cardston_nic: whole sign-off of the routed top
==============================================

The top was built from synthesis to GDS on the signed-off partition (86.83 x 92.34 um, with
the quiet time after a link reset), with the upper grid of ``cardston_nic-power-grid`` and the
trunk eco of ``cardston_nic-trunk-eco``: an outline of 390.42 x 313.74 um with a 189.54 x
161.46 um notch, 54.9% of the L-shaped core. The whole sign-off ran on it in both modes at the
slow, typical and fast corners, first from 09:07 at four jobs and then again from 10:32 at
twelve.

First run. Every check but one passed, DRC and LVS included, after 83 minutes, most of them in
DRC's 256 windows:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1305 s
   PASS  clocks       16 of 16 items passed, 2736 s
   PASS  ir           2 of 2 items passed, 2870 s
   PASS  mutants      2 of 2 items passed, 4676 s
   PASS  drc          3 of 3 items passed, 4966 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail link_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cardston_nic (not signed off): 28 passed; failed: levels

The partition's GDS in the top's inputs and in the partition's own passing run have the same
hash (19a48b31...). When the top's run started, the partition's own whole run was still in
progress and its report had been emptied; the top's check found no report then. The second
run started after the partition's report was in place.

=========================================  ==================================
figure (first run)                         value
=========================================  ==================================
synthesized cells of the top's own         28,137
placed cells (top's own, with buffers)     55,450
setup slack, worst mode and corner         +58.4 ps (func, SS)
hold slack, worst mode and corner          +13.0 ps (FF)
port register skew, core_clk               30.2 ps (limit 44.4 ps)
clock pin slew at typical                  39.9 ps (limit 60 ps)
static drop, VDD and VSS                   1.18%, 1.24% (limit 2%)
power on the workload                      104.6 mW
wire length                                533,494 um
mutants, all and control                   86.7%, 100%
router violations, DRC markers judged      0, 0
=========================================  ==================================

Drops and power rest on the kit's typical-only SRAM views and the specification's SRAM
powers, and are estimates to that extent.

Second run. Started at 10:32 at twelve jobs, after the partition's own passing run, on the
same layout and the same inputs, it passed every check in 48 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  slack        48 of 48 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1535 s
   PASS  clocks       16 of 16 items passed, 2447 s
   PASS  routing      5 of 5 items passed, 2900 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cardston_nic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout judged is the one built into ``build/topback/m6/cardston_nic`` by the committed flow
(``-D top_build``); ``make cardston_nic-final`` builds the same stages into
``build/cardston_nic``. Its figures are those of the table above; runs/signoff.csv holds the
recorded ones.
