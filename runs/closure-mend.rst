closure-mend: credit read, register port, macro check derates and starting utilization
======================================================================================

Four changes follow release 1.4. Two mend faults of the RTL, one restores the derate of the macro checks that the specification counts, and one brings back the floorplan check of the starting utilization. This record gives what each changed, its first layout run, which stopped at global route, and three trials of the global route that stopped it.

The changes
-----------

- Credit read (a3cf730, 06aad81). ``fam_credit`` registered the counter and the returns applied in the read's cycle and added them a cycle later, without that cycle's decrement, which the counter itself takes. The decrement of the read's counter is now registered beside them, and the read value takes the counter's own saturation. The decrement is picked by masking the head's one-hot select with the operation's decode. A 128-way select of ``head_select`` in its place gave 31,427 cells in ``fam_credit`` at synthesis against 30,759, with the same function.
- Register port (a3cf730). ``fam_regs`` loaded ``write_pin``, ``address_pin`` and ``data_pin`` on every ``clk_cfg`` edge, while the handover that a sampled ``cfg_req`` starts is performed from them one ``clk_cfg`` cycle later. They now load only with ``cfg_req`` high.
- Macro check derates (a3cf730). Both modes derated the macro cells with ``-cell_delay`` only, which leaves the library setup and hold values at the macro inputs unchanged. ``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on the macro cells now raise both by 10%.
- Starting utilization (dd53133, 91559d6). ``scripts/check_floorplan.tcl`` counts it on the floorplan database, after the scan swap and the taps, and judges it against 53% within one point. A figure outside passes only as the listed miss in ``signoff/pending``, with that figure. Its faults case adds 1,700 flops and must fail on it.

The testbench (56896bb) has a directed check for each fault, written from the interface without reading the RTL. In ``credits`` counter 65 at 100 takes a credit read in the cycle in which a return of 2 and the decrement of a request meet on it (101 expected), with three reads around it that place the read's cycle against a return alone and a decrement alone. In ``reset_cfg`` ``rst_cfg_n`` falls after each of the four core edges of the ``clk_cfg`` cycle that follows the sample of a ``DATA2`` write, with the dropped request's pins showing a write of ``ff`` to ``LINK_DISABLE``, and once with a credit load on them. The model now predicts a credit read by the same rule. ``signoff run --only bench`` on the RTL before the change (ba1dd8b) failed 2 of 16 items:

.. code-block:: text

   BENCH FAIL credit read: DATA0 after the read of counter 65 holds 102, expected 101: the read acts at edge 83509,
     where the return of 2 captured at clk_link edge 83506 is applied, and R, accepted at edge 83501, passes the credit stage
   BENCH FAIL reset_cfg: LINK_DISABLE reads 000000ff, expected 00: the port sampled a write of DATA2 at clk_cfg edge 18650,
     rst_cfg_n fell after core edge 18650 (c + 0) and the dropped request left a write of ff to LINK_DISABLE on the pins

On the changed RTL it passed 16 of 16, with the four reads at 102, 100, 101 and 99, ``LINK_DISABLE`` at 00 after each of the four falls and the loaded counter unchanged. A scratch copy with the two checks turned into prints showed the old RTL at ``ff`` for all four falls, the counter changed by the credit load, and the read with the decrement alone at 100 for 99.

The derate was read with the probe ``scripts/macro_checks.tcl`` on the floorplan of closure-mend, at ``ce_in`` of each macro kind (``fakeram_256x64`` shown; the other two read the same):

.. code-block:: text

   constraints of ba1dd8b, func, FF and SS     -50.00   library setup time      50.00   library hold time
   constraints of a3cf730, func, FF and SS     -55.00   library setup time      55.00   library hold time
   constraints of a3cf730, scan, FF            -55.00   library setup time      55.00   library hold time

The starting utilization on the floorplan of closure-mend, counted by master:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (µm²)
   * - synthesized cells and macros (``1_synth.odb``)
     - 51,207
     - 14,103.3, 52.30% of the core
   * - scan flops after the swap (``SDFH`` for ``DFFHQN``)
     - 7,450
     - 542.5 more
   * - taps and end caps
     - 5,613
     - 163.7
   * - floorplan (``2_floorplan.odb``)
     - 56,835
     - 14,810.8, 54.92% of the core (26,967.2 µm²)

.. code-block:: text

   MISS floorplan: starting utilization 54.92% is outside 53 +- 1%, listed in signoff/pending
   faults case: FAIL floorplan: starting utilization 56.76% is outside 53 +- 1%, and signoff/pending lists 54.92%

Without the row in ``signoff/pending`` the check failed on a3cf730's floorplan at 55.26%, which had the 128-way select.

