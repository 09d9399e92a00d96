closure-swap: the ECO's threshold swaps keep their wires
=========================================================

Probes on the routed layouts of closure-clean, then one ``make signoff`` in a fresh clone. Each probe ran ``flow/eco.tcl`` or a short script of its own on copies of closure-clean's databases, at 4 to 6 threads, in a scratch folder.

Why an ECO route reroutes so much
---------------------------------

Every ECO route of closure-clean routed many more nets than the ECO listed (29 and 5 listed; 2,390 and 2,667 violations after the first pass). Counting the nets without wires in the databases that the repair sessions wrote:

.. code-block:: text

   round 1 (29 nets listed): 167 signal nets without wires, u_clocks/core_root_clock and u_clocks/gate_clock among them
   round 2 (5 nets listed):  160 signal nets without wires
   round 3 (0 nets listed):  14 signal nets without wires, all at the 4 swapped cells

Detailed routing routes every net without wires, listed or not, so each route took all of them, and with them their neighbours: the wires of 438 and 443 nets changed in their encoded length over the two routes, 153 and 127 of them clock nets. The third round listed nothing, its route was skipped, and its 14 nets stayed open (the LVS opens of that round).

- The L, R and SL flavours of each cell have the same pin shapes: the PIN sections of the three standard-cell LEF files of the kit compare equal for all 212 cells. A threshold swap in place leaves the wires valid.
- ``replace_cell`` before the global router is set up keeps the wires of the swapped cell's nets; the same call between ``global_route -start_incremental`` and ``-end_incremental`` loses them at ``-end_incremental``. ``repair_timing -sequence vt_swap`` after a full ``global_route`` also loses them (14 nets for 4 swaps), and without global routes it stops with a segmentation fault in the router's callback (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``).
- The global router also drops the wires of nets that the repair only visited. In the first round below, 12 nets at SS and 15 more at FF lost their wires with their pins and cells unchanged, the root nets of ``clk_core`` among them.

So the ECO (``flow/eco.tcl``, ``Makefile``) now runs each round as: extraction; a swap session that chooses threshold swaps at SS to a 10 ps margin and lists them; the slow repair session, which applies the list with ``replace_cell`` before it sets up the global router and then repairs what is left; the fast repair session; and one detailed route of every net without wires. A swapped cell keeps its wires only if its pin shapes equal those of the cell that it replaced, which the session checks. A net that lost its wires at a changed cell is listed and takes the global-route estimate in the next session; a net that lost them with no change of its own keeps its extracted parasitics, since it will be routed within the same guides. A third round follows the second, and a round with nothing to repair passes the layout on.

Probes
------

On the final layout of closure-clean (-4.0 ps at SS, one slew miss), the swap session listed 14 swaps and read +10.5 ps; the slow session applied them, read +8.3 ps with the extracted parasitics, and left no net without wires.

The first round on the routed layout of closure-clean, up to its route (not routed, since the closing run's detailed route held the memory):

.. code-block:: text

   eco slow: routed: setup -17.9 hold -2.1 ps
   eco swap: 40 endpoints below 10 ps, 24 threshold swaps listed, 3 sized or added cells not listed
   eco slow: 24 threshold swaps of the swap session applied
   eco slow: routed: setup -7.3 hold -35.6 ps
   eco slow: repaired before routing: setup 5.3 hold 13.8 ps
   eco slow: 2 nets at changed cells without wires beside the listed ones, 12 unchanged nets without wires: scan_en u_clocks/core_root_clock u_clocks/gate_clock ...
   eco slow: 1 cells swapped in threshold voltage, 8 cells changed, 19 nets to route again
   eco fast: routed: setup 136.6 hold -12.6 ps
   eco fast: 0 nets at changed cells without wires beside the listed ones, 27 unchanged nets without wires: ...
   eco fast: 0 cells swapped in threshold voltage, 8 cells changed, 16 nets to route again, 31 with those of earlier sessions

The slow session reads -7.3 ps after the swaps, where the swap session read +10.6 ps, because the swap session's three resizes are left to the slow session and the slow session's edits (the clock buffer of the ``clk_cfg`` synchronizer and the port buffers) come first. The hold figure of -35.6 ps at SS is that of the new port buffer of ``scan_in[12]`` on its placement estimate; the repair met it with no change once the global routes were in.

When the 12 unchanged nets were listed as changed (the first form of the change), the fast session read -30.4 ps of hold over 704 endpoints and inserted 1,785 cells, because the root nets of ``clk_core`` took global-route estimates in place of their extracted parasitics. That form never reached a route.

Three more findings of the probes, not acted on:

- ``repair_design`` in an ECO session stops at ``RSZ-0074`` (a global route that misses a pin). Set to skip each net it stopped at, it stopped at ten different nets in turn, so the repair of slew and capacitance in the ECO stays cut short. The port buffers are now BUFx6f, for the slew miss of ``scan_in[12]``.
- ``detailed_route`` on the final routed database of closure-clean, with nothing changed, stops at once with ``DRT-1231`` (``g_egress[2].u_egress/g_entry[3].stored[56]/SE`` has no access point); in the ECO's routes it did not occur.
- Every repair session lists nets that lose their wires with no change of their own; those are routed again with the changed nets, so an ECO route still moves some clock nets.
