closure-guard: one make signoff of the head, with the ECO's net-by-net repair and the trunk check
==================================================================================================

Two flow changes came after release 1.3 and had not been carried by a whole run: the ECO's repair of the slew and capacitance misses that ``repair_design`` leaves when it stops at ``RSZ-0074``, one net at a time (263a65e, ``eco-rules.rst``), and the check of the clock trunks' global route at the end of the ``grt`` stage, with its fault case in ``make signoff`` (271c4aa, ``trunk-detour.rst``). This run is one ``make signoff`` of the head that carries both, from end to end.

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record; echo "make exit $?"`` in a fresh clone of d5da406 with an empty build folder, started at 03:33 UTC on 2026-12-24, on a new machine. Nothing in the clone was changed while it ran. The flow, constraints and RTL of d5da406 are those of 271c4aa; the later commits up to this record's change records, documents and one probe script that no target runs (``scripts/drt_worker_probe.tcl``). ``.ci/run`` ran beside it from 03:34 to 04:18 in another clone of d5da406, with an empty ``HOME``, and printed ``CI PASS``.

Stages
------

Synthesis to 03:35, floorplan and placement to 03:42, the tree and its hold sessions to 03:49, global route and its hold sessions to 04:03, detailed route to 05:06 (59.5 minutes, 22.4 GB peak at 8 threads; 5,671, 4,923, 186, 11, 2, 2 and 0 violations, 523,861 µm of wire), the ECO stage's three rounds to 07:34, fill, GDS and the views to 07:43, and ``signoff run signoff/fam.toml -j 8 --record`` from 07:43, followed by the project's scripts.

The hold sessions after the tree and at global route printed the lines of closure-refpin and closure-repro, figure for figure: after the tree func FF -43.1 ps on 1,636 endpoints to +0.6, func SS -12.0 to +17.9 with setup -34.4 to +0.3, scan FF -27.0 to +3.8, scan SS -1.5 to +11.5; at global route func FF -10.4 on 23 endpoints to +7.4, func SS setup -8.3 to +15.3 with hold +23.9, scan FF -0.3 (1) to +10.0, scan SS setup +23.5 and hold +13.8.

The trunk check at the end of the ``grt`` stage passed on all four trunks:

.. code-block:: text

   PASS clock trunks: cfg_clock            route  123.1 um for  123.2 um between its pins, at most  157.9
   PASS clock trunks: link_clock           route  127.7 um for  128.0 um between its pins, at most  163.6
   PASS clock trunks: u_clocks/gate_clock  route   97.5 um for   97.9 um between its pins, at most  127.5
   PASS clock trunks: core_clock           route   91.8 um for   92.2 um between its pins, at most  120.7
   clock trunks: 4 trunks judged, 0 failed

ECO
---

Every session of the three rounds printed closure-refpin's figures (ps; endpoints in brackets):

- Round 1, 05:06 to 05:59: setup -11.5 (12) read, 28 threshold swaps listed, +6.4 after them; the ``clk_cfg`` synchronizer's clock buffer and port buffers at ``scan_in[11]``, ``scan_in[12]`` and ``scan_mode``; hold -36.9 (2 below 0) to +13.9 with setup +4.3, 6 cells changed; fast func -15.4 (8 below 6) to +8.0 with 41 cells; fast scan -5.2 (16 below 6) to +8.0 with 28 cells; the route of 141 changed and 280 unchanged nets from 05:25 to 05:59, 2,129, 329, 311, 7 and 0 violations.
- Round 2, 05:59 to 07:16: setup +4.0 read, 3 swaps, +9.5; fast func -11.6 (1) to +8.0 with 7 cells; fast scan +7.2, nothing to repair. The route of 14 changed and 8 unchanged nets stopped at 06:46 in its third iteration with ``DRT-1231`` at ``u_hold/g_store[2].stored[34]$_DFF_P_/SI``, the pin of closure-refpin and closure-repro; ``flow/eco_route.tcl`` listed ``net16273``, and the route in a new session, 06:46 to 07:16, ended with 0 violations (258, 201, 201 and 0).
- Round 3, 07:16 to 07:34: setup +9.4 read, hold +7.7 in both modes at FF, nothing to repair; the routed layout stands.

In each of the six repair sessions ``repair_design`` stopped at ``RSZ-0074`` as before, and the net-by-net repair that follows it found ``0 slew and 0 capacitance misses`` to repair, so it changed nothing; the layout is that of release 1.3 by every figure read.

