route-repair: the whole flow with timing repair, from synthesis to sign-off
=========================================================================

The first run of every stage in one build folder, from synthesis through the scan-stitched placement, the clock tree, global and detailed routing, the ECO stage, fill, GDS and the hand-off views, with ``NUM_CORES=8``. Synthesis and placement ran at commit 217b41f (02:08 UTC), the tree at dc5339e (03:14), routing at 6e41a7a (03:44), and the ECO stage and the later ones at the commit that their section names. The RTL is that of the freeze (a1e4114).

Three changes came from route-first before this run. The clock balancing buffers and their nets now have different names (``clock_pad`` and ``clock_pad_net``), which ends the parasitic name clash of route-first. The tree builder makes leaf clusters of at most 12 registers within 30 µm, because with the default clusters a leaf net of route-first ran for 150 µm of M5 and M6 and was 35 ps slower once routed than its placement estimate. The divided trees are balanced to arrive 52 ps after the core tree in func instead of 40, so that the fast corner stays at 20 ps or more after routing, and the scan-clock pads leave them 15 ps ahead instead of 35.

Placement
---------

.. code-block:: text

   final |      14 |    2061 |      172 |      3 |   184 |    +0.2% |  -16.257 |    -1013.1 |      -16.3 |      1 | u_hold/head_nonzero$_DFF_P_/D

Synthesis to detailed placement took 20 minutes. From the clock-pair report after placement (``make reports``): worst setup -17.0 ps with two failing endpoints, both on ``u_hold/head_nonzero`` (``clk_link`` to ``clk_core`` and ``clk_core`` to ``clk_core``), hold -6.3 ps slow and -10.2 ps fast before the tree. There are 61,643 standard cells without taps, 25.1% SLVT, and 58.7% of the core is used.

Clock tree
----------

.. list-table:: Clock figures after the tree, placement parasitics, ps (``make clock_built``)
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - scan, slow
     - scan, fast
   * - Insertion, core / link / cfg
     - 322.3 / 366.8 / 380.8
     - 219.2 / 244.5 / 251.5
     - 332.6 / 305.4 / 319.5
     - 225.0 / 217.7 / 224.8
   * - Skew, core / link / cfg
     - 30.3 / 32.1 / 34.6
     - 32.1 / 32.2 / 31.1
     - 30.3 / 32.1 / 34.6
     - 32.1 / 32.2 / 31.1
   * - Link, cfg after core at crossings (means)
     - 45.4, 49.5
     - 25.1, 29.9
     - -26.4, -22.1
     - -7.4, -2.5
   * - Widest crossing pair, link / cfg
     - 70.3 / 63.2
     - 52.2 / 44.2
     - 54.9 / 39.4
     - 36.1 / 22.0

Every figure is inside its limit, with 61.0% utilization and 27.6% SLVT of 67,424 cells.

Setup repair after the tree was first run without a bound. It took the worst slack from -137.4 to -106.4 ps in 240 moves and 20 minutes and was still going, so the run was stopped and restarted with the repair capped at 200 moves and 5% of the failing endpoints (``flow/config_cts.mk``):

.. code-block:: text

   final |       1 |    1986 |       13 |      1 |    44 |    +0.0% | -116.263 |    -9871.3 |   -14618.7 |   1001 | u_hold/head_nonzero$_DFF_P_/D
   [INFO RSZ-0046] Found 2748 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2382 hold buffers.
   final |       0 |    2382 |            0 |    +2.0% | -102.260 | -37508.559 | g_egress[0].u_egress/link_header[18]$_DFFE_PP_/SI

The tree costs the paths from ``clk_link`` into the core about 100 ps. On the worst one, from ``g_egress[7].u_egress/return_destination[5]`` through the credit-return decode into ``u_hold/head_nonzero``, the launching link register's clock arrives at 361 ps and the capturing core register's at 256 ps. The difference is the 45 ps by which the link tree follows the core tree at the crossings, as the specification requires, and the 5% early and late derates on some 600 ps of clock path that the two registers do not share. With ideal clocks after placement the same path had -16.9 ps. Of the 969 endpoints that failed setup before repair, 690 were on ``clk_link`` to ``clk_core`` paths, 34 of them clock gate enables, 271 were scan enable pins fed from ``scan_en`` and 8 were inside ``clk_core``.

The hold repair stopped on a scan path from a core register into a link register (-102.3 ps). That figure is an artefact of timing both corners in one session, where the link clock takes the slow latency up to its divider at the fast corner too. With the fast corner alone the same path has -32.9 ps, and the worst hold is -32.9 ps with a total of -1,885 ps over the inputs of ``u_ingress`` and the cfg registers (``u_regs/address_pin``, -9.4 ps).

