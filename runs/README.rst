Flow runs
=========

Each run of the flow is a row below, and a run that changed the flow or the way it is checked also has a record of its own in this folder. A run is made with ``NUM_CORES=8`` on the working tree of the named commit as it stood at the given time (UTC).

Timing is taken from the clock-pair report after detailed placement: mode func, slow corner, ideal clocks and placement parasitics. WNS and TNS cover every endpoint. Hold is the worst hold slack at the fast corner before the clock tree, which is where hold is repaired. Cells are standard cells without taps and end caps, and area is that of cells, taps and macros. Overflow and DRC count come with routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
   * - place-strips
     - 2026-12-20
     - 258dd04, 17:37
     - global placement
     - -307.0
     - -220,109
     - -2.2
     - –
     - –
     - 54,365
     - 14,799
   * - place-soft
     - 2026-12-20
     - 258dd04, 18:00
     - detailed placement
     - -135.5
     - -15,070
     - -6.4
     - –
     - –
     - 56,693
     - 15,238
   * - place-repair
     - 2026-12-20
     - 258dd04, 18:28
     - detailed placement
     - 0.9
     - 0
     - -5.5
     - –
     - –
     - 54,379
     - 15,057
   * - place-nonzero
     - 2026-12-20
     - 258dd04, 18:50
     - detailed placement
     - -59.5
     - -59.5
     - -6.7
     - –
     - –
     - 62,491
     - 15,808
   * - place-return
     - 2026-12-20
     - 258dd04, 19:04
     - detailed placement
     - -107.7
     - -145.4
     - -6.4
     - –
     - –
     - 61,032
     - 15,632
   * - place-ci
     - 2026-12-20
     - a1e4114, 19:29
     - detailed placement
     - -33.9
     - -33.9
     - -5.3
     - –
     - –
     - 61,555
     - 15,802
   * - cts-first
     - 2026-12-20
     - e922406
     - clock tree, 4 threads
     - –
     - –
     - –
     - –
     - –
     - 65,224
     - –
   * - route-stock
     - 2026-12-20
     - 1ab6c83, 21:03
     - global route, failed
     - –
     - –
     - –
     - 77
     - –
     - –
     - –
   * - route-first
     - 2026-12-20
     - 1ab6c83, 21:25
     - GDS and views
     - -253.0
     - -71,426
     - -25.8
     - 0
     - 0
     - 65,647
     - 16,288
   * - route-repair
     - 2026-12-21
     - 217b41f, 02:08
     - sign-off run
     - -188.2
     - -28,355
     - -46.7
     - 0
     - 0
     - 71,511
     - 16,751
   * - closure
     - 2026-12-21
     - d0df95f, 10:47
     - sign-off run
     - -62.0
     - -3,455
     - -3.6
     - 0
     - 0
     - 60,739
     - 15,764
   * - closure-clean
     - 2026-12-21
     - 84474f8 to 10058cd, 18:59
     - sign-off run
     - -4.0
     - -7.9
     - 0.7
     - 0
     - 0
     - 61,325
     - 15,791
   * - closure-swap
     - 2026-12-22
     - ce3fa48 to cd2e94f, 02:43
     - sign-off run
     - 6.1
     - 0
     - 0.5
     - 0
     - 0
     - 61,325
     - 15,792
   * - closure-final
     - 2026-12-22
     - 205e87f, 14:12
     - sign-off run
     - 6.1
     - 0
     - 0.5
     - 0
     - 0
     - 61,325
     - 15,792
   * - closure-margin
     - 2026-12-22
     - c6af570, 18:49; b06a218 from the ECO's second route
     - sign-off run
     - 6.3
     - 0
     - 5.0
     - 0
     - 0
     - 61,376
     - –
   * - closure-head
     - 2026-12-23
     - 0ab6d85, 00:52
     - sign-off run
     - 6.3
     - 0
     - 5.0
     - 0
     - 0
     - 61,376
     - –
   * - closure-refpin
     - 2026-12-23
     - 3b0db0d, 07:27
     - sign-off run
     - 9.4
     - 0
     - 7.7
     - 0
     - 0
     - 61,381
     - –
   * - closure-sync
     - 2026-12-23
     - a9342b8, 16:03
     - sign-off run (fail)
     - 6.5
     - 0
     - 5.2
     - 0
     - 0
     - –
     - –
   * - closure-repro
     - 2026-12-23
     - 3a3501b, 22:16
     - sign-off run
     - 9.4
     - 0
     - 7.7
     - 0
     - 0
     - –
     - –
   * - closure-guard
     - 2026-12-24
     - d5da406, 03:33
     - sign-off run
     - 9.4
     - 0
     - 7.7
     - 0
     - 0
     - 61,381
     - –
   * - closure-mend
     - 2026-12-24
     - b1dfdbf, 18:07
     - global route (trunk check failed)
     - 7.2
     - –
     - 8.9
     - 0
     - –
     - –
     - 14,810.8
   * - closure-order
     - 2026-12-25
     - ebbed93, 01:16; eae1273, 08:11
     - sign-off run (fail)
     - 10.2
     - 0
     - 4.8
     - 0
     - 0
     - –
     - –
   * - closure-chain
     - 2026-12-25
     - 062d6cb, 23:48; e18218a, 01:41
     - views; sign-off running
     - 10.2
     - 0
     - 4.8
     - 0
     - 0
     - –
     - –

