closure-sync: the clk_cfg reset synchronizer on a branch of its own
===================================================================

In closure-refpin the skew of ``clk_cfg`` was 79.8 ps at SS against the specification's 80 ps, the least margin of the clock figures. A probe of its final layout with the extracted parasitics at SS (func) read the tree of ``clk_cfg`` sink by sink:

.. code-block:: text

   u_clocks/u_cfg_root          BUFx16f  in 163.0 ps  at  76.5,   2.4 um  (south edge, beside the clock pins)
   clkbuf_0_cfg_clock           BUFx12f  in 244.0 ps  at  48.3,  95.6 um
   clkbuf_3_2_0_cfg_clock       BUFx12f  in 295.2 ps  at  56.2, 130.7 um
   cfg_sync_clock22060 (ECO)    BUFx12f  in 374.7 ps, slew 168.0 ps  at  59.5,   5.9 um
   86 register port registers   321.0 to 329.9 ps  at y 147 to 185 um
   u_clocks/u_cfg_sync/first, synced  400.8 ps  at y 5.4 and 6.5 um

The synchronizer's two flops stand by the reset pins at the south edge, 20 um from the root of their tree and some 120 um south of the register port's registers, which make up the rest of it. The tree builder balanced them with those registers and hung them on a leaf among them, at the end of a 125 um wire, and the ECO's buffer at the end of that wire (``flow/eco.tcl``) cut their clock pin slew but left them 71 to 80 ps after every other register of the tree. Neither flop launches to or captures from a ``clk_core`` register, so they count in the skew of ``clk_cfg`` but not in its offset at the crossings.

The change
----------

1c34ba6 takes the two flops off the tree for the build (``flow/cts.tcl``), as the divider flops and the macros already are, and ``flow/cts_repair.tcl`` feeds them after the build from the output of ``u_clocks/u_cfg_root`` through a buffer beside them, padded there with the flow's 17 ps pads until they arrive within 8 ps of the tree's median. The ECO's buffer stays as a guard and now finds them 1.0 um from the buffer that drives them.

The first try of 1c34ba6, a ``make signoff`` in a fresh clone started at 15:15 UTC on 2026-12-23, stopped in the tree stage at 15:24: the resizer's ``insert_buffer`` gave ``EST-0104`` (inconsistent parasitics state) for the pins just connected to the root, and a placement estimate before it is what it needed. In that try the tree of ``clk_cfg`` without the far branch came to 44.6 ps after the core tree at the crossing registers, against 51.9 ps in closure-refpin, where the final layout at FF read 22.2 ps against the specification's 20. The final layouts of closure-refpin had lost 24.6 ps (``clk_link``) and 29.7 ps (``clk_cfg``) of the offset at the tree's estimate at FF, and 5.6 and 14.3 ps at SS, so a9342b8 pads each divided tree until its offset at the tree is 20 ps plus that loss: 45 ps for ``clk_link``, which at 45.7 ps takes no pad as before, and 50 ps for ``clk_cfg``, which takes one. Run by ``make cts`` and ``make clock_built`` on a copy of the first try's placement, with the code of a9342b8 (whose comments differ), the tree then read, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure at the tree (``make clock_built``)
     - closure-refpin
     - a9342b8
   * - ``clk_cfg`` skew, SS
     - 40.0 ps
     - 10.6 ps
   * - ``clk_cfg`` insertion, SS
     - 383.6 ps (the synchronizer)
     - 361.5 ps
   * - ``clk_cfg`` after ``clk_core`` at crossings, SS and FF
     - 51.6 and 33.4 ps
     - 58.7 and 37.3 ps
   * - ``clk_core`` to ``clk_cfg`` skew at crossings, SS
     - 63.8 ps
     - 70.0 ps

The run
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record; echo "make exit $?"`` in a fresh clone of a9342b8 with an empty build folder, started at 16:03 UTC on 2026-12-23. Nothing in the clone was changed while it ran.