Global routing
--------------

.. code-block:: text

   Total          3583926       1077583           30.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 742113 um
   final |       0 |    1164 |       40 |     25 |    36 |    +0.1% | -146.978 |   -15433.8 |   -69110.7 |   2889 | u_hold/head_nonzero$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4019 hold buffers.
   final |       0 |    4019 |            0 |    +1.8% | -76.709 | -14451.022 | g_egress[0].u_egress/link_header[18]$_DFFE_PP_/SI

Global routing ended without overflow in four extra rounds. With its parasitics the worst setup was -179.7 ps and 5,626 endpoints failed, against -116.3 ps and 1,001 after the tree, so the routed wires cost about 60 ps more than the placement estimate. The capped repair took setup to -147.0 ps with 2,889 failing endpoints, and hold repair inserted 4,019 buffers and again stopped on the scan path of the tree stage. The repair took 38 of the stage's 44 minutes. ``route-repair-congestion.png`` in this folder maps the global-routing demand, from green through yellow to dark red. It is highest around the eastern way column, where the credit counters sit on both sides of it.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 646732 um.
   Total number of vias = 817855.
   [INFO DRT-0267] cpu time = 11:12:33, elapsed time = 01:30:20, memory = 20051.12 (MB), peak = 24605.42 (MB)

The violations fell from 29,156 after the first pass to 7,089, 5,635, 352, 19, 2, 2 and 0 in the eighth iteration. Detailed routing took 90 minutes, 14 more than route-first, while a synthesis and placement of another build folder ran beside it on four threads.

.. list-table:: Worst slack per clock pair on the routed database, before the ECO stage, ps (``flow/final_timing.tcl``, one corner per session)
   :header-rows: 1

   * - Launch
     - Capture
     - Setup, slow
     - Failing
     - Hold, slow
     - Hold, fast
   * - ``clk_core``
     - ``clk_core``
     - -136.0
     - 75
     - -10.5
     - -46.7
   * - ``clk_link``
     - ``clk_core``
     - -188.2
     - 789
     - 140.4
     - 55.6
   * - ``clk_core``
     - ``clk_link``
     - 105.3
     - 0
     - 32.3
     - -0.2
   * - ``clk_cfg``
     - ``clk_core``
     - 361.3
     - 0
     - 76.9
     - -0.2
   * - ``clk_core``
     - ``clk_cfg``
     - 217.0
     - 0
     - 123.2
     - 41.8
   * - inputs
     - ``clk_core``
     - -9.9
     - 7
     - -45.3
     - -21.0

Setup totals -28.4 ns at the slow corner, against -71.4 ns in route-first, and the fast corner meets setup. The pairs not shown met setup at both corners. At the fast corner, hold missed by 3.2 ps inside ``clk_link``, 0.9 ps inside ``clk_cfg``, and 5.2 and 1.3 ps from the inputs to ``clk_cfg`` and ``clk_link``. No path joins ``clk_cfg`` to ``clk_link``.

Hold at the inputs is worst at the slow corner. The input budgets count from the mean clock arrival, and the 5% derates act on about 300 ps of clock latency there, early on the reference and late on the capturing register. The ECO stage repairs hold with the fast corner alone, so it does not see these paths.

ECO stage
---------

The ECO stage (commit c6b6b6e) repairs hold on the routed database with the fast corner alone and routes the changed nets again. On route-first it had taken 304 hold endpoints to +5.0 ps with 458 changed cells before routing. Here it found 1,797 endpoints below its 5 ps margin:

.. code-block:: text

   eco: routed: fast setup 116.1 hold -46.7 ps
   eco: 1797 hold endpoints below 5 ps
   [INFO RSZ-0032] Inserted 442 hold buffers.
   eco: 1930 cells changed, 3846 nets routed again
   [INFO DRT-0199]   Number of violations = 4529.
   [INFO DRT-0199]   Number of violations = 685.
   [ERROR DRT-1231] Pin s5_remote_base\[11\]$_DFF_P_/SI does not have access point
   eco: no access to s5_remote_base\[11\]$_DFF_P_/SI, net31570 routed again

