link_port: the flow stops on a broken input
===========================================

The flow must stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro and an unconnected supply. Each case was made once on a copy of the inputs, outside the
source tree, and the flow was run on it:

================================================  =============  =========================================
change                                            stage          result
================================================  =============  =========================================
a false path from a register name that is absent  placement      stopped: 1 name matches nothing
output delays of the core-side outputs removed     placement      stopped: 70 unconstrained endpoints
receive queue moved to x = 0, outside the core    floorplan      stopped: the queue lies outside the core
ground net left out of the global connections     floorplan      stopped: no ground net for the grid
================================================  =============  =========================================

The last two were stopped by the router's own commands before the flow's own checks ran
(``check_macros`` and ``check_supplies`` in ``flow/common/checks.tcl``); those checks stop the flow
for a macro that is not fixed, off the grid or overlapping another, and for any supply pin that is
off its net. Both supply nets are also held to one connected grid at the end of placement.