Synthesis, floorplan and placement ran to 16:11 and printed closure-refpin's figures; the stages before the tree have the same inputs. The tree ran to 16:16 (synchronizer at 314.7 ps after 7 pads against a median of 310.6 ps, ``clk_cfg`` 58.9 ps after the core tree at the crossings, ``clk_link`` 45.7 ps), its hold sessions to 16:19 with closure-refpin's figures within 2 ps, and global route to 16:26. The hold sessions at global route, 16:26 to 16:31, printed (ps):

.. list-table::
   :header-rows: 1

   * - Session at global route
     - closure-refpin, before and after repair
     - closure-sync, before and after repair
   * - func, FF
     - setup 139.9, hold -10.4 (23 below 0); setup 125.7, hold 7.4
     - setup 139.1, hold -19.6 (608 below 0); setup 124.8, hold 8.0
   * - func, SS
     - setup -8.3, hold 23.9; setup 15.3, hold 23.9
     - setup -8.8, hold 19.5; setup 15.1, hold 19.5
   * - scan, FF
     - setup 162.1, hold -0.3 (1); setup 162.1, hold 10.0
     - setup 160.9, hold -9.3 (75); setup 160.9, hold 10.0
   * - scan, SS
     - setup 23.5, hold 13.8; nothing to repair
     - setup 20.2, hold 18.5; nothing to repair

Detailed routing ran from 16:31 to 17:30 (58.1 minutes, 23.7 GB peak at 8 threads) and ended with 0 violations.

ECO
---

The ECO stage ran its three rounds under ``make`` from 17:30 to 20:05 (155 minutes). In closure-refpin the third round found nothing to repair; here it repaired one endpoint at FF and routed again, and no round checks the layout after the third round's route, which the sign-off judges. Each session printed (ps; endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Round
     - Swap and slow sessions (SS, func)
     - Fast session, func
     - Fast session, scan
     - Route
   * - 1, 17:30 to 18:27
     - setup -13.7 (23) read; 45 swaps listed, +6.5 after them; edits (port buffers at ``scan_in[11]``, ``scan_in[12]`` and ``scan_mode``; the synchronizer 1.0 um from its clock buffer, so no buffer); hold -37.6 (2 below 0) to +12.5; setup +6.5; 6 cells changed
     - hold -13.5 (2 below 0, 14 below 6) to +8.0; 38 cells changed; 123 unchanged nets without wires
     - hold +4.2 (4 below 6) to +8.0; 4 cells changed; 138 unchanged nets without wires
     - 91 changed and 138 unchanged nets, 37 minutes; 1,448, 330, 319, 3 and 0 violations
   * - 2, 18:27 to 19:17
     - setup +4.1 read; 4 swaps listed and applied, +6.5; nothing else to repair
     - hold +5.6 (1 below 6) to +8.0; 13 cells changed; 50 unchanged nets without wires
     - +8.0, nothing to repair
     - 26 changed and 50 unchanged nets in one session, 31 minutes; 392, 201, 190, 5, 1, 1 and 0 violations, no ``DRT-1231``
   * - 3, 19:17 to 20:05
     - setup +6.4 read; no swap; nothing to repair
     - hold +5.2 (1 below 6) to +8.0; 3 cells changed; 29 unchanged nets without wires
     - +8.0, nothing to repair
     - 6 changed and 29 unchanged nets, 29 minutes; 328, 152, 152, 152, 4 and 0 violations

Against closure-refpin the routed layout read 2.2 ps less setup at SS before the ECO (-13.7 ps against -11.5) and took 45 swaps in the first round against 28. The second round's route met no pin without an access point, where each of the three runs before this one had met ``DRT-1231`` there; the router's inputs differ from those runs', so this says nothing about the cause.

Sign-off
--------

