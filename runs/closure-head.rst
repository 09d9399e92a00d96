closure-head: one make signoff of the head, release 1.2
=======================================================

closure-margin ran the stages of the flow with the ECO's hold target of 6 ps, but its ECO stage stopped in the second round's route and was completed by hand. This run is one ``make signoff`` of the head from end to end, with the ECO route's retry in a new session (b06a218) in place, and nothing else changed; its layout is release 1.2.

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of 0ab6d85 with an empty build folder, started at 00:52 UTC on 2026-12-23, on the machine of closure-margin. Nothing in the clone was changed while it ran.

Synthesis, floorplan, placement, tree, hold sessions and global route ran from 00:52 to 01:28 and detailed routing to 02:25 (56.8 minutes, 23.1 GB peak at 8 threads). The floorplan database has closure-margin's md5 sum (0f619483...), and detailed routing ended with 0 violations.

ECO
---

The ECO stage ran its three rounds under ``make`` from 02:25 to 04:22 (117 minutes). Each session printed closure-margin's figures (ps; endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Round
     - Swap and slow sessions (SS, func)
     - Fast session, func
     - Fast session, scan
     - Route
   * - 1, 02:25 to 03:09
     - setup -17.9 (13) read; 24 swaps listed; edits (the ``clk_cfg`` synchronizer's clock buffer, three port buffers); setup +5.3 repaired; 8 cells changed
     - hold -12.6 (2 below 0, 9 below 6) to +8.0; 36 cells changed; 136 unchanged nets lost their wires
     - hold -4.3 (1 below 0, 10 below 6) to +8.0; 18 cells changed
     - 122 changed and 210 unchanged nets, 27 minutes; 1,869, 359, 325 and 0 violations
   * - 2, 03:09 to 04:05
     - setup -6.2 (4) read; 10 swaps listed; +6.4 after them, nothing else to repair
     - hold -10.1 (1 below 0, 1 below 6) to +8.0; 6 cells changed
     - +7.4, nothing to repair
     - 12 changed and 12 unchanged nets: stopped with ``DRT-1231`` in the first session; 13 and 12 in the second, 0 violations
   * - 3, 04:05 to 04:22
     - setup +6.3 read; 5 swaps listed and applied; nothing else to repair
     - +7.6, nothing to repair
     - +7.6, nothing to repair
     - none: no net changed, the routed layout stands

The second round's route met ``DRT-1231`` at ``g_egress[5].u_egress/g_entry[3].stored[21]/SE`` 40% into its first pass, at 03:34, as closure-margin's did. ``flow/eco_route.tcl`` listed that pin's net, ``net19735``, and failed, and the ``Makefile`` ran the route again in a new session (``5_3_eco_route_2_2``), which unrouted that net first and routed it with the changed and unchanged ones: from 03:34 to 04:05 (28 minutes at 8 threads) its iterations took the violations from 217 to 189, 187, 6, 2 and 0, with every net routed, as the probe of closure-margin had. This is the first time that the retry of b06a218 ran under ``make``.


Sign-off
--------

``signoff run signoff/fam.toml -j 8 --record`` inside ``make signoff``, from 04:33 to 05:24, beside the release run below:

.. code-block:: text

   SIGNOFF PASS fam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... wire_length_um=5.2394e+05 power_mw=43.89 period_ns=1 setup_slack_ns=0.006274 hold_slack_ns=0.005012 timed_endpoints=40341 ...

With ``--record`` the check ``record`` writes the figures to ``runs/signoff.csv`` instead of comparing them, and the file now holds closure-head's. Every figure of the sign-off's report equals closure-margin's but the time of the RTL simulation (5.4 against 3.6 s).

.. list-table:: Worst slack in the sign-off's timing of the final layout, ps (``build/signoff/fam/timing``)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +6.3
     - +25.7
   * - func, TT
     - +100.4
     - +14.0
   * - func, FF
     - +137.6
     - +5.4
   * - scan, SS
     - +52.8
     - +17.6
   * - scan, TT
     - +136.1
     - +14.0
   * - scan, FF
     - +180.3
     - +5.0

The worst setup path runs from ``u_credit/landed_destination[30]`` to ``u_credit/saturated_group[0]`` (func, SS), and the worst hold paths at FF start at the input port ``scan_in[6]`` (to ``u_hold/g_store[0].stored[69]``) in both modes. No pin is over the slew or capacitance limit (worst slew 305.4 ps at SS, ``u_credit/_32503_/A3``), the clock pin slew is 48.4 ps at TT, and the static drop is 0.76% on VDD and 0.73% on VSS at 43.9 mW.

The project's scripts
---------------------

The scripts that ``make signoff`` runs after the sign-off all passed on the same layout, and ``make signoff`` ended at 05:47 UTC, 295 minutes after it started, with no error: make reports a recipe that exits with a non-zero status, and reported none; the shell that started it did not keep the exit status. The only error in the log is the ``DRT-1231`` of the second round's first route, which the retry took up. The four-state reset simulation passed, the scan shift of the final netlist passed (16 chains of 465 to 466 flops, 7,449 scan flops), and the clock measures after the tree, at global route and on the final layout passed in both modes at both corners (61,376 cells on the final layout, 58.6% utilization, 30.2% SLVT). No data path leaves the divider flops in either mode at either corner, and both fault cases of that check fail as they must. The model check passed at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) and fails on its fault case. The lines of the clock measures and of the model check are those of closure-margin.

The netlist, abstract, timing models and constraints of the views are byte for byte those of closure-margin, and so are the parasitics but for their date line; the GDS differs from closure-margin's in 1,696 bytes, which were not looked at further.

The release run
---------------

``signoff run signoff/fam.toml --release -j 6 --out build/signoff/release`` in the same clone, started at 04:35 once the views were written and run beside the sign-off of ``make signoff`` (8 and 6 jobs on 15 cores), ended at 05:34 with

.. code-block:: text

   SIGNOFF PASS fam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

and its report is marked as a release. The sign-off of ``make signoff`` rewrote the clone's ``runs/signoff.csv`` at 05:24, while the release run was going, with figures that are those of this layout; the release run's record check passed. The release is tagged ``v1.2`` at 0ab6d85, the commit that the run built.

Per-pair timing of the final layout (``flow/final_timing.tcl`` of 0ab6d85, one mode and one corner a session, files in ``closure-head-pairs/``): every file is byte for byte closure-margin's, so the table of ``closure-margin.rst`` stands: between registers hold at FF is +7.6 ps or more in both modes, setup is +6.3 ps at SS in mode func and +54.4 ps in mode scan, and the port rows read the input ports on ``clk_core`` at +8.2 ps (func) and +11.4 ps (scan) at FF, 2.8 and 6.4 ps above the sign-off, for the reason that ``reference-pin.rst`` gives.

``closure-head.png`` is the picture of the final layout that ``flow/final_picture.py`` draws in the final stage.

What the run leaves open
------------------------

- The flow at the head reads the parasitics before the constraints in the ECO, the per-pair timing and the hold sessions at global route (``runs/reference-pin.rst``), which moves the input ports' hold in the ECO's own timing to the sign-off's; that change came after this run and has not been run through ``make signoff``.
- Two input ports, ``scan_in[6]`` and ``noc_req_hdr[4]``, keep +5.0 to +5.9 ps of hold at FF in the sign-off, below the ECO's 6 ps target; in the sign-off's timing, which ``scripts/reference_pin_probe.tcl`` repeats, they are the only endpoints below 6 ps at FF.
- The cause of ``DRT-1231`` was not found; the route in a new session got past it in this run as in the probe of closure-margin.