Besides the 442 new buffers, resizing and legalization changed 1,488 cells, so 3,846 nets lost their wires. Each detailed routing iteration over them took about 17 minutes, and after the second one the router stopped on a pin without an access point on a net that the repair had not touched. The script then routes that net again and calls the router once more, and the router started the whole layout over (20,224 violations at 80% of its first pass). That would have taken as long as the first detailed route, so the stage was stopped after 55 minutes and run again with ``ECO_SKIP=1``, which passes the routed layout on unchanged. The hold misses of the routed database therefore stand in the final layout.

A hold ECO of this size does not belong on the routed database. Hold must be met at global route, where the repair times both corners in one session and stops on the artefact of the divided clocks' latency. A repair there with each corner in a session of its own, before detailed routing, would leave the ECO the few endpoints that it is meant for.

Final layout
------------

``route-repair.png`` in this folder is the final layout drawn from the GDS, with M2 to M7 in turn. Fill and GDS took 8 minutes. With the ECO passed over, the final layout times as the routed one above, at both corners (``flow/final_timing.tcl`` on ``6_final.odb`` with the views' parasitics).

.. list-table:: Worst slack per clock pair on the final layout, ps (``flow/final_timing.tcl``, mode func, one corner per session)
   :header-rows: 1

   * - Launch
     - Capture
     - Setup, slow
     - Failing, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``clk_core``
     - ``clk_core``
     - -136.0
     - 75
     - 291.1
     - -10.5
     - -46.7
   * - ``clk_link``
     - ``clk_link``
     - 993.8
     - 0
     - 1412.9
     - 22.7
     - -3.2
   * - ``clk_cfg``
     - ``clk_cfg``
     - 3215.9
     - 0
     - 3520.5
     - 21.8
     - -0.9
   * - ``clk_core``
     - ``clk_link``
     - 105.3
     - 0
     - 386.4
     - 32.3
     - -0.2
   * - ``clk_link``
     - ``clk_core``
     - -188.2
     - 789
     - 220.0
     - 140.4
     - 55.6
   * - ``clk_core``
     - ``clk_cfg``
     - 217.0
     - 0
     - 528.4
     - 123.2
     - 41.8
   * - ``clk_cfg``
     - ``clk_core``
     - 361.3
     - 0
     - 602.5
     - 76.9
     - -0.2
   * - ``clk_link``
     - ``clk_cfg``
     - 1649.0
     - 0
     - 1744.9
     - 91.2
     - 41.7
   * - ``clk_cfg``
     - ``clk_link``
     - -
     - -
     - -
     - -
     - -
   * - inputs
     - ``clk_core``
     - -9.9
     - 7
     - 116.1
     - -45.3
     - -21.0
   * - ``clk_core``
     - outputs
     - 35.3
     - 0
     - 167.4
     - 103.0
     - 36.7
   * - inputs
     - ``clk_link``
     - 33.4
     - 0
     - 136.1
     - 9.5
     - -1.3
   * - ``clk_link``
     - outputs
     - 159.9
     - 0
     - 313.1
     - 89.8
     - 35.1
   * - inputs
     - ``clk_cfg``
     - 49.9
     - 0
     - 136.8
     - 3.2
     - -5.2
   * - ``clk_cfg``
     - outputs
     - 182.8
     - 0
     - 305.3
     - 102.1
     - 49.4

No path joins ``clk_cfg`` to ``clk_link``. Setup at the slow corner totals -28.4 ns over 871 endpoints, 789 of them on paths from ``clk_link`` into the core.

.. list-table:: Clock figures on the final layout, extracted parasitics, ps (``scripts/clock_measure.tcl``)
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
     - scan, slow
     - scan, fast
   * - Insertion, core / link / cfg
     - **369.7** / 364.9 / 350.8
     - 264.9 / 245.1 / 227.5
     - **379.6** / 305.4 / 291.5
     - 270.4 / 219.1 / 201.6
   * - Skew, core / link / cfg
     - **91.0** / 31.5 / 21.6
     - **86.4** / 31.9 / 18.5
     - **91.0** / 31.5 / 21.6
     - **86.4** / 31.9 / 18.5
   * - Link, cfg after core at crossings (means)
     - 42.7, **-0.2**
     - 21.7, **-16.8**
     - -26.7, -69.4
     - -9.8, -48.1
   * - Widest crossing pair, link / cfg
     - **84.2** / 60.7
     - 65.5 / 52.3
     - 77.6 / **106.3**
     - 52.2 / **83.6**

The figures in bold miss their limits, and utilization is 62.1% with 27.3% SLVT of 71,511 cells. All of them come from one branch. The latest core registers are the cfg data registers of the register port (``u_regs/g_data``), behind their clock gates, which are also the core side of most cfg crossings:

.. code-block:: text

     8   49.4   51.0   51.7 1173.4 ^ clkbuf_3_7_0_u_clocks/gate_clock/Y (BUFx12f_ASAP7_75t_SL)
     1    2.1   16.9   73.0 1246.4 ^ u_regs/g_data[3].u_gate/clock_pad28737/Y (BUFx12f_ASAP7_75t_SL)

The gate tree drives eight clock gates from one buffer over 49 fF, and the wire to the register port's gates at the north edge takes 73 ps once routed. In a rebuild of the same tree without its repair, the placement estimate gave the like wire to ``u_regs/g_data[0]`` 37 ps. The tree of the gates was built from a clock of its own, with few and scattered sinks, and the leaf clusters of 12 registers within 30 µm do not apply to it. The register tree's own leaves kept their skew (31.5 ps on ``clk_link``). The next tree needs the gates' nets buffered at a bounded length, or the gates placed beside their registers.

Sign-off
--------

The whole sign-off run (``make signoff`` with ``ECO_SKIP=1`` and ``SIGNOFF_ARGS=--record``, 8 jobs) ran on the final layout from 07:16 to 07:51 UTC, at commit 44198c9. It wrote its main figures to ``runs/signoff.csv`` for later runs to be compared with.

.. code-block:: text

   SIGNOFF FAIL fam (not signed off): 23 passed; failed: gatesim, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - pass
     - lock, design, bench, coverage, mutants, size, equiv, rtl, structure, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
   * - fail
     - gatesim, crossings, slack, clocks, electrical
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults, record (first record written)

.. code-block:: text

   fail setup/func/SS: -0.18817 ns (at least 0), g_egress[3].u_egress/return_destination[6]$_DFF_P_/QN to u_hold/head_nonzero$_DFF_P_/D; 930 of 22769 endpoints miss, by 29.21 ns in all
   fail hold/func/FF: -0.046744 ns (at least 0), u_hold/head_select[63]$_DFFE_PP_/QN to u_regs/g_data[3].stored[31]$_SDFF_PP0_/SI; 470 of 22764 endpoints miss, by 2.953 ns in all
   fail hold/scan/FF: -0.046743 ns (at least 0), u_hold/head_select[63]$_DFFE_PP_/QN to u_regs/g_data[3].stored[31]$_SDFF_PP0_/SI; 628 of 22764 endpoints miss, by 5.323 ns in all
   fail port_skew/func/SS/clk_core: 0.062665 ns (at most 0.05), u_regs/g_data[3].stored[13]$_SDFF_PP0_/CLK at 0.3426, mean 0.2799; 128 of 6467 port registers over
   fail slew/func/TT: 69.758 ps (at most 60), u_clocks/u_cfg_sync/first$_DFF_P_/CLK; 2 of 7287 pins over
   fail slew/func/SS: 38 pins over; worst scan_out_buffer_12/Y 0.3814 ns (at most 0.32), u_credit/_63461_/B 0.3414 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_credit/_60924_/Y 27.1 fF (at most 23.04)
   fail unlisted/func: 5 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to u_clocks.u_cfg_sync.first (clk_core), ...
   fail final/test=workload: fails from seed1: BENCH FAIL port 8 gave 000000000000afe2e2, which no outstanding request expects (test workload, core edge 1), ...

Hold also misses at SS and TT in both modes, by up to 37.4 ps on 5 to 145 endpoints, and setup is met at the fast corner in both modes. DRC ran on 61 of the die's 304 windows, as the command draws them, and found nothing. Static IR drop passed on both rails, with power 44.9 mW from the workload's activity. The crossings check found the three reset synchronizers without an entry in the configuration. They have one now, with the scheme ``reset`` and the reason, and ``signoff run --only crossings`` on the same layout then passed all seven of its items. The bench passed on the synthesised netlist from every start and on the final netlist from the all-ones start and two of the three random ones. From the first random start every run of the final netlist stopped at core edge 1 on a valid error response, while the reset synchronizers had not yet put the core in reset. Why only the final netlist and only that start show it has not been analysed.

Each remaining miss has a row in ``signoff/pending``. The run was made before the pending list existed, so its verdict is FAIL and not OPEN.

The project's own checks ran after the sign-off command in ``make signoff``. The four-state reset simulation passed. The scan shift simulation of the final netlist passed through all 16 chains of 455 to 456 flops (7,285 scan flops), none of which ends on a synchronizer's first stage. No data path leaves either divider flop in either mode at either corner, and both fault cases of that check failed as they must. The clock measures failed as given above.