Fill, GDS and the views ran from 20:05 to 20:13, and ``signoff run signoff/fam.toml -j 8 --record`` inside ``make signoff`` ran from 20:13 to 21:13:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2934 s
           fail slew/func/SS: 1 pins over; worst place13094/A 0.3486 ns (at most 0.32)
           fail slew/scan/SS: 1 pins over; worst place13094/A 0.3486 ns (at most 0.32)
   SIGNOFF FAIL fam (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... wire_length_um=5.2979e+05 power_mw=43.979 period_ns=1 setup_slack_ns=0.006509 hold_slack_ns=0.005206 ...

The run is not signed off. One pin, ``place13094/A``, is at 348.6 ps of slew at SS against 320. The ECO's slow sessions of the second and third rounds counted one slew miss on the routed layout, and their design-rule repair stopped at ``RSZ-0074`` (a global route that misses a pin), as it does in every run, so nothing repaired it; the count after that repair, 0, is read on the estimate of the global routes. This is the weakness that the README lists as open (the ECO does not repair a slew miss that it finds), and this run is the first in which it cost the sign-off. Setup is +6.5 ps and hold +5.2 ps, below the ECO's 6 ps target at FF, against +9.4 and +7.7 ps in closure-refpin; every other check passed. With ``--record`` the run wrote its figures to the clone's ``runs/signoff.csv``, which is not taken over: the file keeps closure-refpin's.

The project's scripts
---------------------

Of the clock measures after the sign-off, those of mode func had been written when this record was made; the final layout's at SS read:

.. code-block:: text

   PASS func slow: clk_cfg insertion (ps)                          351.4  limit at most 420
   PASS func slow: clk_cfg skew over 88 sinks (ps)                  19.5  limit at most 80
   PASS func slow: clk_link after clk_core at crossings (ps)        53.6  limit 20 to 60
   FAIL func slow: clk_core to clk_link skew at crossings (ps)      81.0  limit at most 80   g_egress[0].u_egress/link_header[13] to g_egress[0].u_egress/published_index[0]
   PASS func slow: clk_cfg after clk_core at crossings (ps)         49.3  limit 20 to 60
   PASS func slow: clk_core to clk_cfg skew at crossings (ps)       63.6  limit at most 80

and at FF the skew of ``clk_cfg`` is 7.9 ps and ``clk_link`` follows ``clk_core`` by 33.5 ps. The change did what it was for: the skew of ``clk_cfg`` on the final layout is 19.5 ps against 79.8 ps in closure-refpin, and it follows ``clk_core`` at the crossings by 49.3 ps at SS on the final layout and by 34.4 ps at FF at global route. But ``clk_link``, whose tree was balanced to the same 45.7 ps as closure-refpin's, read 68.2 ps after ``clk_core`` at SS at global route (closure-refpin 44.7 ps) and 53.6 ps on the final layout (40.1 ps), and the widest crossing pair of ``clk_core`` and ``clk_link`` went over the limit, 91.6 ps at global route and 81.0 ps on the final layout. Why the link tree moved between the tree and global route was not analysed before this record; the likely place to look is the south edge by the clock roots, where the synchronizer's branch now puts nine buffers and their wires beside the roots of all three trees. The hold sessions at global route, which found 608 endpoints below 0 ps at FF against 23 in closure-refpin, saw the same move. The other scripts' results were not read before this record.

Outcome
-------

closure-sync is not signed off: one slew pin at SS, which the ECO found and could not repair, and the crossing skew of ``clk_core`` and ``clk_link`` at SS, which the project's clock measure fails. The synchronizer's branch took the skew of ``clk_cfg`` from 79.8 to 19.5 ps, but the cause of the link tree's move is not known, so the flow change is reverted on the main line, whose flow is again that of release 1.3 (3b0db0d), which stays the signed-off release. The two open items that this run makes sharper are the ECO's design-rule repair, which stops at ``RSZ-0074`` and leaves a slew miss in place, and the analysis of the link tree's arrival at global route after a change by the roots.
