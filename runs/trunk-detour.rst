trunk-detour: why clk_link moved at global route in closure-sync
================================================================

In closure-sync the tree of ``clk_link`` was balanced to 45.7 ps after the core tree at the crossing registers, as in closure-refpin, but read 68.2 ps at SS at global route (closure-refpin 44.7 ps) and 53.6 ps on the final layout (40.1 ps), and the crossing skew of ``clk_core`` and ``clk_link`` failed the project's clock measure (81.0 ps against 80). This record finds the cause at global route and tries three changes there. None of them enters the flow; what does is a check of the trunks at global route.

Runs
----

Each is ``make grt`` at 7 threads, on the scratch clone of a9342b8 (closure-sync's flow) and its build folder, from 2026-12-23 to 2026-12-24 (UTC), beside the run closure-repro at 8 threads, whose global route (the flow of 3b0db0d, release 1.3) serves as the reference. The clock figures come from ``scripts/clock_measure.tcl`` (mode func) on copies of each ``5_1_grt.odb`` after its hold sessions, the tree cells' arrivals from the new probe ``scripts/clock_tree_probe.tcl`` (func, SS, global-route parasitics), and the routes from the guides in the database.

- sync: a9342b8 from synthesis, 22:17 to 22:52. Its tree and hold sessions printed closure-sync's lines at 8 threads (``u_clocks/u_cfg_sync at 314.7 ps after 7 pads``; hold at FF, func, -19.6 ps on 608 endpoints before repair), and its clock measures at global route gave closure-sync's figures.
- C1: sync with the clock nets on M5 to M7 instead of M5 and M6 (``flow/route.tcl``), global route only, 22:56 to 23:12.
- C2: sync with the roots of the divided trees moved along the south edge halfway to the centre of their registers (``flow/cts.tcl``), from the tree, 23:16 to 23:43.
- C3: sync with no capacity taken off M5 in the channel above the clock root (``set_global_routing_region_adjustment {72 0 94 100} -layer M5 -adjustment 0``), from the tree, 23:45 to 00:28.

The cause
---------

The probe put the whole move on one net. At SS, every cell of the ``clk_link`` tree from ``clkbuf_0_link_clock`` down arrived 22.8 to 23.5 ps later in sync than in the reference, and the root ``u_clocks/u_link_root`` within 1.1 ps; the input of ``clkbuf_0_link_clock`` went from 221.0 to 240.9 ps. Between them runs the trunk ``link_clock``, one wire with the tree's non-default rule from the root beside the ``clk_core`` pin at (76.5, 3.0) µm to the top of the tree at (115.4, 92.9) µm, 128.0 µm apart. Its global route:

.. code-block:: text

   reference  M5  77.5 um north to y 66, then east between the link state and striping macros,
                  north by the striping macro at x 111 and east to the buffer       127.7 um of route
   sync       M6  east along the south edge to x 141, M5 north to y 93,
                  M6 back west to x 115                                              184.7 um of route

In sync the column of M5 at x 77.5 µm, which the trunk took in the reference, held ``core_clock`` and, from y 28.5 to 66.1 µm, a signal net of the credit block (``u_credit/_02347_``). The channel between the western way macros (east edge at x 77.6 µm) and the link state and striping macros (west edge at x 93.6 µm) carries the trunks of ``clk_core``, of its clock gates and, in the reference, of ``clk_link`` north from the clock root region (that of ``clk_cfg`` runs west along the edge to x 49 µm), with the signals of the south edge's ports, and each trunk takes two tracks under the tree's rule (``CTS_NDR_1``: M5 at 0.024 µm wide with 0.048 µm spacing, twice the default). Both global routes needed four rounds of rip-up to clear their first overflow, and in sync the trunk of ``clk_link`` came out of them without its column. A wire's delay grows with the square of its length, so 57 µm more turned into 20 ps at the top of the tree. Up to global route the two flows differ only in a9342b8's change by the roots (the synchronizer's branch of nine buffers and the pads of ``clk_cfg``), which asks for no detour of ``clk_link``; the router's choice among contested columns turned on it, and in the released flow the trunk's column is just as contested.

The three changes
-----------------

.. list-table::
   :header-rows: 1

   * - At global route, func
     - Reference (3b0db0d)
     - sync (a9342b8)
     - C1, clocks on M5 to M7
     - C2, roots moved
     - C3, M5 whole above the root
   * - ``link_clock`` route / pins apart (µm)
     - 127.7 / 128.0
     - 184.7 / 128.0
     - 179.0 / 128.0
     - 149.3 / 96.8
     - 127.7 / 128.0
   * - ``clk_link`` after ``clk_core``, SS / FF (ps, 20 to 60)
     - 44.7 / 25.5
     - 68.2 / 46.4
     - 63.4 / 42.5
     - 72.3 / 42.4
     - 45.0 / 25.6
   * - crossing skew ``clk_core`` to ``clk_link``, SS (ps, at most 80)
     - 68.3
     - 91.6
     - 87.3
     - 99.3
     - 67.8
   * - ``clk_cfg`` after ``clk_core``, SS (ps)
     - 46.7
     - 54.8
     - 56.2
     - 61.4
     - 55.1
   * - ``clk_cfg`` skew, SS (ps, at most 80)
     - 46.9
     - 9.7
     - not read
     - 9.4
     - 9.7

- C1: the router left the trunk on M5 and M6 and took the same detour (179.0 µm); it used no M7 for it.
- C2: the root of ``clk_link`` moved from x 76.5 to 108.5 µm and that of ``clk_cfg`` to 62.8 µm. The mux now drives 32.7 µm of wire to the root, which put the tree 5.3 ps later at the tree stage (51.0 ps after the core tree), and the trunk from the new root still went east to x 141 and back (149.3 µm for 96.8). Worse than sync on every figure.
- C3: the trunk kept its column and every clock figure came back to the reference's, but the global route's own setup repair ended at -70.9 ps at SS (sync -20.8 ps), and the slow func hold session stopped in the incremental router with ``GRT-0228`` (horizontal edge usage 65535 against a limit of 3300). A region adjustment that the incremental router cannot carry is no fix.

None of the three is taken into the flow, and the change of a9342b8 stays reverted.

The check
---------

``scripts/clock_trunks.tcl`` judges every clock net with one load more than 20 µm from its driver on the length of its global route, read from the guides, against the distance between its pins: at most 1.2 times that distance plus 10 µm. The ``grt`` stage of the ``Makefile`` now runs it after the hold sessions and fails where a trunk fails, so that a run like closure-sync stops at global route instead of after its detailed route, ECO and sign-off. On the copies above:

.. code-block:: text

   reference  PASS cfg_clock 123.1 um for 123.2, link_clock 127.7 for 128.0, u_clocks/gate_clock 97.5 for 97.9, core_clock 91.8 for 92.2
   sync       FAIL link_clock 184.7 um for 128.0 (at most 163.6); the other three pass
   C1         FAIL link_clock 179.0 um for 128.0
   C2         FAIL link_clock 149.3 um for 96.8 (at most 126.1)
   C3         PASS, four trunks

The ``grt`` stage with the check, run by ``make grt`` at 7 threads on the scratch clone of a9342b8 from 00:30 to 00:47 on 2026-12-24 (the tree unchanged, global route and its hold sessions again), gave sync's route once more (184.7 µm) and stopped: ``make`` exited with status 2 after the trunk check, and the stage left no mark of completion.

``tests/cases/clock_trunks_detour.tcl`` adds 60 µm of M6 to the route of ``link_clock``; on the reference's copy the script then fails on that trunk (187.1 µm against 163.6), and ``make clock_trunks_faults``, which ``make signoff`` runs, requires that; on the same clone it printed ``PASS clock_trunks fails on tests/cases/clock_trunks_detour.tcl``. The limit is the project's own, not the specification's: a 20% detour on a trunk of 100 µm or more moves a tree by more than 10 ps at SS, a quarter of the window of 20 to 60 ps.

What stays open
---------------

- The trunks of the released flow are direct, but nothing but the router's order keeps them so; any change near the clock root can send one round. The check stops such a run at global route; it does not prevent the detour.
- The skew of ``clk_cfg`` stays at 79.8 ps against 80 in the released flow (closure-refpin); the branch of a9342b8 that took it to 19.5 ps waits for a trunk that keeps its route.
- Not tried: a repeater on each trunk, which would halve the delay that a detour adds; trunks without the non-default rule, which would take one track each but give up the tree's spacing.