The figures of place-strips are from global placement, because its detailed placement failed. The runs after placement up to route-first were made on clock tree databases whose timing repair was cut short. Their timing is therefore not a result of the flow, and it is given only for route-first and route-repair, from the routed report at each corner in a session of its own, with propagated clocks and extracted parasitics (hold at the fast corner). route-repair ran every stage in one build folder with the repairs after the tree and at global route, and its hold ECO was passed over. The cell count of cts-first leaves out taps and end caps, as the others do, and includes the clock tree and its hold buffers. From place-repair on, setup is repaired after detailed placement. place-nonzero, place-return and place-ci differ from place-repair only in the RTL, and the worst path of each ends at the registered nonzero flag of the hold queue head.

credit-fold, an experiment on a scratch copy with one RTL change, has a record but no row, because its RTL is not the frozen one. closure is the first run on the RTL changed after the freeze. Its final layout is its routed layout with fill, because the ECO stage's route failed, and its hold is the worst of both modes at the fast corner. The two clock-tree trials of closure ran on copies of its tree and global route and have no rows of their own. closure-clean ran every stage by one ``make signoff`` in a fresh clone; its ECO stage was changed twice before it ran, as its record says, and its figures are those of the final layout after the ECO's second round, with hold the worst of both modes at the fast corner. closure-rc is an analysis of the closure layout and has no row. closure-swap ran every stage once by one ``make signoff`` in a fresh clone, which was brought forward twice before its ECO stage ran, with no change to the inputs of the earlier stages; its hold is the worst of both modes at the fast corner. closure-final is one ``make signoff`` of 205e87f in a fresh clone, with no change during the run; its sign-off run gave SIGNOFF PASS, and every figure up to its ECO stage and of its sign-off equals closure-swap's (record ``closure-final``); its cell count and area are closure-swap's, not read again. closure-margin is one ``make signoff`` of c6af570 in a fresh clone on a new machine, whose ECO stage stopped in its second route; the clone was brought forward to b06a218, that route was made in a new session and the third round run by its command line, and ``make signoff`` carried on from the final stage (record ``closure-margin``). Its hold is the sign-off's worst of both modes at FF, on an input port; its cell count is that of the project's clock measures on the final layout, and its area was not read. closure-head is one ``make signoff`` of 0ab6d85 in a fresh clone, with no change during the run, in which the ECO's second route ran again in a new session under ``make``; every figure of its sign-off equals closure-margin's, and its layout is release 1.2 (record ``closure-head``). Its figures are taken as closure-margin's are. reference-pin is an analysis of closure-margin's databases and has no row. drt-access is an analysis of closure-head's databases and has no row. closure-refpin is one ``make signoff`` of 3b0db0d in a fresh clone, with no change during the run, on the flow that reads the parasitics before the constraints; its ECO's second route ran again in a new session under ``make``, and its layout is release 1.3 (record ``closure-refpin``). Its hold is the sign-off's worst of both modes at FF, between registers; its cell count is that of the project's clock measures on the final layout, and its area was not read. closure-sync is one ``make signoff`` of a9342b8 in a fresh clone, with no change during the run, which feeds the ``clk_cfg`` reset synchronizer from the root of its tree (record ``closure-sync``); a first try of 1c34ba6 stopped in the tree stage and has no row. Its sign-off gave SIGNOFF FAIL on one slew pin at SS, and the project's clock measure failed the crossing skew of ``clk_core`` and ``clk_link``; its hold is the sign-off's worst of both modes at FF, and its cell count was not read. The change was reverted after it. closure-repro is one ``make signoff`` of 3a3501b, whose flow is that of 3b0db0d, in a fresh clone on a new machine, with no change during the run; its sign-off gave SIGNOFF PASS with every figure equal to closure-refpin's, and the machine was shut down while the project's scripts ran after it, so their results were not read (record ``closure-repro``). Its hold is the sign-off's; its cell count and area were not read. trunk-detour and eco-rules are analyses and trials on copies of the databases of closure-sync and closure-repro and have no rows. closure-guard is one ``make signoff`` of d5da406 in a fresh clone, with no change during the run, on the flow of 3b0db0d with the ECO's net-by-net design-rule repair and the trunk check at global route; its ECO's second route ran again in a new session under ``make``, every figure of its sign-off and of the project's scripts equals closure-refpin's, and its layout is release 1.4 (record ``closure-guard``). Its hold is the sign-off's worst of both modes at FF; its cell count is that of the project's clock measures on the final layout, and its area was not read. closure-mend is one ``make signoff`` of b1dfdbf in a fresh clone, with no change during the run, on the RTL with the credit read and register port mends and the constraints with the macro check derates; it stopped at global route, where the trunk check failed on ``link_clock`` (record ``closure-mend``). Its WNS and hold are those of the hold sessions at global route (func, SS and FF, global-route parasitics), and its area is that of cells, taps and macros at the floorplan. A first try of a3cf730 was stopped by hand at global route and has no row, and the trials of the global route on copies of its build folder have no rows either. closure-order is one ``make signoff`` of ebbed93, which routes the clock nets first at global route, in a fresh clone with closure-mend's build folder, whose stages up to the tree have inputs of the same content and were taken as built; nothing was changed in the clone during the run (record ``closure-order``). It was stopped in the ECO stage's second round by the end of the machine's session and went on as ``make signoff`` of eae1273 in a new clone at the same path with the same build folder, which kept the first round. Its sign-off gave SIGNOFF FAIL on the slew of two scan inputs of the credit unit; its WNS, TNS and hold are those of ``flow/final_timing.tcl`` on its final layout (worst of both modes; hold at FF), run by its command line beside the sign-off, which equal the sign-off's, and its DRC count is that of the sign-off. Its probes of the global router have no rows. closure-chain is one ``make route`` of 062d6cb in a fresh clone with an empty build folder on a new machine, whose every printed figure up to the route equals closure-order's, followed by ``make signoff`` of e18218a, which changes the ECO stage alone, in a new clone at the same path with the same build folder (record ``closure-chain``); its row gives the stage that it had reached when this table was last changed; its WNS, TNS and hold are those of ``flow/final_timing.tcl`` on its final layout (worst of both modes; hold at FF), run by its command line beside the sign-off, and its DRC count is the violations of its last ECO route; its probes and planted case on copies of its databases have no rows.

``place.png`` shows the placement of place-ci with the cells coloured by unit: credit counters red, egress queues green, hold queue orange, translation blue, register port brown, ingress purple, striping pink, link state cyan, top level grey and clock cells black. The macros are grey with their names, and the pins are blue on the die edge. ``route-repair.png`` is the final layout of route-repair and ``route-repair-congestion.png`` its global-routing demand. ``closure-mend-congestion.png`` is the global-routing demand of closure-mend, ``closure-order-congestion.png`` that of closure-order and ``closure-order.png`` its final layout, and ``closure-order-pairs/`` its per-clock-pair timing. ``closure-chain.png`` is the final layout of closure-chain and ``closure-chain-pairs/`` its per-clock-pair timing. ``closure.png``, ``closure-clean.png``, ``closure-swap.png``, ``closure-margin.png``, ``closure-head.png`` and ``closure-refpin.png`` are the final layouts of those runs (those of closure-margin and closure-head are the same picture), and ``closure-pairs/``, ``closure-clean-pairs/``, ``closure-swap-pairs/``, ``closure-margin-pairs/``, ``closure-head-pairs/`` and ``closure-refpin-pairs/`` hold their per-clock-pair timing as ``flow/final_timing.tcl`` writes it.