The runs
--------

The first, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of a3cf730 in a fresh clone, started at 17:20 UTC on 2026-12-24 and was stopped by hand at 18:06 in the hold sessions at global route, once synthesis showed ``fam_credit`` 1,037 cells above ba1dd8b's. Its tree stage had passed (hold at FF, func, -45.3 ps on 1,903 endpoints to +4.8). It has no row.

The second, closure-mend, is the same command on b1dfdbf (the select of 06aad81 and the documents), in a fresh clone with an empty build folder, from 18:07. Nothing was changed in the clone. Synthesis gave 51,207 cells (ba1dd8b 50,866, by Yosys's count). The tree and its hold sessions ended at 18:37:

.. code-block:: text

   hold func fast tree, before: setup 156.7 ps, hold -58.2 ps, 1510 hold endpoints below 0
   hold func fast tree, after: setup 156.7 ps, hold 1.9 ps, 0 hold endpoints below 0
   hold func slow tree, after: setup 0.4 ps, hold 12.3 ps, 0 hold endpoints below 0
   hold scan fast tree, after: setup 164.6 ps, hold 3.9 ps, 0 hold endpoints below 0
   hold scan slow tree, after: setup 18.5 ps, hold 5.8 ps, 0 hold endpoints below 0

Global route ran with no overflow on any layer (18.5 minutes), and its hold sessions met hold and setup with the macro checks at 55 ps:

.. code-block:: text

   hold func fast global route, before: setup 145.1 ps, hold -12.0 ps, 504 hold endpoints below 0
   hold func fast global route, after: setup 145.1 ps, hold 8.9 ps, 0 hold endpoints below 0
   hold func slow global route, after: setup 7.2 ps, hold 16.0 ps, 0 hold endpoints below 0
   hold scan fast global route, after: setup 155.0 ps, hold 10.0 ps, 0 hold endpoints below 0
   hold scan slow global route, after: setup 10.4 ps, hold 11.4 ps, 0 hold endpoints below 0

Then the trunk check failed, and ``make`` stopped with status 2 at 19:08:

.. code-block:: text

   PASS clock trunks: cfg_clock            route  118.6 um for  118.8 um between its pins, at most  152.6
   FAIL clock trunks: link_clock           route  170.4 um for  129.8 um between its pins, at most  165.8
   PASS clock trunks: core_clock           route   92.3 um for   91.7 um between its pins, at most  120.0
   PASS clock trunks: u_clocks/gate_clock  route   99.2 um for   98.5 um between its pins, at most  128.2

The cause
---------

The trunk runs from the root by the ``clk_core`` pin at (76.7, 3.4) µm to ``clkbuf_0_link_clock`` at (116.6, 93.3) µm. Its guides go east on M6 along y 11 µm to x 136.5 µm, north on M5 to y 93 µm and back west on M6, east of the strip beside the striping map where the top of the tree stands. ``runs/closure-mend-congestion.png`` (drawn by ``flow/route_map.py`` from the run's route guides) shows that strip and the channel west of the striping map as the two hot columns of the core, red from about y 40 to 150 µm. Any direct route has to cross 30 µm of the eastern one on M5 with the tree's rule of two tracks. In release 1.4 the trunk took the gap between the link state table and the striping map and the column at x 111 µm. With the changed netlist the router did not give it that column.

On copies of the stopped database, ``scripts/clock_measure.tcl`` (func) read the detour's cost:

.. code-block:: text

   FAIL func slow: clk_link after clk_core at crossings (ps)        74.0  limit 20 to 60
   FAIL func slow: clk_core to clk_link skew at crossings (ps)      95.7  limit at most 80
   PASS func fast: clk_link after clk_core at crossings (ps)        46.4  limit 20 to 60

so the check stopped a layout that would have failed the clock figures.

Trials at global route
----------------------

Each trial is ``make grt`` at 8 threads (T1 from 19:31, T3 from 19:30, T4 from 20:13, T5 from 20:41) in a clone of the head with a change to ``flow/route.tcl``, on a copy of closure-mend's build folder, so that the tree is closure-mend's and only global route and its hold sessions run again, on 2026-12-24, beside CI. The clock figures are those of ``scripts/clock_measure.tcl`` (func) on copies of each ``5_1_grt.odb`` after its hold sessions, and the routes those of the guides. None of them enters the flow.

.. list-table::
   :header-rows: 1

   * - Global route, func
     - closure-mend
     - T1, trunks without the rule
     - T3, M7 kept whole
     - T4, M7 whole, clocks M5 to M7
     - T5, M7 whole, clocks M6 and M7
   * - ``link_clock`` route / pins apart (µm)
     - 170.4 / 129.8
     - 170.4 / 129.8
     - 130.5 / 129.8
     - 130.5 / 129.8
     - 130.5 / 129.8
   * - clock nets with the most route over their pins' box (µm)
     - ``link_clock`` 40.6
     - not read
     - ``clknet_5_27__leaf_core_clock`` 88.8, ``clknet_1_1_0_u_clocks/gate_clock`` 79.1, ``clknet_5_26__leaf_core_clock`` 54.1
     - ``clknet_3_7_0_u_clocks/gate_clock`` 46.2, then closure-mend's 35.8 and less
     - ``clknet_1_1_0_u_clocks/gate_clock`` 60.9, then 35.8 and less
   * - ``clk_core`` insertion, skew, SS (ps, 350, 80)
     - 334.3, 33.8
     - not read
     - 392.5, 89.1
     - 352.0, 49.6
     - 350.4, 53.9
   * - ``clk_link`` after ``clk_core``, SS / FF (ps, 20 to 60)
     - 74.0 / 46.4
     - not read
     - 21.6 / -2.6
     - 48.4 / 23.6
     - 39.1 / 14.6
   * - ``clk_cfg`` after ``clk_core``, SS / FF (ps, 20 to 60)
     - 57.0 / 36.0
     - not read
     - 18.6 / -0.9
     - 48.0 / 27.8
     - 34.9 / 15.3
   * - setup at SS after the hold sessions, func / scan (ps)
     - +7.2 / +10.4
     - not read
     - -0.9 / -0.8
     - +15.5 / +9.8
     - +7.4 / +12.4

- T1 takes the tree's rule off the four trunks, so that each needs one track instead of two. The router gave ``link_clock`` the same detour, to the micron, so the rule is not what sends it round. The route was read on its database before the hold sessions, and the trial was stopped in the first of them. Its first start stopped in the script at a clock net without a rule and was run again with such nets left out.
- T3 gives back the quarter of M7 that the stock adjustment holds back. M7 is a tenth used, and the trunk took the column at x 111.5 µm straight north (130.5 µm). But three nets of the core tree and of its clock gates went round instead, 54 to 89 µm over their pins' box, and the core tree came out 58 ps later at its latest sink at SS. The clock figures fail at both corners.
- T4: adds M7 to the clock nets' layers as well, so that they can use the vertical room that T3 gives back (the trial C1 of ``trunk-detour.rst`` allowed M7 without that room, and the router did not use it). Every trunk went straight, the largest detour of a clock net fell to 46.2 µm, on a branch of the clock gates' tree, and setup and hold at global route came out better than closure-mend's (hold at FF after the sessions +9.2 ps func and +9.9 ps scan). But the latest sink of the core tree, ``u_regs/g_data[0].stored[0]``, sits behind that branch (its clock gate ``u_regs/g_data[0].u_gate`` is a load of ``clknet_3_7_0_u_clocks/gate_clock``) and arrives at 352.0 ps at SS against 350, so the clock measure at global route, which ``make signoff`` runs, fails by 2 ps. Every other clock figure passed at both corners.
- T5 routes the clock nets on M6 and M7 only, with M7 whole, so that no clock net contends with the signals for M5, the layer of the hot columns. The trunks went straight, but a branch of the clock gates' tree went 60.9 µm round all the same, the latest core sink read 350.4 ps at SS (362.4 ps in mode scan), and the lower resistance of M7 made the divided trees early at FF: ``clk_link`` and ``clk_cfg`` arrive 14.6 and 15.3 ps after ``clk_core`` against at least 20, and the crossing skews in mode scan at SS read 80.1 and 80.8 ps against 80. It is further from the limits than T4.

What stays open
---------------

The head has no layout. Of the four trials T4 came nearest, with every clock figure at global route met but the insertion of ``clk_core``, 352.0 ps against 350, which a detour of a clock gates' branch limits. The hot column east of the striping map has too little vertical room for every clock net with the tree's rule, and the global router gives it to whichever nets its order favours, so that a change of the netlist moves a detour from one clock net to another. The trunk check catches the trunks only. T3 passed the trunk check with three other clock nets round, which only the clock measures at the end of ``make signoff`` would have caught, after the detailed route and the ECO. The ``grt`` stage therefore runs the clock measures in both modes at both corners after the trunk check and fails where a figure misses its limit. On T4's database that step exited with status 1 on ``clk_core`` insertion at SS, 352.0 ps in mode func and 364.1 ps in mode scan, with the trunk check passing. The cure still has to give the clock nets their room before the signals take it, rather than raise the room for all nets.
