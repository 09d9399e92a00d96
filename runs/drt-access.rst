drt-access: the pin that the ECO's second route stopped at
==========================================================

In closure-margin and closure-head the second round of the ECO stage stopped 40% into the first pass of its route with ``DRT-1231``: ``g_egress[5].u_egress/g_entry[3].stored[21]$_DFF_P_/SE`` does not have an access point. The route in a new session, with that pin's net ``net19735`` unrouted from the start, routed without a violation in both runs. This record asks whether the pin lost its access point, and what about the cell or its net changed between the first round, whose route did not stop, and the second. It is an analysis of closure-head's databases, run with the two probes below on a copy of its build folder, not a run of the flow, and has no row in the runs table.

What was run
------------

- ``scripts/pin_access_probe.tcl`` on the route inputs of the first round (``5_3_eco_1_repaired.odb``) and of the second (``5_3_eco_2_repaired.odb``), at 3 threads each (7 minutes): the cells within 2 um of the flop, the router's pin access (``pin_access`` on M2 to M7, as the route) and the preferred access points of the flop's pins, and the cells in use whose signal pins have shapes on M2. With an instance name that matches nothing it stops with an error.
- ``scripts/net_wire_probe.py`` on the first round's result (``5_3_eco_1.odb``) and on both route inputs: the points and vias of ``net19735`` within a window of 2.6 by 1.3 um around the flop. With a net that is not in the database it stops with an error.

What they show
--------------

.. code-block:: text

   probe: instance g_egress\[5\].u_egress/g_entry\[3\].stored\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L at 139428 52650 MX PLACED
   probe: pin SE net net19735, 1 preferred access points
   probe:   at 225 153 on M1
   probe: 0 signal pins of the instance without a preferred access point
   probe: M2 pin shape SDFHx1_ASAP7_75t_L/SE, 7449 instances

- The flop, its orientation and the 42 cells within 2 um of it are the same in both route inputs: the second round's repairs placed nothing beside it.
- Pin access gives each of the flop's five signal pins one preferred access point in both inputs, at the same places; ``SE``'s is on M1. The logs of both routes of closure-head's second round count no standard-cell pin without an access point (``#stdCellPinNoAp = 0``). The pin had an access point when the route began; the error comes from inside the route, after the pass had met 91 violations at 30% (closure-margin).
- In the first round's input ``net19735`` had no wire: the first round's repair sessions had dropped it, as they drop the wires of other unchanged nets (closure-head, 136 nets in its first fast session), and that round's route routed it anew. The second round's input carries that wire unchanged (44 points and vias in the window, identical to ``5_3_eco_1.odb``). Near the flop it ends on the M2 bar of the ``SE`` pin, with no via onto the pin's M1.
- ``D``, ``SE`` and ``SI`` of ``SDFHx1_ASAP7_75t_L``, the scan flop of all 7,449 flops, have shapes on M2, the lowest routing layer, as have the inputs of a few other cells. Both pins that ``DRT-1231`` has named in this project, this one and ``g_egress[2].u_egress/g_entry[3].stored[56]/SE`` on the plain route of closure-clean's final layout (closure-swap), are ``SE`` pins of that flop with routed nets. That is an observation on two cases, not a cause.

What is still open
------------------

The probes rule out a lost access point and a change of placement or of the net's own wire. They do not show why the router, in a pass that had met violations nearby, found no access point for a pin of a net that came in routed; the router's own debug output was not read. The route in a new session, which takes that net's wires off first, stays the remedy in ``flow/eco_route.tcl``.
