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

The run
-------

``make signoff`` (``NUM_CORES=8``) in a fresh clone with an empty build folder, started at 02:43 UTC on 2026-12-22 at ce3fa48. The clone was brought forward twice while the run stood before its ECO stage, to 74ae0cf (the swap session leaves sized cells to the repair session, since on the first probe it stopped at one) and to cd2e94f (unchanged nets without wires keep their parasitics); the ECO stage ran at cd2e94f, and no input of an earlier stage changed between ce3fa48 and cd2e94f. Nothing was rerun: every stage ran once, and the run is that of a clean checkout of cd2e94f.

Synthesis, floorplan, placement, tree, hold sessions and global route gave the same figures as closure-clean, whose inputs up to the routed layout differ only in a comment of ``flow/floorplan.tcl``; the tree's balance target is again 293.3 ps, and the first pass of detailed routing left the same 26,171 violations. Detailed routing took 48 minutes and 22.4 GB at 8 threads (26,171, 5,818, 4,963, 263, 17, 1 and 0 violations).

.. list-table:: ECO rounds, slow corner unless named; ps, endpoints below 0
   :header-rows: 1

   * - Round
     - Read on the extracted layout
     - Swaps listed (read after them)
     - Repair sessions
     - Route
   * - 1
     - setup -17.9 (13), hold -2.1 (1)
     - 24 (+10.6, with 3 resizes left out)
     - SS: edits, 8 cells changed, 19 nets; FF: hold -12.6 (2), 8 cells, 16 nets
     - 31 changed and 27 unchanged nets, 24 minutes, 855 violations after the first pass, 0 at the end
   * - 2
     - setup -10.0 (9)
     - 13 (+6.2)
     - SS: +2.5 after the swaps, nothing to repair; FF: hold -9.2 (1), 1 cell, 2 nets
     - 2 nets, 22 minutes, 192 violations after the first pass, 0 at the end
   * - 3
     - setup +2.5, hold +1.8 at FF
     - 4 (+6.1)
     - SS: +6.1 after the swaps, nothing to repair; FF: nothing to repair
     - none

The first route moved the setup figure from the +5.3 ps that the repair sessions estimated to -10.0 ps, against -56.8 ps after closure-clean's first route, which routed 167 nets where this one routed 58. Every later change was a swap or one hold buffer, so the third round's swaps stand on wires that the sign-off extracts as they are. The ECO stage took 81 minutes.

Final layout
------------

The final layout is the third round's: 61,325 cells, 58.6% utilization, 30.3% SLVT (``scripts/clock_measure.tcl``, func, slow), 523,934 µm of wire and 701,345 vias. ``closure-swap.png`` in this folder is drawn from its GDS, M2 to M7.

Sign-off
--------

``signoff run signoff/fam.toml -j 8`` inside ``make signoff``, from 05:29 to 06:14:

.. code-block:: text

   SIGNOFF FAIL fam (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/setup/func/SS: nothing fails under the pending row fam:slack:setup/func/SS: remove the row
   fail pending/*: nothing fails under the pending row fam:electrical: remove the row
   pass setup/func/SS: 0.00606 ns (at least 0), u_credit/landed_destination[30]$_DFF_P_/QN to u_credit/saturated_group[0]$_SDFF_PP0_/D
   pass hold/scan/FF: 0.000536 ns (at least 0), g_egress[0].u_egress/return_destination[2]$_DFF_P_/QN to u_credit/landed_destination[2]$_DFF_P_/D
   pass slew/func/SS: 0 pins over; worst place13083/A 0.3087 ns (at most 0.32)
   pass drop/VDD 0.76186 % (at most 2), 5.33 mV at clkbuf_3_1_0_u_clocks/gate_clock (79.272, 46.71)
   pass drop/VSS 0.72586 % (at most 2), 5.08 mV at clkbuf_5_12__f_core_clock (106.164, 44.28)
   pass total 43.89 mW on the run test=workload, mode func, corner TT
   pass slew/func/TT 47.155 ps (at most 60), u_regs/cfg_rdata[3]$_SDFFE_PP0P_/CLK; 0 of 7451 pins over
   pass port_skew/func/SS/clk_core 0.014684 ns (at most 0.05), u_hold/g_store[0].stored[25]$_DFF_P_/CLK at 0.2481, mean 0.2628; 0 of 162 port registers over

Every check of the layout passed, and the two that failed did so only on the two rows of ``signoff/pending`` that closure-clean had left, setup at SS and the slew miss, under which nothing failed any more. The lock check compared the limits with the locked copy and passed. The record check found every figure within 2% of ``runs/signoff.csv``.

.. list-table:: Worst slack in the sign-off's timing of the final layout, ps
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +6.1
     - +25.8
   * - func, TT
     - +100.4
     - +13.7
   * - func, FF
     - +138.5
     - +1.8
   * - scan, SS
     - +53.3
     - +9.8
   * - scan, TT
     - +136.2
     - +10.0
   * - scan, FF
     - +180.4
     - +0.5

The project's scripts ran after it, inside the same ``make signoff``, and all pass: the four-state reset simulation, the scan shift through all 16 chains of the final netlist (7,449 flops, 465 to 466 a chain), the clock measures after the tree, at global route and on the final layout in both modes at both corners, the per-pair timing of ``closure-swap-pairs/``, no data path out of the divider flops with both fault cases, and the model check of the views at both corners (942 ports within 10 ps of flat timing and never better; 948 LEF pins on their edges and layers) with its fault case. ``make signoff`` ended at 06:32 with exit status 2, from the sign-off's FAIL alone. The clone had been brought forward to f1ad4b2 at 06:15, during the scan shift, so the clock measures and what followed ran at f1ad4b2, whose scripts differ from those of cd2e94f only in the clock measure's mean-arrival lines, which judge nothing.

Clock measures on the final layout (``scripts/clock_measure.tcl``, extracted parasitics of the views):

.. code-block:: text

   PASS func slow: clk_core insertion (ps)                         307.5  limit at most 350
   PASS func slow: clk_core skew over 6641 sinks (ps)               38.3  limit at most 80
   PASS func slow: clk_link insertion (ps)                         342.9  limit at most 420
   PASS func slow: clk_cfg insertion (ps)                          398.9  limit at most 420
   PASS func slow: clk_cfg skew over 88 sinks (ps)                  78.4  limit at most 80
   PASS func slow: clk_link after clk_core at crossings (ps)        40.9  limit 20 to 60
   PASS func slow: clk_cfg after clk_core at crossings (ps)         37.7  limit 20 to 60
   PASS scan slow: clk_core insertion (ps)                         317.4  limit at most 350

Release run
-----------

With the two rows removed from ``signoff/pending`` (f1ad4b2), ``signoff run signoff/fam.toml --release -j 8 --out build/signoff/release`` on the same final layout in the same clone, from 06:15 to 07:02, beside the project's scripts of the ``make signoff`` above:

.. code-block:: text

   SIGNOFF PASS fam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, slack and electrical among them with the figures above, the record check with every figure within 2% of ``runs/signoff.csv``, and the lock check against the locked limits. The five checks that do not apply have nothing to judge in this project: it freezes nothing, lists no rebuilt view and no fault, the kit has no antenna rules, and no macro is a hardened block.

What the run leaves open
------------------------

- Each ECO repair session drops the wires of some nets that it does not change, and the route routes them again; putting their old wires back needs a copy of wires between databases, which the database's Tcl interface does not offer.
- The ECO's ``repair_design`` stops at ``RSZ-0074``; no pin missed a design rule in this run, but the ECO would not repair one.
- ``DRT-1231`` on a plain detailed route of the final routed database, cause not found.
- The run is one ``make signoff`` whose clone was brought forward before the ECO stage and again before the clock measures; a fresh clone of the final commit has not been run from end to end, and its ``make signoff`` is expected to give SIGNOFF PASS on the same layout, since every stage repeated closure-clean's figures exactly up to the routed layout.
