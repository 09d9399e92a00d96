closure-refpin: one make signoff of the flow that reads the parasitics first, release 1.3
========================================================================================

closure-head left two input ports, ``scan_in[6]`` and ``noc_req_hdr[4]``, at +5.0 to +5.9 ps of hold at FF in its sign-off, below the ECO's 6 ps target, because the ECO chose the reference register of the port budgets before it read the parasitics (``reference-pin.rst``). 7f34e27 changed the order in ``flow/eco.tcl``, ``flow/final_timing.tcl`` and, at global route, ``flow/hold.tcl``. This run is one ``make signoff`` of a head that carries that change, from end to end; its layout is release 1.3.

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record; echo "make exit $?"`` in a fresh clone of 3b0db0d with an empty build folder, started at 07:27 UTC on 2026-12-23, on the machine of closure-head. Nothing in the clone was changed while it ran, and it ended at 11:59 with ``make exit 0``, 272 minutes after it started. The flow, constraints and RTL of 3b0db0d are those of the later commits up to this record's, which changed records, documents and two probe scripts that no target runs. ``.ci/run`` ran beside it from 07:52 to 08:31, in another clone, and passed.

Synthesis, floorplan, placement, the tree with its hold sessions and global route ran from 07:27 to 07:49, and the hold sessions at global route to 07:53. The hold sessions after the tree printed closure-head's lines, line for line; the floorplan database has closure-head's md5 sum (0f619483...). The hold sessions at global route, which now estimate the parasitics before they read the constraints, printed (ps):

.. list-table::
   :header-rows: 1

   * - Session at global route
     - closure-head, before and after repair
     - closure-refpin, before and after repair
   * - func, FF
     - setup 138.1, hold -10.4 (23 below 0); setup 123.9, hold 7.4
     - setup 139.9, hold -10.4 (23 below 0); setup 125.7, hold 7.4
   * - func, SS
     - setup -11.7, hold 23.9; setup 15.3, hold 23.9
     - setup -8.3, hold 23.9; setup 15.3, hold 23.9
   * - scan, FF
     - setup 156.3, hold -0.3 (1); setup 156.3, hold 9.8
     - setup 162.1, hold -0.3 (1); setup 162.1, hold 10.0
   * - scan, SS
     - setup 25.7, hold 13.8; nothing to repair
     - setup 23.5, hold 13.8; nothing to repair

Detailed routing ran from 07:53 to 08:45 (51.4 minutes, 22.6 GB peak at 8 threads) and ended with 0 violations.

ECO
---