Sign-off
--------

``signoff run signoff/fam.toml -j 8 --record`` ran from 07:43 to about 08:33 (2,974 s) and gave

.. code-block:: text

   SIGNOFF PASS fam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_throughput_milli=1000 bench_latency_cycles=10 synth_cells=50856 die_area_um2=28414 core_area_um2=26967 cell_area_um2=8248.3 wire_length_um=5.239e+05 power_mw=43.897 period_ns=1 setup_slack_ns=0.009352 hold_slack_ns=0.007711 timed_endpoints=40341 exceptions=9 excepted_endpoints=20 max_delays_ns=0.4

The ``runs/signoff.csv`` that ``--record`` wrote in the clone is byte for byte the committed one, whose figures are closure-refpin's.

The project's scripts
---------------------

The scripts that ``make signoff`` runs after the sign-off all passed, and ``make`` exited with status 0 at 08:54, 321 minutes after it started: the four-state reset simulation (``RESET_X PASS``), the scan shift of the final netlist (16 chains, 7,449 flops), the fault case of the trunk check (``PASS clock_trunks fails on tests/cases/clock_trunks_detour.tcl``), the clock measures after the tree, at global route and on the final layout in both modes at both corners, the divider paths with their two fault cases, and the model check at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) with its fault case. On the final layout the clock measures read closure-refpin's figures: ``clk_cfg`` skew 79.8 ps at SS against 80 and insertion 400.8 ps against 420; ``clk_core`` insertion 307.8 ps (func) and 317.7 ps (scan) at SS; the divided clocks after ``clk_core`` at the crossings 40.1 and 37.6 ps at SS and 21.1 and 22.2 ps at FF; 61,381 cells, 58.6% utilization, 30.2% SLVT.

The four per-pair reports of ``flow/final_timing.tcl`` and the picture of the final layout that ``flow/final_picture.py`` draws are byte for byte those of closure-refpin (``closure-refpin-pairs/``, ``closure-refpin.png``), so they are not committed again.

DRT-1231 on a copy
------------------

The new probe ``scripts/drt_worker_probe.tcl`` ran twice on a copy of the second round's route input (``5_3_eco_2_repaired.odb``, md5 3691c2b6..., taken at 06:17 before the route began) in a scratch folder, at 8 threads, after this run's own route of that round had ended:

- 07:18 to 07:48: the route stopped with ``DRT-1231`` at the same pin, in the same iteration (the third, after 258 and 201 violations), so the error does not depend on the session or the machine's load. The pin ``SI`` of ``SDFHx1_ASAP7_75t_L`` (flop at (80.352, 11.610) µm, mirrored about x, in the channel north of the clock roots, 2.8 µm east of the western way macros) has one M2 shape, three M1 shapes and one preferred access point, on M1; its net ``net16273`` came into the route with its wires. The router's option to write the worker running when it stops (``-dump_last_worker``) wrote nothing: its Tcl procedure passes the folder on only together with ``-dump_dr``.
- 07:50 to 07:58: with ``-dump_dr`` as well, limited to iteration 2 and a box of 2 by 1.5 µm round the pin, the router wrote one worker of the first iteration, in a folder named after the box's lower-left corner (``workerx80000_y11000``), and stopped with ``DRT-0152`` when the next worker meeting the box needed a folder of the same name. The worker of the failing iteration was therefore not written, and no worker was replayed.

The cause of ``DRT-1231`` is still not known. What the copy adds is that it reproduces exactly at 8 threads in 30 minutes, which makes the next probe cheap: a box that meets one worker of the third iteration only.

The release run
---------------

``signoff run signoff/fam.toml --release -j 6 --out build/signoff/release`` in the same clone, started at 08:44 after ``make signoff``'s own sign-off had ended and run beside the project's scripts, ended at 09:47 with

.. code-block:: text

   SIGNOFF PASS fam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

and its report is marked as a release; its record check compared the figures with the ``runs/signoff.csv`` that the run's own sign-off had written. The release is tagged ``v1.4`` at d5da406, the commit that the run built.

Outcome
-------

The head's flow rebuilt the signed-off block from the committed files with the two new steps in place, figure for figure, and ``make signoff`` passed with the project's scripts. The net-by-net repair found nothing to repair in any session, so it is still exercised only by its planted case (``eco-rules.rst``), and the trunk check passed on a global route whose trunks are direct.
