closure: the changed RTL through every stage to sign-off
=========================================================

Every stage in one build folder with ``NUM_CORES=8``, on the RTL of d0df95f, in which the credit returns and the egress read pointers are copied into core registers before any logic and the head's credit flag comes from registered count tests (``runs/rtl-freeze.rst``, Changes after the freeze). The flow is that of 7545339, which holds ``scan_en`` at 0 in mode ``func``, fixes the outline at the locked die area and repairs hold one corner and one mode a session after the tree and at global route. The ECO stage is that of 8c10cc2, which also repairs setup at the slow corner. Synthesis started at 10:47 UTC on 2026-12-21, detailed routing ended at 12:57.

Placement
---------

The fixed outline gives 52.22% utilization at the floorplan (6,698.2 µm² of cells and 7,383.6 µm² of macros in a core of 146.88 x 183.60 µm). The scan stitch makes 16 chains of 463 to 464 flops (7,422 in all). Setup repair after detailed placement took the worst slack from -49.2 to +2.0 ps, with every endpoint met.

.. code-block:: text

   outline: cells 6698.2 um2, macros 7383.6 um2, core 146.88 x 183.60 um, utilization 52.22%
   scan stitch: 7422 flops in 16 chains of 463 to 464, 2 clock domain crossings in 2 chains, 0 flops with no clock in mode func
         0* | ... |  -49.245 |  -238.4 |  -299.1 |  27 | u_credit/saturated_group\[14\]$_SDFF_PP0_/D
      final | ... |    1.997 |     0.0 |     0.0 |   0 | u_credit/saturated_group\[14\]$_SDFF_PP0_/D

No path from ``clk_link`` into the core is among the worst. The worst paths now end at the sticky overflow groups and at the counters, inside ``clk_core``.

Clock tree and hold
-------------------

Setup repair after the tree took -17.0 ps on 5 endpoints to +2.4 ps. Hold then ran one corner and one mode a session (``flow/hold.tcl``), fast corner first, each with design-rule repair ahead of it and a setup guard:

.. list-table:: Hold sessions after the tree, ps
   :header-rows: 1

   * - Session
     - Hold before (endpoints below 0)
     - Hold after
     - Buffers
     - Setup after
   * - func, fast
     - -45.3 (2,390)
     - +4.8
     - 6,120
     - +168.0
   * - scan, fast
     - -35.8 (168)
     - +4.8
     - 421
     - +169.7
   * - scan, slow
     - +4.7
     - +7.3
     - 3
     - +35.8
   * - func, slow
     - +10.9
     - +10.9
     - 0
     - +2.2

With ``scan_en`` held at 0 in ``func``, the scan enable net is left unbuffered by placement and gets its tree from the design-rule repair of the first scan session. The scan sessions then repair the shift paths, mostly the link-to-core landing registers, whose link tree leads the core tree by about 35 ps in mode scan.

Every clock figure is inside its limit after the tree (``scripts/clock_measure.tcl`` on ``4_cts.odb``, placement parasitics), with 58.2% utilization and 29.1% SLVT of 59,950 cells:

.. list-table:: Clock figures after the tree, ps
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - scan, slow
     - scan, fast
   * - Insertion, core / link / cfg
     - 335.2 / 379.8 / 401.0
     - 221.2 / 252.5 / 268.5
     - 346.1 / 304.9 / 324.9
     - 227.2 / 216.5 / 231.9
   * - Skew, core / link / cfg
     - 40.9 / 31.6 / 44.2
     - 34.2 / 30.9 / 40.9
     - 40.9 / 31.6 / 44.2
     - 34.2 / 30.9 / 40.9
   * - Link, cfg after core at crossings (means)
     - 50.9, 56.4
     - 27.9, 35.5
     - -34.9, -30.7
     - -14.1, -7.1
   * - Widest crossing pair, link / cfg
     - 71.5 / 72.3
     - 51.0 / 53.7
     - 65.6 / 46.7
     - 39.4 / 17.9

Global route
------------

