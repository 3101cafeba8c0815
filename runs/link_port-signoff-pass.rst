link_port: first passing sign-off
=================================

This run took the partition with the quiet time after a link reset (model case C3) and the
core sized for 54% after the scan swap and the taps (core 84.67 x 90.18 um, die 86.83 x
92.34 um) from the RTL to GDS, and ran the whole sign-off on it, both modes at the slow,
typical and fast corners, with the bench that carries the protocol models' cases.

The previous whole run, on the narrower core and before the bench's last checks, had failed
its mutants (24 of 30 over all modules, 13 of 20 in control logic). Three bench checks
written for the survivors (a packet exactly 128 numbers behind, a NAK drawn by a packet that
is not ahead, an INIT with a bad CRC) raised them to 26 of 30 and 16 of 20, above both bars,
so the two pending rows went and signoff/pending is empty.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 421 s
   PASS  clocks       22 of 22 items passed, 794 s
   PASS  ir           2 of 2 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1375 s
   SIGNOFF PASS link_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================================  =================  =================
figure (sign-off)                          previous run       this run
=========================================  =================  =================
synthesized cells                          13,636             13,736
placed cells                               15,633             15,669
utilisation as placed                      60.5%              56.2%
setup slack, worst mode and corner         +75.9 ps           +86.6 ps
hold slack, worst mode and corner          +8.0 ps            +6.1 ps
core_clk insertion (mean, SS) and skew     110.7, 14.3 ps     113.2, 12.0 ps
clock pin slew at typical                  35.4 ps            32.3 ps
static drop (limit 1%)                     0.33%              0.33%
power on the workload                      22.2 mW            21.9 mW
mutants, all and control                   80%, 65%           86.7%, 80%
=========================================  =================  =================

The run took 23 minutes at three jobs beside other work. The DRC deck checked 36 of the
die's windows; both SRAMs are taken as their LEF pins, having no layout. Drops and power rest
on the kit's typical-only SRAM views and are estimates to that extent.
