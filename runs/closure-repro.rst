closure-repro: the released flow again, on a new machine
========================================================

The machine that built release 1.3 was replaced, and its build folders with it. This run is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record; echo "make exit $?"`` in a fresh clone of 3a3501b with an empty build folder, started at 22:16 UTC on 2026-12-23. The flow of 3a3501b is that of 3b0db0d (release 1.3, closure-refpin): the commits between them revert a9342b8 and 1c34ba6 and change only records, documents and two probe scripts that no target runs. Nothing in the clone was changed while it ran. Two probe sessions started by hand at 22:37 and 22:50 wrote their logs (``probe_ref_cts_ss.log``, ``eco_parse_test.log``) into the run's log folder before the probes were given a scratch folder of their own; they read copies of the run's databases and wrote no database, and no stage reads those logs. The sessions of ``runs/trunk-detour.rst`` and ``runs/eco-rules.rst`` ran beside it on other clones, the latter reading this run's routed database and parasitics.

Stages
------

Synthesis to 22:20, floorplan and placement to 22:27, the tree and its hold sessions to 22:36, global route and its hold sessions to 22:51, detailed route to 23:50 (0 violations), the ECO stage's three rounds to 02:09, fill, GDS and the views to 02:19, and ``signoff run signoff/fam.toml -j 8 --record`` from 02:19 to about 03:19, followed by the project's scripts. Every session printed closure-refpin's lines:

- Hold after the tree (ps): func FF -43.1 on 1,636 endpoints to +0.6; func SS -12.0 to +17.9 with setup -34.4 to +0.3; scan FF -27.0 to +3.8; scan SS -1.5 to +11.5.
- Hold at global route (ps): func FF -10.4 on 23 endpoints to +7.4; func SS setup -8.3 to +15.3, hold +23.9; scan FF -0.3 (1) to +10.0; scan SS setup +23.5, hold +13.8.
- ECO round 1: setup -11.5 ps on 12 endpoints read, 28 threshold swaps, +4.3 after the slow session's repair, hold -36.9 to +13.9, 6 cells changed; fast func -15.4 (8 below 6 ps) to +8.0 with 41 cells; fast scan -5.2 (16 below 6 ps) to +8.0 with 28 cells; route of 141 changed and 280 unchanged nets, 0 violations (00:08 to 00:42).
- Round 2: setup +4.0 read, 3 swaps, +9.5; fast func -11.6 (1) to +8.0 with 7 cells; fast scan +7.2, nothing to repair; the route of 14 changed and 8 unchanged nets stopped with ``DRT-1231`` at ``u_hold/g_store[2].stored[34]$_DFF_P_/SI``, as in closure-refpin, ``flow/eco_route.tcl`` listed ``net16273``, and the route in a new session (01:24 to 01:53) ended with 0 violations.
- Round 3: setup +9.4 and hold +7.7 ps in both modes at FF, nothing to repair, the routed layout stands.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_throughput_milli=1000 bench_latency_cycles=10 synth_cells=50856 die_area_um2=28414 core_area_um2=26967 cell_area_um2=8248.3 wire_length_um=5.239e+05 power_mw=43.897 period_ns=1 setup_slack_ns=0.009352 hold_slack_ns=0.007711 timed_endpoints=40341 exceptions=9 excepted_endpoints=20 max_delays_ns=0.4

Every figure equals closure-refpin's in ``runs/signoff.csv``. With ``--record`` the run wrote its figures to the clone's ``runs/signoff.csv``; the file in the repository is unchanged, since the figures are the same.

The project's scripts
---------------------

The project's scripts that ``make signoff`` runs after the sign-off had started when the machine was shut down, at about 03:20, and its build folder and the run's log went with it. Their results and the exit status of ``make`` were not read, so this run does not show that they pass; on the layout of release 1.3 they last passed in closure-refpin.

Outcome
-------

The released flow rebuilt the signed-off block on a new machine from the committed files, figure for figure, and gave SIGNOFF PASS. Release 1.3 stands; no new release is made from this run, whose layout is that of release 1.3 by every figure read. ``DRT-1231`` came back at the same pin in the same route, so it is not a matter of the machine or of chance between runs; its cause is still not known. The flow at the head of the repository now differs from 3a3501b in the ECO's net-by-net design-rule repair (``runs/eco-rules.rst``), which does nothing where no pin misses a rule after ``repair_design``, as in every session of this run, and in the trunk check at global route (``runs/trunk-detour.rst``), which passes on this run's global route; no whole run has been made at the head.
