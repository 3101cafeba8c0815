Route checks: violations and opens stop the routed stages
=========================================================

Until now a routed stage wrote the rule checker's report and went on, whatever it held. On one
rejected variant of the top, shorts were found only by the extraction of the final stage, after
the eco stage had passed. The routed stages of both levels (``link_port``'s route stage and the
top's route and eco stages) now end with ``check_routes`` (``flow/common/route_check.tcl``), just
before the database is written. The rule checker writes the stage's ``drc.rpt``, and the router's
own wiring check, a hook under ``tools/``, counts opens and dead ends. The stage stops with both
counts in its message when either is above zero. The report holds the rule violations only, and the
log lists the first 20 faults of the wiring.

The check was made to fail on damaged databases, outside the flow. A script in the build folder
reads a saved database, sources ``flow/common/route_check.tcl`` and calls ``check_routes``, as the
stages do. The damage was written with odb into copies: one net's longest segment above M1 dropped
from its wire, one net's whole wire removed, and a copy of one net's M4 segment added to another
net's wire, which shorts the two. ``link_port``'s database came from its route stage in this work
tree. The top's came from the eco stage of the main work tree's build, read only, with the damaged
copies written to this work tree's build folder (2026-12-21).

=========  =============================================  ================================  ================  =======
level      database                                       routing violations                opens, dead ends  result
=========  =============================================  ================================  ================  =======
link_port  routed, intact                                 0                                 0                 passed
link_port  ``_00002_`` without a 1.62 um M4 segment       2 (2 Min Area)                    9                 stopped
link_port  ``_00003_`` without its wire                   0                                 1                 stopped
link_port  ``_00001_`` with a copy of ``_00002_``'s M4    5 (4 Lef58EolKeepOut, 1 Short)    1                 stopped
top        eco database, intact (builds of 05:44, 09:24)  0                                 0                 passed
top        ``_00001_`` without a 3.38 um M4 segment       2 (2 Min Area)                    7                 stopped
top        ``_00001_`` with a copy of ``_00002_``'s M4    5 (4 Lef58EolKeepOut, 1 Short)    1                 stopped
=========  =============================================  ================================  ================  =======

Each stopped run exited with status 1 and the check's message, for example::

   route check: routing violations 5 (4 Lef58EolKeepOut, 1 Short), opens or dead ends of the wiring 1; report .../drc.rpt
   route check: routing violations 0, opens or dead ends of the wiring 1; report .../drc.rpt

The net without a wire shows why the wiring check is needed: the rule checker found nothing on it.
The lines of the tools behind this table are in ``tools/logs/route-checks.txt``.

The check takes the place of the router's check-only pass at the end of each stage, so a clean
layout must come out unchanged. ``make link_port-route`` in this work tree gave a database, DEF,
netlist and timing report byte-identical to those of the same stage before the change. The top was
not rebuilt. Its route stage was run with the new scripts on the main build's global-route database,
and its eco stage on that build's routed database, with the results in this work tree's build
folder. Both gave databases, DEFs, netlists and timing and clock reports byte-identical to the main
build's own. The eco stage was run three times on two routed databases
of the main build (of 05:42, and of a rebuild at 09:20 on newer RTL): with the check and the repair
hook on the first, and on the second with the check alone and then with both. Each time its
database equalled the one that the main build had made from the same input with the old scripts.

================================  ===================  ====================
stage                             before the change    with the check
================================  ===================  ====================
``link_port`` route, database     e9d12a1a             e9d12a1a
top route, database               511b2851             511b2851
top eco (09:20 input), database   33b00346             33b00346
================================  ===================  ====================

Not checked: a whole run of the top from the RTL with the new scripts, and a stage that stops
inside ``make`` because its own router left a fault. The failing runs went through the check script
on saved databases, which runs the same procedure and hook.
