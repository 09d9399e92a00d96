closure-clean: one make signoff from a clean checkout
=====================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, started at 18:59 UTC on 2026-12-21 at commit 84474f8. It carries the error queue of five entries (39c343b), the fitted layer capacitance and the margins at global route (``runs/closure-rc.rst``), the clock leaf buffers moved to their registers and the ECO that repairs both corners before one detailed route. The ECO stage was changed twice while the run stood before it, and each time the clone was brought forward to the new commit before the stage ran: c2f02e8 (the first ECO below) and 10058cd (the second). Between 84474f8 and 10058cd no input of synthesis, floorplan, placement, tree or routing changed, so every stage up to the routed layout is that of a clean checkout of 10058cd.

Placement
---------

The fixed outline gives 52.12% utilization at the floorplan. The scan stitch makes 16 chains of 465 to 466 flops (7,449 in all, 27 more than closure, of which 24 are the fifth error queue entry). Setup repair after detailed placement took -72.7 ps over 337 endpoints to +0.8 ps.

The floorplan's region for the ``clk_cfg`` reset synchronizer (``flow/floorplan.tcl``) had no effect: a region without a group is not read by the placer, and the synchronizer stood by the reset pins as before. Left there, it is the right place (see the first ECO below).

Clock tree and hold
-------------------

Five leaf buffers lay more than 20 µm from their registers' centre and were moved there (``flow/cts_repair.tcl``), two of ``clk_cfg``, two of the clock gates' root and one of a hold queue entry. The core tree's balance target came down from 306.7 ps in closure to 293.3 ps, because the slowest gated branch is faster with its leaf beside its registers. Setup after the tree: +0.1 ps.

.. list-table:: Hold sessions after the tree and at global route, ps
   :header-rows: 1

   * - Session
     - After the tree: hold before (endpoints) / after, buffers
     - At global route: hold before (endpoints) / after, buffers
   * - func, fast
     - -43.1 (1,636) / +0.6, 5,515
     - -10.4 (23) / +7.4, 1,893
   * - scan, fast
     - -27.0 (80) / +3.8, 195
     - -0.3 (1) / +9.8, 52
   * - scan, slow
     - -1.5 (2) / +11.5, 3
     - +13.8 / +13.8, 0
   * - func, slow
     - -12.0 (1) / +17.9, 1
     - +23.9 / +23.9, 0

The hold margin at global route is 10 ps, so every endpoint below +10 ps was repaired, which is why 1,893 buffers went in for 23 endpoints below 0.

Global route
------------

No overflow (25.1% of the derated resources, M3 the fullest at 44.6%). With the fitted layer capacitance, setup read -90.3 ps over 686 endpoints below the 15 ps margin, and the capped repair took it to +6.9 ps; the hold buffers of the fast sessions took it to -11.7 ps, and the setup guard of the last session to +15.3 ps. Timing at global route, one mode and corner a session (``estimate_parasitics -global_routing``):

.. code-block:: text

   func slow: setup 15.3 ps (0 below 0), hold 23.9 ps (0 below 0), 0 slew 0 cap
   func fast: setup 132.5 ps (0 below 0), hold 6.4 ps (0 below 0), 0 slew 0 cap
   scan slow: setup 25.7 ps (0 below 0), hold 13.8 ps (0 below 0), 0 slew 0 cap
   scan fast: setup 156.3 ps (0 below 0), hold 6.4 ps (0 below 0), 0 slew 0 cap

Every clock figure of ``scripts/clock_measure.tcl`` passes with the global-route parasitics, in both modes at both corners. ``clk_core`` insertion is 329.1 ps (func, SS) and 339.2 ps (scan, SS), against 383.7 and 394.9 in closure, and its skew 39.4 ps against 80.1.

Detailed route
--------------

69 minutes and 22.6 GB at 8 threads, violations after each pass 26,171, 5,818, 4,963, 263, 17, 1 and 0.

First ECO (c2f02e8)
-------------------

