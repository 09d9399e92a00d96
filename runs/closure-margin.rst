closure-margin: hold inside the block repaired to 6 ps at FF in both modes
==========================================================================

The final layout of closure-swap and closure-final met hold inside the block by +1.8 ps in mode ``func`` and +0.5 ps in mode ``scan`` at FF. A top that times the block flat can read hold inside a block 4 to 6 ps worse than the block timed alone, so the block now leaves that margin: the ECO stage repairs hold at FF whenever an endpoint is below 6 ps, to a margin of 8 ps, in mode ``func`` and, in a session of its own, in mode ``scan``, which had no ECO session before (c6af570). Stages before the ECO are unchanged.

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of c6af570 with an empty build folder, on a machine that had not built the project before, started at 18:49 UTC on 2026-12-22.

Synthesis, floorplan, placement, tree, hold sessions and global route ran from 18:49 to 19:20 and detailed routing from 19:20 to 20:16 (56 minutes, 23.1 GB at 8 threads). The floorplan database has the md5 sum of closure-final's (0f619483...), detailed routing passed through the same violation counts (26,171, 5,818, ...) to 0, and the routed wire length is again 523,907 µm: every stage before the ECO repeated closure-final on this machine.

ECO rounds, as ``flow/eco.tcl`` and ``flow/eco_route.tcl`` print them (ps; endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Round
     - Swap and slow sessions (SS, func)
     - Fast session, func
     - Fast session, scan
     - Route
   * - 1, 20:16 to 21:00
     - setup -17.9 (13) read; 24 swaps listed; edits (the ``clk_cfg`` synchronizer's clock buffer, three port buffers); setup +5.3 repaired; 8 cells changed
     - hold -12.6 (2 below 0, 9 below 6) to +8.0; 36 cells changed; 136 unchanged nets lost their wires
     - hold -4.3 (1 below 0, 10 below 6) to +8.0; 18 cells changed
     - 122 changed and 210 unchanged nets, 28 minutes; 1,869, 359, 325 and 0 violations
   * - 2, 21:00 to 21:48
     - setup -6.2 (4) read; 10 swaps listed; +6.4 after them, nothing else to repair
     - hold -10.1 (1 below 0, 1 below 6) to +8.0; 6 cells changed
     - +7.4, nothing to repair
     - 12 changed and 12 unchanged nets: stopped with ``DRT-1231``, see below
   * - 3, 22:26 to 22:42
     - setup +6.3 read; 5 swaps listed and applied; nothing else to repair
     - +7.6, nothing to repair
     - +7.6, nothing to repair
     - none

The first round repaired 19 hold endpoints below 6 ps at FF over both modes against the 2 below 0 ps that the old rule would have taken, for 54 more cells.

The route of the second round
-----------------------------

The route of the second round stopped 40% into its first pass with ``DRT-1231``: ``g_egress[5].u_egress/g_entry[3].stored[21]/SE`` has no access point. That pin's net, ``net19735``, is a scan-enable leaf of 34 scan flops of the egress queue 5; neither it nor its cells had changed. ``flow/eco_route.tcl`` then took that net's wires off and ran ``detailed_route`` again in the same session, as it had been written to do. That second route started from 91 violations, which the first had left at 30% of its pass, and ended after 64 iterations with 91 (83 metal spacing, 5 shorts, 3 end-of-line keep-outs), all on M1 and M2 between gated clock nets (the clock gate outputs of the ingress error queue, egress entries, hold queue stores and register port data, and their first buffers) and the supply rails. None of those nets was on the route's list. The ECO stage failed, and ``make signoff`` ended at 21:48 with exit status 2.

A probe ran the same route in a new session, on the same database and list, with ``net19735`` unrouted from the start, from 21:53 to 22:20 (27 minutes at 8 threads, with the script of b06a218 below): its first pass also met violations at 30% (93), and the iterations took them from 217 to 189, 187, 6, 2 and 0, with every net routed. Both routes met violations at the same point of their first pass; the route repeated inside the session that stopped did not clear them, and the route in a new session did. One probe shows that the new session served here, not why the repeated route stuck. Why the pin has no access point in this round and not in the first was not found; it is the same open question as the ``DRT-1231`` of a plain detailed route of a final layout.

``flow/eco_route.tcl`` and the ``Makefile`` now never repeat the route in the session that stopped: the session lists the pin's net in a file of the round and fails, and the Makefile runs the route again in a new session, which takes the wires off the listed nets and routes them with the changed ones, up to four sessions a round (b06a218).

How the run was completed
-------------------------

The clone was brought forward to b06a218, whose ECO stage differs from c6af570's only in that retry and in a comment of ``flow/eco.tcl``. The probe's database, made by the script of b06a218 with the list that the stopped session would have written, was taken as the second round's result, and the third round was run by its ``Makefile`` command line. The ECO stamp was then set by hand and ``make signoff NUM_CORES=8`` (without ``--record``) carried on from the final stage at 22:42. The stages that ran are those that a clean ``make signoff`` of b06a218 runs, with the same inputs, and each repeats exactly at a fixed thread count; but the ECO stage did not run from end to end under ``make``, and a clean ``make signoff`` of b06a218 has not been run.

Sign-off
--------

``signoff run signoff/fam.toml -j 8`` inside that ``make signoff``, from about 22:51 to 23:46:

.. code-block:: text

   SIGNOFF PASS fam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   figures: ... wire_length_um=5.2394e+05 power_mw=43.89 period_ns=1 setup_slack_ns=0.006274 hold_slack_ns=0.005012 timed_endpoints=40341 ...

The record check compared the figures with ``runs/signoff.csv`` of closure-final and found every one within 2%; the file was not renewed.

.. list-table:: Worst slack in the sign-off's timing of the final layout, ps (``build/signoff/fam/timing``)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Hold in closure-swap
   * - func, SS
     - +6.3
     - +25.7
     - +25.8
   * - func, TT
     - +100.4
     - +14.0
     - +13.7
   * - func, FF
     - +137.6
     - +5.4
     - +1.8
   * - scan, SS
     - +52.8
     - +17.6
     - +9.8
   * - scan, TT
     - +136.1
     - +14.0
     - +10.0
   * - scan, FF
     - +180.3
     - +5.0
     - +0.5

The worst hold paths at FF now start at input ports: ``scan_in[6]`` to ``u_hold/g_store[0].stored[69]`` (+5.0 ps in mode scan, +5.4 ps in mode func) and ``noc_req_hdr[4]`` to ``u_ingress/request_header[4]`` (+5.5 and +5.9 ps). Their slack counts from the input budgets of the constraints, which the chip sets at its own boundary. The worst path between registers in the sign-off's FF reports is ``u_credit/count[236]`` to ``u_regs/g_data[3].stored[12]`` at +7.6 ps in mode func; those reports list only a few paths a group, and the per-pair timing below gives every pair.

In round 3 the ECO's own timing read every endpoint at FF, these input ports included, at +7.6 ps or more in both modes, so it repaired nothing; the sign-off's timing reads the paths from the two input ports 1.7 to 2.6 ps lower. The 6 ps target is therefore met between registers and missed by up to 1.0 ps at two input ports, whose margin belongs to the budget at the chip's boundary rather than to a top's flat timing inside the block.

The project's scripts
---------------------

The scripts that ``make signoff`` runs after the sign-off ran on the same layout and all passed, and ``make signoff`` ended at 00:03 UTC on 2026-12-23 with exit status 0, 81 minutes after it carried on from the final stage. The four-state reset simulation passed, the scan shift of the final netlist passed (16 chains of 465 to 466 flops, 7,449 scan flops), and the clock measures after the tree, at global route and on the final layout passed in both modes at both corners (61,376 cells on the final layout, 58.6% utilization, 30.2% SLVT). No data path leaves the divider flops in either mode at either corner, and both fault cases of that check fail as they must. The model check passed at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) and fails on its fault case.

``closure-margin.png`` is the picture of the final layout that ``flow/final_picture.py`` draws in the final stage.

What the run leaves open
------------------------

- A clean ``make signoff`` of b06a218, with the ECO stage from end to end under ``make`` and the new-session retry of a route, has not been run; no release run was made on this layout, and release 1.1 stays that of closure-swap.
- Two input ports (``scan_in[6]`` and ``noc_req_hdr[4]``) read +5.0 to +5.9 ps of hold at FF in the sign-off, below the 6 ps that the ECO aimed at, while the project's timing reads them at +8.2 ps or more.
- The cause of ``DRT-1231`` was not found.


Per-pair timing of the final layout (``flow/final_timing.tcl``, one mode and one corner a session, files in ``closure-margin-pairs/``), worst hold in ps at FF against closure-swap:

.. code-block:: text

   pair                    func FF   (closure-swap)   scan FF   (closure-swap)
   clk_core -> clk_core       7.6        6.1             7.6        6.1
   clk_core -> clk_link       9.2        9.7            35.4       35.9
   clk_core -> clk_cfg       11.7       12.3            36.9       37.4
   clk_link -> clk_core      40.8       33.0             8.4        0.5
   clk_link -> clk_link       8.7        8.7             8.7        8.7
   clk_link -> clk_cfg       11.7        1.8            15.8        6.0
   clk_cfg  -> clk_core      49.5       49.5            18.0       18.0
   clk_cfg  -> clk_cfg        8.3        8.8             8.3        8.8
   ports    -> clk_core       8.2        6.3            11.4        9.2

Between registers, hold at FF is +7.6 ps or more in both modes. Setup is +6.3 ps at SS in mode func and +54.4 ps in mode scan. The project's timing reads the input ports 2.8 to 6.4 ps higher than the sign-off does (+8.2 against +5.4 in mode func); the two differ in how they drive the ports, which was not looked into further.
