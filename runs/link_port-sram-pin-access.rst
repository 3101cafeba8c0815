link_port: SRAM pins off the router's tracks
============================================

The first detailed route of the partition stopped before its first iteration. The router found
no way into any of the 477 signal pins of the two SRAMs, and named them all as lying on no track
of their layer (the router's message is kept in the tool logs, link_port-sram-pin-access.txt).

Both SRAMs have their pins on M4, 0.024 um tall, each centred 0.012 um past a multiple of the
0.048 um M4 pitch from the macro's origin. The M4 tracks start at 0.012 um on the same pitch, so a
pin lies on a track only when the macro's y is a multiple of 0.048 um. The floorplan had placed
both macros flush with the core's south edge at y = 1.080 um (four rows), which is half a pitch
off, and every pin fell between two tracks.

The floorplan script now puts both macros on the M4 pitch just above the south edge, at
y = 1.104 um. The outline, the rows and the pins are unchanged, and the floorplan check holds the
macros flush with the south edge to within one M4 pitch. With that change the detailed route
ended with no violation after six iterations.

=========================  ==============  ==============
figure                     before          after
=========================  ==============  ==============
macro y (um)               1.080           1.104
SRAM pins without access   477 of 477      0
router violations          not routed      0
=========================  ==============  ==============