The ECO stage ran its three rounds under ``make`` from 08:45 to 10:47 (122 minutes). Each session printed (ps; endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Round
     - Swap and slow sessions (SS, func)
     - Fast session, func
     - Fast session, scan
     - Route
   * - 1, 08:45 to 09:27
     - setup -11.5 (12) read; 28 swaps listed, +6.4 after them; edits (the ``clk_cfg`` synchronizer's clock buffer, port buffers at ``scan_in[11]``, ``scan_in[12]`` and ``scan_mode``); hold -36.9 (2 below 0) to +13.9; setup +4.3; 6 cells changed
     - hold -15.4 (2 below 0, 8 below 6) to +8.0; 41 cells changed; 148 unchanged nets without wires
     - hold -5.2 (2 below 0, 16 below 6) to +8.0; 28 cells changed; 280 unchanged nets without wires
     - 141 changed and 280 unchanged nets, 27 minutes; 2,129, 329, 311, 7 and 0 violations
   * - 2, 09:27 to 10:33
     - setup +4.0 read; 3 swaps listed and applied, +9.5; nothing else to repair
     - hold -11.6 (1 below 0, 1 below 6) to +8.0; 7 cells changed; 8 unchanged nets without wires
     - +7.2, nothing to repair
     - 14 changed and 8 unchanged nets: stopped with ``DRT-1231`` in the first session at 10:08; 15 and 8 in the second, 258, 201, 201 and 0 violations
   * - 3, 10:33 to 10:47
     - setup +9.4 read; no swap; nothing to repair
     - +7.7, nothing to repair
     - +7.7, nothing to repair
     - none: no net changed, the routed layout stands

The fast sessions, which now read the input ports as the sign-off does, found 8 and 16 endpoints below 6 ps in the first round where closure-head's found 9 and 10, and repaired them all. The second round's first route met ``DRT-1231`` at ``u_hold/g_store[2].stored[34]$_DFF_P_/SI``, in its third iteration after 258 and 201 violations, where closure-head's had met it at an ``SE`` pin 40% into the first pass. ``flow/eco_route.tcl`` listed that pin's net, ``net16273``, and the ``Makefile`` ran the route again in a new session (``5_3_eco_route_2_2``, 10:08 to 10:33), which went through the same counts, 258, 201 and 201, to 0 with every net routed. The pin is again a scan input of ``SDFHx1_ASAP7_75t_L`` whose pin has an M2 shape (``drt-access.rst``).

Fill, GDS and the views ran from 10:47 to 10:55.

Sign-off
--------

``signoff run signoff/fam.toml -j 8 --record`` inside ``make signoff``, from 10:55 to 11:41:

.. code-block:: text

   SIGNOFF PASS fam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... wire_length_um=5.239e+05 power_mw=43.897 period_ns=1 setup_slack_ns=0.009352 hold_slack_ns=0.007711 timed_endpoints=40341 ...

With ``--record`` the check ``record`` writes the figures to ``runs/signoff.csv`` instead of comparing them, and the file now holds closure-refpin's.

.. list-table:: Worst slack in the sign-off's timing of the final layout, ps (``build/signoff/fam/timing``)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +9.4
     - +25.6
   * - func, TT
     - +97.0
     - +14.2
   * - func, FF
     - +135.3
     - +7.7
   * - scan, SS
     - +52.5
     - +15.3
   * - scan, TT
     - +136.9
     - +13.7
   * - scan, FF
     - +180.0
     - +7.7

The worst setup path runs from ``u_credit/landed_destination[30]`` to ``u_credit/saturated_group[0]`` (func, SS), as in closure-head, and the worst hold path at FF, in both modes, from ``u_credit/count[236]`` to the scan input of ``u_regs/g_data[3].stored[12]``, between registers. No endpoint is below 6 ps of hold at FF in either mode, the input ports included. No pin is over the slew or capacitance limit (worst slew 309.1 ps at SS, ``u_credit/_32503_/A3``), the clock pin slew is 40.9 ps at TT, the port-register skew of ``clk_core`` is 15.2 ps at FF against 50, and the static drop is 0.76% on VDD and 0.73% on VSS at 43.9 mW.

Against closure-head: setup +9.4 ps against +6.3, hold at FF +7.7 ps against +5.0 (scan) and +5.4 (func), 61,381 cells against 61,376, and 523,895 um of wire against 523,938.

The project's scripts
---------------------

The scripts that ``make signoff`` runs after the sign-off all passed on the same layout, and ``make`` exited with status 0. The only error lines in the log are the ``DRT-1231`` of the second round's first route, which the retry took up, and the ``RSZ-0074`` at which the ECO's design-rule repair stops, which the ECO prints and passes over as before. The four-state reset simulation passed, the scan shift of the final netlist passed (16 chains of 465 to 466 flops, 7,449 scan flops), and the clock measures after the tree, at global route and on the final layout passed in both modes at both corners (61,381 cells on the final layout, 58.6% utilization, 30.2% SLVT). ``clk_cfg`` skew is 79.8 ps at SS against 80, its insertion 400.8 ps against 420, and the divided clocks follow ``clk_core`` at the crossings by 40.1 and 37.6 ps at SS and 21.1 and 22.2 ps at FF (limits 20 to 60). No data path leaves the divider flops in either mode at either corner, and both fault cases of that check fail as they must. The model check passed at both corners (942 ports within 10 ps of flat timing and never better, largest difference 4.9 ps at a ``scan_in`` port, 2.1 ps or less elsewhere; 948 LEF pins on their edges and layers) and fails on its fault case.

Per-pair timing of the final layout (``flow/final_timing.tcl``, one mode and one corner a session, files in ``closure-refpin-pairs/``): between registers setup is +9.4 ps at SS in mode func and hold +7.7 ps at FF in both modes; the input ports on ``clk_core`` read +11.7 ps (func) and +10.0 ps (scan) at FF. The script now chooses the reference register of the port budgets after reading the parasitics, as the sign-off does; the sign-off's worst hold at FF, +7.7 ps, is between registers, so it reads no port lower. The table is in the README.

The release run
---------------

``signoff run signoff/fam.toml --release -j 6 --out build/signoff/release`` in the same clone, started at 11:42 after ``make signoff``'s own sign-off had ended and run beside the project's scripts, ended at 12:38 with

.. code-block:: text

   SIGNOFF PASS fam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

and its report is marked as a release; its record check compared the figures with the ``runs/signoff.csv`` that the run's own sign-off had written. The release is tagged ``v1.3`` at 3b0db0d, the commit that the run built.

``closure-refpin.png`` is the picture of the final layout that ``flow/final_picture.py`` draws in the final stage.

What the run leaves open
------------------------

- After the tree, ``flow/hold.tcl`` still reads the constraints before the placement estimate; the sessions at global route and in the ECO choose the reference register again on parasitics.
- The cause of ``DRT-1231`` was not found; the route in a new session got past it in this run too, on a different pin and later in the route.
- ``clk_cfg`` skew is 79.8 ps at SS against 80, the least margin of the clock figures.
