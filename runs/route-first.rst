route-first: first routed layout, DRC clean and 253 ps short
=============================================================

The first run through detailed routing, fill, GDS and the hand-off views, on the working tree of 1ab6c83 at 21:25 UTC, with ``NUM_CORES=8`` in a build folder of its own. It continues route-stock on the same tree database, with M6 kept whole in global routing (``flow/route.tcl``). That database is the placement of place-ci under a clock tree built with the clock tree hooks as they stood at 20:45 UTC, whose timing repair was cut short. The placement of place-ci predates the scan stitching, so this layout has no scan chains and its ``scan_in`` ports are left open. Global routing again ran without its own timing repair (``SKIP_INCREMENTAL_REPAIR=1``).

Detailed routing was started although the tree stage had left setup 132 ps short, because the run was to show whether the layout routes, how long that takes and what the wires do to timing. ``make eco final views`` then ran on the routed database.

Routing
-------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 720616 um
   [INFO GRT-0303] Global routing runtime = 00:01:12
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:49:19, elapsed time = 01:11:46, memory = 20178.49 (MB), peak = 23622.95 (MB)

Global routing ended without overflow after 5 extra rounds. Detailed routing reached zero violations in its eighth iteration. The first three iterations took 55 of its 72 minutes, and most of their violations were end-of-line keep-outs and shorts on M2, where the cell pins are reached. The step peaked at 24 GB, so two such runs can't share the machine.

.. list-table:: Detailed routing violations by iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - 7
   * - Violations
     - 26,916
     - 5,983
     - 4,983
     - 215
     - 12
     - 1
     - 0

The signal wiring is 608.0 mm with 757,431 vias: M2 84.2, M3 205.7, M4 87.0, M5 114.0, M6 76.7 and M7 40.4 mm, and nothing on M1, M8 or M9. ``route.png`` shows the routed layout with M2 to M7 drawn in turn. The dense horizontal M6 wiring over the eastern way column is the traffic that overflowed in route-stock.

Timing
------

Timing is from the routed report (``flow/final_timing.tcl``), one corner in each session, with propagated clocks and the extracted parasitics of the routed layout. The ECO stage found more misses than it repairs and passed the layout on unchanged, so the final layout times the same.

.. list-table:: Worst slack per clock pair, ps
   :header-rows: 1

   * - Launch
     - Capture
     - Setup, slow
     - Failing
     - Hold, slow
     - Hold, fast
   * - ``clk_core``
     - ``clk_core``
     - -178.1
     - 165
     - 31.8
     - -0.4
   * - ``clk_core``
     - ``clk_link``
     - 124.5
     - 0
     - 26.9
     - 0.5
   * - ``clk_link``
     - ``clk_core``
     - -253.0
     - 862
     - 135.6
     - 51.2
   * - ``clk_core``
     - ``clk_cfg``
     - 276.3
     - 0
     - 36.9
     - 1.8
   * - ``clk_cfg``
     - ``clk_core``
     - 361.6
     - 0
     - 105.1
     - 47.6
   * - ``clk_link``
     - ``clk_link``
     - 1227.9
     - 0
     - 38.3
     - 13.4
   * - ``clk_cfg``
     - ``clk_cfg``
     - 3276.1
     - 0
     - 38.1
     - 12.9
   * - inputs
     - ``clk_core``
     - -96.7
     - 880
     - 2.6
     - -25.8
   * - inputs
     - ``clk_link``
     - -76.5
     - 126
     - 21.7
     - -17.1
   * - inputs
     - ``clk_cfg``
     - -17.3
     - 1
     - 23.0
     - -4.1

No path joins ``clk_link`` and ``clk_cfg``, and the outputs met setup and hold at both corners. Setup totals -71.4 ns at the slow corner.

The worst path is the credit return from ``g_egress[2]`` into ``u_hold/head_nonzero``, as in place-ci. On the same database with placement parasitics it has -120.9 ps, so the routed wires cost it 132 ps. Most of that is in weak gates that drive long nets, for example an ``AO22x1`` into 17.6 fF with a slew of 206 ps and a delay of 153 ps. Global routing repairs such drivers on its own parasitics when its repair is on, and this run left it out. The failing inputs are ``scan_en``, whose tree now holds hold buffers with slews up to 109 ps against its 500 ps budget in mode func.

With both corners loaded, as in the ECO stage, the fast corner showed -66.2 ps of hold. With the fast corner alone the register pairs are within 0.4 ps of zero and only the inputs miss. The difference is the slow latency that a divided clock takes up to its divider when two corners are loaded. The ECO stage counted 2,159 setup and 838 hold endpoints below their margins, more than its limit of 200 (``ECO_MAX_ENDPOINTS``).

Checks on the final layout
--------------------------

The sign-off groups that read the layout were run on this build folder's final database and GDS, with a copy of the configuration whose ``[files]`` pointed there (``--only placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical``). They took 19 minutes on 4 jobs.

.. code-block:: text

   PASS  routing      5 of 5 items passed, 885 s
   PASS  drc          3 of 3 items passed, 1131 s
   FAIL  parasitics   0 of 3 items passed, 349 s
           fail SS: 63 of 66078 loaded nets have no or partial parasitics (unrouted or open?): clock_pad28530, ...
   FAIL  clocks       14 of 16 items passed, 860 s
           fail slew/func/TT: 87.439 ps (at most 60), u_clocks/u_cfg_sync/first$_DFF_P_/CLK; 2 of 7287 pins over
   FAIL  electrical   11 of 13 items passed, 346 s
           fail slew/func/SS: 10 pins over; worst u_credit/place27349/A 0.4311 ns (at most 0.32), ...

Placement, macros, grid, routing, DRC and LVS passed, and antenna does not apply on ASAP7. Setup at SS is -252.95 ps, as in the routed report, and hold misses by 13.8 ps at FF on ``noc_req_hdr[70]``.

The parasitics fail because the clock tree hooks name each padding buffer and its output net alike (``clock_pad28530`` is both). The reader takes a node of such a net for a pin of the buffer, does not find it, and drops it, which leaves 63 clock nets with partial parasitics and gives about a thousand ``STA-1652`` warnings in every session that reads the SPEF. The clock measurements on the final layout, with the same parasitics, fail on ``clk_core`` insertion (353.3 ps slow in func, 363.3 ps in scan, limit 350), on the divided clocks after ``clk_core`` at the fast corner in func (8.8 and 12.3 ps, limit 20 to 60) and on the crossing skew in scan (115.5 ps slow, limit 80). The skew of ``clk_core`` grew from 27 ps at the tree to 69 ps.

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 65,647 without taps and fill, 16,443 of them repair buffers and 918 clock buffers
   * - Taps and end caps
     - 5,613
   * - Fillers
     - 334,043
   * - Cells, taps and macros
     - 16,288 µm², 60.4% of the core

.. list-table:: Run time on 8 threads
   :header-rows: 1

   * - Step
     - Minutes
   * - Clock tree with the shortened repair
     - 15.3
   * - Global routing, with pin access
     - 4.9
   * - Detailed routing
     - 76.6
   * - Extraction and ECO stage
     - 3
   * - Fill, final report and GDS
     - 6
   * - Hand-off views
     - 5

The bench on the final netlist, power, IR drop, the logic checks and the whole sign-off run were not run on this layout. The ECO stage did not repair, so its repair path has not run yet.