The routed layout missed setup at SS by 17.9 ps on 13 endpoints and hold by 2.1 ps on one, with no slew or capacitance miss. The first ECO moved the four cells of the ``clk_cfg`` reset synchronizer 129.4 µm north to the buffer of its clock leaf, repaired setup, hold and design rules at SS, then hold at FF, and routed 58 nets once, in 25 minutes (2,390, 395, 345, 4, 2, 2 and 0 violations). Fill, GDS and views followed, and ``signoff run`` was stopped once its timing had reported, because three of its findings came from that ECO:

.. code-block:: text

   fail setup/func/SS: -0.05537 ns (at least 0), rst_cfg_n to u_clocks/u_cfg_sync/first$_DFF_P_/D; 34 of 15755 endpoints miss, by 0.612 ns in all
   fail setup/scan/SS: -0.062309 ns (at least 0), rst_cfg_n to u_clocks/u_cfg_sync/first$_DFF_P_/D; 1 of 23262 endpoints miss
   fail pending/hold/*: nothing fails under the pending row fam:slack:hold/*: remove the row
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]

Hold was met everywhere, no pin was over the slew limit at SS, and no register clock pin was over 50 ps of slew at TT. Size, structure, placement, crossings, design, grid, LVS, parasitics and corners passed; the other checks had not reported.

- The budget of 400 ps from a reset pin counts from the tree's arrival (284 ps), so the moved first stage, now 150 µm from ``rst_cfg_n``, missed it by 55 ps. The synchronizer belongs by the reset pins, and its clock pin slew needs a clock buffer of its own there instead.
- The other 33 misses (worst -44.9 ps, all from ``u_credit/landed_destination[42]``) were on paths that the ECO had read at -0.8 ps or better. The ECO had resized one load of ``u_credit/net13365`` (AND4x1 to AND4x2 in place), so the net lost its wires and was routed again, and across the striping macro it came out at 25.7 fF against 17.9 fF routed before.
- ``scan_in[11]``, ``scan_in[12]`` and ``scan_mode`` met logic with no buffer in the routed layout; the ECO's hold buffer on ``scan_in[12]`` hid that pin.

Second ECO (10058cd)
--------------------

The synchronizer keeps its place, and its two flops get a clock buffer of their own beside them; each input port that meets logic without a buffer gets one at its pin; setup is repaired by threshold swaps first, which keep a cell's footprint and so the wires of its nets; and a second round extracts the ECO's route and repairs what it still misses. Tried on the routed layout in a session of its own before the stage ran:

.. code-block:: text

   eco slow: u_clocks/u_cfg_sync lies 128.0 um from clkbuf_3_2_0_cfg_clock, a clock buffer of its own drives its flops
   eco slow: input scan_in[11] met logic with no buffer, a buffer now stands at its pin
   eco slow: input scan_in[12] met logic with no buffer, a buffer now stands at its pin
   eco slow: input scan_mode met logic with no buffer, a buffer now stands at its pin
   eco slow: routed: setup -17.9 hold -32.9 ps
   eco slow: after the threshold swaps: setup 5.3 hold -32.9 ps
   eco slow: repaired: setup 5.3 hold 13.8 ps
   eco slow: 19 cells swapped in threshold voltage, 8 cells changed, 17 nets to route again

The hold miss at SS, on two endpoints after the edits (the session did not list them), was repaired to +13.8 ps.

The second ECO ran as a stage of ``make signoff`` at 10058cd. Round 1 made those edits, 19 threshold swaps and 8 other changes at SS and 8 hold changes at FF, and routed 29 nets in 25 minutes (2,390, 395, 345, 4, 2, 2 and 0 violations). Round 2 extracted that route and found setup at SS at -56.8 ps over 126 endpoints and 5 slew misses: the route had also routed many nets beside the 29 again. Threshold swaps (33) took setup to +5.2 ps, and round 2 routed 5 nets (2,667 violations after the first pass, 0 at the end). Fill, GDS and views followed, and ``signoff run`` reported on that layout, the final layout of this run, before it was stopped for a third round:

.. code-block:: text

   fail setup/func/SS: -0.004013 ns (at least 0), u_credit/landed_destination[43]$_DFF_P_/QN to u_credit/count[137]$_SDFF_PP0_/D; 4 of 15755 endpoints miss, by 0.00788 ns in all
   fail pending/hold/*: nothing fails under the pending row fam:slack:hold/*: remove the row
   fail slew/func/SS: 1 pins over; worst u_xlate/way_entry[310]$_DFF_P_/SI 0.4021 ns (at most 0.32)

.. list-table:: Worst slack in the sign-off's timing of the final layout, ps (endpoints below 0)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - -4.0 (4)
     - +25.9
   * - func, TT
     - +101.0
     - +13.8
   * - func, FF
     - +139.3
     - +1.9
   * - scan, SS
     - +53.2
     - +9.8
   * - scan, FF
     - +179.0
     - +0.7

Size, structure, placement, design, LVS, crossings, equivalence, grid, RTL, parasitics and corners passed. The other checks had not reported when the run was stopped.

The four setup misses start at ``u_credit/landed_destination[43]`` and pass an AND4x1 that drives 16.9 fF with 187 ps of slew. The slew miss is a scan input 180 µm from its pin: ``scan_in[12]`` drove it with no buffer in the routed layout, and the ECO's BUFx2 at the pin now drives the whole wire; the design-rule repair stopped at ``RSZ-0074`` (a global route that misses a pin of another net) in every session.

Third round (d6713f6), set aside
--------------------------------

Threshold swaps alone on the final layout took setup to +5.1 ps and the slew miss to none in a session of its own, with no net to route, so a third round was added as a stage of its own. It swapped 4 cells and routed nothing, and the sign-off's LVS found 14 open nets, all at pins of those cells:

.. code-block:: text

   fail opens: 14 of 61940 nets open: u_credit/_00244_ (u_credit/_51026_/B on M1 at 89.559 61.443 um does not reach u_credit/_33959_/A), u_credit/_27916_ (u_credit/_37212_/A on M1 at 117.909 74.870 um does not reach u_credit/_38241_/A), ...

The pins of a cell differ between its threshold flavours, so a swap needs its nets routed again. In rounds 1 and 2 the route that followed reconnected them (LVS passed on the final layout). The third round was taken out again (commit after d6713f6), so ``make signoff`` ends with the second round's layout, which is the final layout of this run. The rule that a swapped cell keeps its wires (``flow/eco.tcl``) is wrong and is listed as open: a round that swaps must route.

Final layout
------------

The final layout is the second round's, with fill, GDS and views made again at 905b764 (whose flow is that of 10058cd). 61,325 cells, 58.6% utilization, 30.3% SLVT, 15,791.5 µm² of cells, taps and macros. ``closure-clean.png`` in this folder is drawn from its GDS, M2 to M7.

The project's clock measures (``scripts/clock_measure.tcl`` with the extracted parasitics of the views) pass every figure in both modes at both corners:

.. code-block:: text

   PASS func slow: clk_core insertion (ps)                         307.5  limit at most 350  u_linkstate/u_table/u_ram
   PASS func slow: clk_core skew over 6641 sinks (ps)               38.3  limit at most 80
   PASS func slow: clk_cfg insertion (ps)                          398.8  limit at most 420  u_clocks/u_cfg_sync/synced$_DFF_P_
   PASS func slow: clk_cfg skew over 88 sinks (ps)                  78.5  limit at most 80
   PASS func slow: clk_link after clk_core at crossings (ps)        40.9  limit 20 to 60
   PASS func slow: clk_cfg after clk_core at crossings (ps)         37.6  limit 20 to 60
   PASS func fast: clk_link after clk_core at crossings (ps)        22.0  limit 20 to 60
   PASS func fast: clk_cfg after clk_core at crossings (ps)         22.2  limit 20 to 60
   PASS scan slow: clk_core insertion (ps)                         317.4  limit at most 350  u_linkstate/u_table/u_ram

The latest register of ``clk_cfg`` is now the reset synchronizer behind its own clock buffer, which leaves the skew of ``clk_cfg`` 1.5 ps inside its limit. The worst slack of every clock pair, both ways, in both modes at both corners, is in ``closure-clean-pairs/``; setup misses only inside ``clk_core`` at SS in mode ``func`` (-4.0 ps), and hold is met everywhere (worst +0.7 ps, ``clk_link`` into the core, scan, FF).

Sign-off
--------

``signoff run signoff/fam.toml -j 8 --record`` on the final layout, inside ``make signoff`` at 905b764, took 48 minutes:

.. code-block:: text

   SIGNOFF OPEN fam (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.004013 ns (at least 0), u_credit/landed_destination[43]$_DFF_P_/QN to u_credit/count[137]$_SDFF_PP0_/D; 4 of 15755 endpoints miss, by 0.00788 ns in all
   fail slew/func/SS: 1 pins over; worst u_xlate/way_entry[310]$_DFF_P_/SI 0.4021 ns (at most 0.32)
   pass drop/VDD 0.76257 % (at most 2), 5.34 mV at clkbuf_3_1_0_u_clocks/gate_clock (79.272, 46.71)
   pass drop/VSS 0.72729 % (at most 2), 5.09 mV at u_linkstate/u_table/clock_macro14157 (91.908, 66.42)
   pass total 43.89 mW on the run test=workload, mode func, corner TT
   pass slew/func/TT 48.325 ps (at most 60), u_regs/cfg_rdata[3]$_SDFFE_PP0P_/CLK; 0 of 7451 pins over
   pass port_skew/func/SS/clk_core 0.014613 ns (at most 0.05), u_hold/g_store[0].stored[25]$_DFF_P_/CLK at 0.2483, mean 0.2629; 0 of 162 port registers over

Both open items are rows of ``signoff/pending``. Bench on the RTL and on the synthesized and final netlists from every start (24 of 24 gate-level items, ``error_burst`` among them), coverage, mutants, equivalence, crossings, placement, routing (no open, no short, no violation), grid, IR drop, power, DRC, LVS, clocks, corners, parasitics, constraints and the goals (throughput 1000, latency 10, die area 28,414 µm²) pass. The clock pin slew at TT, 143.1 ps in closure, is 48.3 ps, and no clock pin is over 60 ps. The lock check reads ``not applicable`` in the clone, which has no lock folder beside it; the limits file is the locked one, unchanged. The power and IR-drop figures take the workload run's activity and the typical-only Liberty of the SRAM macros, so they are estimates.

The project's scripts ran after it, inside the same ``make signoff``, and all pass: the four-state reset simulation, the scan shift through all 16 chains of the final netlist (7,449 flops, 465 to 466 a chain), the clock measures after the tree, at global route and on the final layout in both modes at both corners, the per-pair timing of ``closure-clean-pairs/``, no data path out of the divider flops with both fault cases, and the model check of the views at both corners (942 ports within 10 ps of flat timing and never better, largest difference 4.8 ps at ``scan_in[14]``; 948 LEF pins on their edges and layers) with its fault case. ``make signoff`` ended with exit status 0 at 01:35 UTC on 2026-12-22.

What the run leaves open
------------------------

- Setup at SS, -4.0 ps on 4 ``clk_core`` endpoints, and one scan input over the slew limit, both rows of ``signoff/pending``. A round of the ECO that swaps thresholds must also route the swapped cells' nets, and the ECO's design-rule repair must get past ``RSZ-0074``.
- Every ECO route reroutes many nets beside the changed ones; the cause was not traced.
- The floorplan's region for the ``clk_cfg`` reset synchronizer is without effect and its comment is wrong.
- ``make signoff`` ran end to end from a clean checkout, but its ECO stage and the stage after it were changed and rerun within the same build folder as described above, so one uninterrupted run of the final commit has not been made.