Global routing ended without overflow (25.7% of the derated resources used, M3 the fullest at 44.6%). Setup read -97.4 ps over 365 endpoints with the global-route parasitics and the repair took it to +1.4 ps. The hold sessions then left every endpoint at +4.0 ps or more:

.. list-table:: Hold sessions at global route, ps
   :header-rows: 1

   * - Session
     - Hold before (endpoints below 0)
     - Hold after
     - Setup after
   * - func, fast
     - -28.4 (140)
     - +4.0
     - +158.3
   * - scan, fast
     - -1.8 (1)
     - +5.0
     - +161.9
   * - scan, slow
     - +10.8
     - +10.8
     - +25.3
   * - func, slow
     - +10.8
     - +10.8
     - +1.5

Clock trees after global route
------------------------------

With the global-route parasitics the core tree misses at the slow corner in both modes. Its latest registers come 48 ps later than the placement estimate, against a median of 8 ps:

.. code-block:: text

   FAIL func slow: clk_core insertion (ps)                         383.7  limit at most 350  u_credit/count[543]$_SDFF_PP0_
   FAIL func slow: clk_core skew over 6614 sinks (ps)               80.1  limit at most 80   u_hold/head_link[2]$_DFFE_PP_ to u_credit/count[543]$_SDFF_PP0_
   FAIL scan slow: clk_core insertion (ps)                         394.9  limit at most 350  u_credit/count[543]$_SDFF_PP0_

Every other figure passes, the fast corner and the divided trees included. Of all clock nets, one carries the loss. ``clknet_5_26__leaf_core_clock`` runs from a buffer at the west edge of the striping macro (x 91.4 µm) to four leaf buffers east of it (x 123 to 130 µm, y 98 to 108 µm). The tree builder put the buffer at the macro's nearest edge because its place fell on the macro. The only horizontal layer open to clocks over a macro is M6 (clocks use M5 and M6), and over the striping column M6 carries the east-west signal crossings between y 41 and 130 µm (30 to 57 global-route guides in each 2.16 µm band, against 8 to 19 above). Global routing therefore took the net north to y 133 µm to cross, and its wire delay went from 16 ps estimated to 51 ps, with a slew of 156 ps at the leaves. The next worst net, a gated leaf of the hold queue across the western way column, lost 15 ps. The four leaves behind ``clknet_5_26`` hold the latest registers (379.7 to 383.7 ps). All other core registers arrive by 342.4 ps.

Two changes were tried on copies before detailed routing, each judged with the same global routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - move every tree buffer whose loads lie mostly beyond a macro column among those loads, before the balance
     - 45 buffers moved. The crossings moved to their parent nets, whose estimate grew, and the balance target of the core tree rose from 306.7 to 348.9 ps, which leaves no room for routing. Rejected after the tree.
   * - clocks on M2 to M7 instead of M5 and M6
     - The detour went (the net stays within y 97.5 to 112.3 µm), but every other clock net took the resistance of the lower layers: the latest core register 362.9 ps, the earliest 319.4 ps instead of 303.7. Still over 350. Rejected.

The first remedy of this class, in route-repair, was the leaf clusters of 12 registers within 30 µm, which took the routed leaf nets back to their estimate. The tree of this run was therefore routed as built, and the insertion and skew of ``clk_core`` at the slow corner stand as misses (``signoff/pending``). The cause lies in the plan: the core tree's target is set by the gated branches, so the whole core tree is padded to about 307 ps by placement estimate, which leaves 43 ps for routing, and a clock net that has to cross the striping column where its signals run takes more.

Detailed routing
----------------

Detailed routing took 93 minutes and 23 GB and ended without a violation (27,005 after the first pass, 6,546, 5,703, and 0 after the last). Timing of the routed layout with its extracted parasitics, one corner a session (``flow/final_timing.tcl``):

