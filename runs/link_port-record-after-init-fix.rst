link_port: the recorded figures after the INIT fix
===================================================

The first ``make signoff RELEASE=1`` from a fresh clone (commit 3b3f0b3, build folder
empty at 11:54) signed the partition off on every check but ``record``. The layout was
new: the fix that holds INIT back while a link is in reset (commit 036ee0c) changed
``link_state``, and the partition was synthesized and laid out again from it.

::

   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.059337, recorded as 0.086582 (within 0.0178)
   SIGNOFF FAIL link_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Cause
-----

Synthesis of the fixed RTL gives 13,608 cells against 13,738 for the RTL before the fix
(same settings, 3,524 registers in both, ``make link_port-synth`` on commits 0770c32 and
036ee0c). With ``init_due`` held low during ``link_reset`` the transmit control's choice
logic simplifies, and the whole netlist is mapped anew, so placement and the clock tree
differ from the recorded layout. The worst setup path moved from the core_clk logic to
the receive front end's CRC, ``u_rx_front_end.type_held[0]`` to
``u_rx_front_end.crc_state[26]`` on rx_clk, at +59.3 ps (SS). Every limit still holds:
the slack stayed positive at every corner and mode, and hold is +2.1 ps at FF, from
``scan_in[2]`` in shift mode.

Fix
---

The figures were recorded from a whole run on the same build (``signoff run
signoff/link_port.toml -j 4 --record`` in a clone at 3b3f0b3, SIGNOFF PASS, 28 checks),
which reproduced the release run's figures exactly. No limit changed.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded before
     - after the fix
   * - setup slack
     - +86.6 ps
     - +59.3 ps
   * - hold slack
     - +6.1 ps
     - +2.1 ps
   * - synthesized cells
     - 13,736
     - 13,606
   * - cell area
     - 2,574.4 um2
     - 2,571.8 um2
   * - wire length
     - 81,865 um
     - 83,342 um
   * - power
     - 21.89 mW
     - 21.94 mW

The other fourteen figures (bench, outline, endpoints, exceptions) are unchanged.