.. code-block:: text

   slow: clk_core to clk_core  setup -62.0 ps, 207 endpoints, TNS -3455.3 ps; every other pair met, clk_link to clk_core +629.9 ps
   slow: worst hold +10.3 ps; 32 pins over the slew limit, all in u_credit
   fast: worst setup +160.8 ps; worst hold -1.1 ps (clk_core to clk_core)

The setup misses sit on weak drivers of wide credit nets, whose routed capacitance is 30 to 50% above the global-route estimate. On the worst path a NOR2x1 drives 32.4 fF with a slew of 334 ps and takes 174 ps, from ``u_credit/fold_valid[5]`` to ``u_credit/saturated_group[2]``. Global route had read the same path as met.

ECO
---

The ECO stage (``flow/eco.tcl``) repaired setup, hold and design rules on the routed database at the slow corner, then extracted the result again and repaired hold at the fast corner. Its first run stopped in ``repair_design`` with ``RSZ-0074`` (a global route that reaches only one pin of ``u_credit/net7827``), because the routes that the resizer reads back from the routed database do not reach every pin. The stage now routes globally again in its own session, estimates from those routes and reads the extracted parasitics over the estimate, so that only the nets that the repair changes take the estimate:

.. code-block:: text

   eco slow: routed: setup -62.0 hold 10.3 ps
   eco slow: 207 setup and 0 hold endpoints below 0 ps, 32 slew and 0 capacitance misses
   eco slow: repair_design stopped: RSZ-0074
   eco slow: after repair, 0 slew and 0 capacitance misses
   eco slow: repaired before routing: setup 5.3 hold 10.3 ps
   eco slow: 141 cells changed, 393 nets routed again

Detailed routing of the ECO stage is not incremental here. With 393 nets to route again, its first pass rerouted the whole layout (11,315 violations after the first iteration, 2,479 after the second). In the third iteration it stopped with ``DRT-1231`` on the scan input of a register that the repair had not touched, as in route-repair:

.. code-block:: text

   [ERROR DRT-1231] Pin g_egress\[7\].u_egress/g_entry\[0\].stored\[3\]$_DFF_P_/SI does not have access point
   eco slow: no access to g_egress\[7\].u_egress/g_entry\[0\].stored\[3\]$_DFF_P_/SI, net16593 routed again

The stage's retry routed that net again and started detailed routing over, which again rerouted the whole layout (29,860 violations after its first iteration). Both occurrences of ``DRT-1231`` so far are on the scan input of an SDFHx1 register after an ECO; the cause was not found. Each ECO pass therefore costs about as much as the first detailed route (90 minutes or more), and the stage's two passes, one a corner, cost twice that.

The second pass did not converge. From its fourth iteration on it stayed at 1,978 violations until the iteration limit of 64 (683 end-of-line keep-out, 543 shorts, 509 metal spacing, 153 end-of-line spacing and 76 cut spacing, spread over the core), after 81 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1978.
   [INFO DRT-0267] cpu time = 09:51:04, elapsed time = 01:21:07, memory = 19681.83 (MB), peak = 23577.22 (MB)
   eco slow: repaired: setup 5.3 hold 10.3 ps

The stage checks only that every net is routed, so it wrote that database as its result. A layout with 1,978 routing violations cannot be handed on, and a third whole-layout pass for the fast corner would not have ended in this session. The ECO's database was therefore set aside (``5_3_eco_drt_failed.odb``), the routed database was copied in its place by hand, and fill, GDS, views and sign-off ran on the routed layout without the ECO's repairs. The stage must check the routing violations of its own result, and the slow and fast repairs must share one detailed route. Both are the next work on this stage.

Final layout
------------

Fill and GDS took 8 minutes on the routed database, and ``closure.png`` in this folder is the final layout drawn from the GDS, M2 to M7. The clock figures on the final layout, with the extracted parasitics of the views (``scripts/clock_measure.tcl``), come out better than the global-route estimate but still miss the insertion limit of ``clk_core`` at the slow corner:

.. code-block:: text

   FAIL func slow: clk_core insertion (ps)                         358.9  limit at most 350  u_credit/count[542]$_SDFF_PP0_
   PASS func slow: clk_core skew over 6614 sinks (ps)               77.4  limit at most 80
   PASS func slow: clk_link after clk_core at crossings (ps)        52.4  limit 20 to 60
   PASS func slow: clk_cfg after clk_core at crossings (ps)         46.7  limit 20 to 60
   FAIL scan slow: clk_core insertion (ps)                         369.4  limit at most 350  u_credit/count[542]$_SDFF_PP0_

Every other clock figure passes at both corners in both modes, with 58.5% utilization and 28.8% SLVT of 60,739 cells.

The worst slack of every clock pair on the final layout, in both modes at both corners, is in ``closure-pairs/`` in this folder, as ``flow/final_timing.tcl`` writes it. Setup misses only on ``clk_core`` to ``clk_core`` at the slow corner in mode ``func`` (-62.0 ps). Hold misses at the fast corner by 1.1 ps inside ``clk_core`` in both modes, and in mode ``scan`` by 3.6 ps from the link tree into the core tree and by 1.9 ps from the inputs into the core tree. These are the misses that the ECO's fast pass would have repaired.

Sign-off
--------

``signoff run signoff/fam.toml -j 8 --record`` on the final layout took 78 minutes:

.. code-block:: text

   SIGNOFF FAIL fam (not signed off): 24 passed; failed: gatesim; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.062013 ns (at least 0), u_credit/fold_valid[5]$_SDFF_PP0_/QN to u_credit/saturated_group[2]$_SDFF_PP0_/D; 207 of 15701 endpoints miss, by 3.455 ns in all
   fail hold/func/FF: -0.001127 ns (at least 0), s5_remote_base[4]$_DFF_P_/QN to u_hold/g_store[3].stored[36]$_DFF_P_/SI; 2 of 15696 endpoints miss
   fail hold/scan/FF: -0.003554 ns (at least 0), g_egress[2].u_egress/return_count[1]$_DFF_P_/QN to u_credit/landed_count[11]$_DFF_P_/D; 3 of 23175 endpoints miss
   fail slew/func/SS: 32 pins over; worst u_credit/_44104_/B1 0.352 ns (at most 0.32)
   fail slew/func/TT: 143.1 ps (at most 60), u_clocks/u_cfg_sync/first$_DFF_P_/CLK; 16 of 7424 pins over
   fail pending/final/*: nothing fails under the pending row fam:gatesim:final/*: remove the row

The bench passes on the RTL and on the netlists from every start, so the gate-level miss of route-repair is closed and its row is removed. Bench, coverage (100% of lines and branches), mutants (100%, and 100% in control), equivalence, crossings, placement, routing, grid, IR drop (0.86% worst, at 44.2 mW with 28.3 mW of typical-only SRAM power, an estimate), power, DRC (no marker outside the classes that stock blocks break), LVS, corners, parasitics and the goals (throughput 1000, latency 10, die area 28,413.5 µm²) pass. The clock pin slew at TT is worse than in route-repair (69.8 ps on the same pin). Timed with the TT libraries on the final layout, the leaf buffer ``clkbuf_3_2_0_cfg_clock`` has an output slew of 15.3 ps, and the wire to ``u_clocks/u_cfg_sync/first`` brings it to 143.1 ps. That leaf net carries the two flops of the ``clk_cfg`` reset synchronizer, which sit by the reset pins at the south edge, together with registers of the register port at the north edge, and spans 160 µm. The synchronizer needs a leaf of its own, or a place beside the register port.

The project's scripts ran after it on the same layout: the scan shift through all 16 chains of the final netlist (7,422 flops), the four-state reset simulation, no data path out of the divider flops in both modes at both corners with both fault cases, and the model check of the views at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) with its fault case, all pass. The clock measures fail on the insertion of ``clk_core`` at SS in both modes.

What this run leaves undone: a clean ``make signoff`` end to end, since the ECO's database was replaced by hand; the ECO's fast pass; and the fix of the clock pin slew at TT.
