closure-chain: every slew miss of the layout repaired, and the clk_cfg synchronizer on a chain of its own
==========================================================================================================

closure-order's final layout failed its sign-off on the slew of two scan inputs of the credit unit, which its ECO had counted on the routed layout and then read as met after a ``repair_design`` that stopped at ``RSZ-0074``, and the project's clock measure on it failed ``clk_cfg`` at the second flop of the reset synchronizer, which the ECO had fed through a buffer of its own at the end of its leaf's wire (``closure-order.rst``). This record gives the two changes of the ECO stage (e18218a), the runs on which they were judged, and the layout run that carries them.

The design-rule repair
----------------------

closure-order's probe had read the two pins at exactly 320.000 ps after the stopped ``repair_design``, with no cell or wire changed. The change takes the pins over a limit before any repair, removes the delay and slew annotations from the timer after ``repair_design`` (the flow annotates none, so any that are there were left by the resizer), reads the pins again, and repairs the nets of both lists one at a time: the resizer's repair of the net, then, where that left a net whose pins missed before the repair with the same pins, a buffer half way between its driver and those pins, and then the driver sized up where the timer still reads a miss. The half-way buffer is for a miss that extraction reads and the global-route estimate does not: in closure-order ``u_credit/count[171]$_SDFF_PP0_/SI`` read 369.1 ps extracted and 264.3 ps estimated, with the same wire capacitance.

``tests/cases/eco_slew_hidden.tcl`` plants such a state. On the layout as read it sets wire capacitance on the output net of the placement's repair buffer whose pins span the widest box, doubled from 20 fF until a pin of the net is over the limit, and keeps the net from ``repair_design`` as if that had stopped before it; after ``repair_design`` it annotates each planted pin's slew at its limit, so that the timer counts no miss there. A first form of the case sized the buffer down instead, which left no miss under the estimate, and with the resize after the estimate the incremental global route stopped with ``EST-0104``; that form was dropped.

The case ran in one slow session of ``flow/eco.tcl`` (mode func, round 1, no swap list, 4 threads) on a stand-in of the layout: the global-routed database of this run (``5_1_grt.odb``) with the estimate of its global routes written as its parasitics (``estimate_parasitics -global_routing -spef_file``), outputs in a scratch folder, from 00:58 to 01:17 UTC on 2026-12-26, with the code of e18218a but for the synchronizer's chain, which then fed from the trunk. It printed:

.. code-block:: text

   case: output net net11410 of place11411 (BUFx5_ASAP7_75t_L) spans 162.2 um
   case: 160 fF set on net11410, 3 slew and 0 capacitance misses
   eco slow: 3 pins over a slew or capacitance limit before the repair: place11409/A place11411/Y u_xlate/place11410/A
   eco slow: after repair, 3 slew and 0 capacitance misses as the timer reads them
   case: 3 planted misses on net11410 annotated at their limit, the timer now counts 0 slew misses
   eco slow: with the timer's annotations removed, 3 slew and 0 capacitance misses
   [INFO RSZ-0039] Resized 1 instances.
   eco slow: net net11410 split by a BUFx6f_ASAP7_75t_L at (49.8, 142.3) um, half way to 2 pins up to 37.7 um from its driver
   eco slow: after the repair of 1 nets, 0 slew and 0 capacitance misses

A session of the same kind without the case, with the code of e18218a, ran to its end with nothing over a limit (01:28 to 01:37). The stand-in's ``repair_design`` did not stop at ``RSZ-0074``, so the stop itself was not met there; the layout run met it (below).

The clock of the reset synchronizer
-----------------------------------

A probe of the tree database of this run (``4_cts.odb``, one session at SS, mode func, clock nets estimated on M5 as in ``scripts/clock_measure.tcl``) found the synchronizer's two flops at (66.8, 5.7) and (67.7, 5.4) µm on the leaf ``clknet_3_2_0_cfg_clock``, whose buffer stands at (58.7, 136.3) µm with its seven other registers at the north end of the compare channel: 404.0 ps of clock arrival and 142.4 ps of slew at the flops, against 355.7 to 366.4 ps at every other register of ``clk_cfg``. The tree's path to them runs from the root buffers at the foot of the core up the 93 µm trunk to the top of the tree and back down the leaf.

Three ways of hanging the flops elsewhere were tried on that database, each with the other registers' arrivals read before and after:

- a buffer beside the flops, driven from the net two levels above the leaf (``clknet_0_cfg_clock``): the flops at 347.4 ps and 12.1 ps of slew, but the 110 µm of wire down to them loaded that net's buffer and made every other register 8.5 ps later, where the clock measure at global route had 2 ps left between ``clk_cfg`` and ``clk_core`` at the crossings (58.0 ps against 60);
- a chain of the tree's buffer cell fed from the trunk near its root buffer: the flops at 361.3 ps behind seven buffers, the others 357.7 to 368.4 ps, but the trunk is then a net that the ECO routes again and that the trunk check no longer judges, since it has two loads;
- a chain fed from the short net between two root buffers (``clock_pad_net14157``), its first stage beside that net's driver: with the tree's cell as first stage every other register came 0.6 to 1.8 ps later; with the smallest buffer of the same threshold voltage, 0.8 ps earlier to 0.4 ps later, and the flops at 360.8 ps behind eight buffers, among the others' 358.1 to 367.6 ps (skew 9.5 ps over the 88 registers).

``flow/sync_clock.tcl`` (e18218a) does the last, from the ECO's slow session of a round in which the flops lie more than 60 µm from their leaf's buffer, and grows the chain one buffer at a time until the flops' arrival is within half a stage of the middle of the other registers' arrivals.

On the stand-in database the clock measure of the ECO session's output with its global-route parasitics read ``clk_cfg`` at 377.1 ps of insertion and 12.5 ps of skew at SS (18.3 ps at FF) with the trunk-fed chain, but it failed ``clk_core``: the ECO session routes every net globally again, and its route of ``clknet_1_1_0_u_clocks/gate_clock`` went round (111 ps at the buffer after it, against 33 ps in ``5_1_grt.odb``). In the layout the ECO reads the extracted parasitics over its global routes and routes again only the nets that it changes, so that figure is of the stand-in, not of the flow.

The run
-------

``make route NUM_CORES=8`` of 062d6cb in a fresh clone with an empty build folder, on a new machine, from 23:48 UTC on 2026-12-25: synthesis gave 51,207 cells (as in closure-mend and closure-order), and the tree and its hold sessions ended at 00:06, global route and its hold sessions at 00:21, and detailed routing at 01:31 (70 minutes, 23.1 GB peak, with the probes and case sessions above beside it). Every printed figure up to the route equals closure-order's: the hold sessions at global route (+5.9 ps func and +10.0 ps scan at FF, setup +15.8 ps func and +16.6 ps scan at SS), the trunk check, the clock measures (``clk_cfg`` insertion 418.8 ps at SS, at ``u_clocks/u_cfg_sync/first``), the route's violations after each pass (28,421, 6,942, 6,035, 333, 50, 1, 1 and 0) and its 555,806 µm of wire.

In a new clone of e18218a at the same path with the same build folder, whose stage inputs up to the route hashed the same, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` started at 01:41 at the ECO stage. ``.ci/run`` ran beside it from 01:46 to 02:52 in another clone of e18218a, with an empty ``HOME``, and printed ``CI PASS``.

Round 1's slow session applied the swap session's 30 threshold swaps and hung the synchronizer on eight buffers (360.8 ps, the others 357.7 to 368.4 ps, with placement estimates of the extracted layout's nets). On the layout as routed it counted one slew miss, ``u_credit/landed_destination[26]$_DFF_P_/SI``, the pin that closure-order's sign-off failed at 320.5 ps. ``repair_design`` stopped at ``RSZ-0074`` and left the timer counting none; with the annotations removed the timer counted it again, and the resizer's repair of its net inserted one buffer:

.. code-block:: text

   eco slow: 1 pins over a slew or capacitance limit before the repair: {u_credit/landed_destination[26]$_DFF_P_/SI}
   eco slow: repair_design stopped: RSZ-0074
   eco slow: after repair, 0 slew and 0 capacitance misses as the timer reads them
   eco slow: with the timer's annotations removed, 1 slew and 0 capacitance misses
   [INFO RSZ-0055] Inserted 1 buffers in 1 nets.
   eco slow: after the repair of 1 nets, 0 slew and 0 capacitance misses
   eco slow: repaired before routing: setup 8.3 hold 19.5 ps

So the count that closure-order's ECO took after ``repair_design`` read annotations that the stopped repair had left in the timer, and the repair of the net works once they are gone.

The round's fast session in mode func repaired 3 hold endpoints below 0 ps and 15 below 6 ps at FF (routed -21.0 ps, repaired +8.0 ps), and the one in mode scan 10 below 6 ps (+0.5 to +8.0 ps); neither counted a pin over a limit, and both met ``RSZ-0074`` in ``repair_design``. The route of 106 changed nets and 119 unchanged nets without wires left 1,553, 402, 379, 1 and 0 violations and 555,808 µm of wire, and the round ended at 02:37 (56 minutes, against 94 in closure-order with CI beside it).

Round 2 extracted round 1's layout and its swap session listed 6 threshold swaps (setup +2.0 ps as routed, +10.5 ps after them). Its slow session counted one slew miss, ``u_credit/count[171]$_SDFF_PP0_/SI``, the other pin that closure-order's sign-off failed (369.1 ps there), on the net that the round-1 buffer at the ``scan_in`` pin drives. ``repair_design`` stopped at ``RSZ-0074`` and left the timer counting none; with the annotations removed the timer counted it again, and the resizer's repair of its net inserted one buffer. The fast sessions repaired 2 hold endpoints below 6 ps at FF in each mode (+4.2 ps func and +1.8 ps scan as routed, +8.0 ps after). The route stopped at 03:27 in its second pass with ``DRT-1231`` at ``g_egress[6].u_egress/g_entry[0].stored[54]$_DFF_P_/SE``, the pin of closure-order's second round; its net, ``net20434``, was listed and the route ran again in a new session, which left 909, 280, 270, 5 and 0 violations and 555,828 µm of wire at 04:06 (round 2: 89 minutes).

Round 3's slow session read the layout of round 2 as extracted with no pin over a slew or capacitance limit at SS, so the buffer of round 2 took ``count[171]/SI`` under the limit; setup was +10.2 ps after one threshold swap, and the session had nothing else to repair. Its fast session in mode func repaired one hold endpoint below 6 ps at FF (+4.2 ps as routed, +8.0 ps after).
The one in mode scan read one endpoint below 0 ps and 10 below 6 ps at FF (-0.3 ps as routed) and repaired them to +8.0 ps with one cell. The route of round 3, 14 changed nets and 39 unchanged nets without wires, started at 04:27.
It left 447, 204, 196 and 0 violations and 555,841 µm of wire at 05:02 (round 3: 56 minutes; the stage: 201 minutes), and fill, GDS and the views were written by 05:16. ``make`` then started the sign-off, ``signoff run signoff/fam.toml -j 8 --record``, at 05:16.

The final layout, by the project's scripts beside the sign-off
-------------------------------------------------------------

The project's clock measure and per-pair timing ran on the final database with the views' parasitics, one mode and one corner a session, by the command lines that ``make signoff`` runs after the sign-off, at 4 threads, with outputs in a scratch folder (05:16 to 05:23). Every clock figure passed in both modes at both corners; ``clk_cfg`` now has the most room of the three trees:

.. code-block:: text

   PASS func slow: clk_core insertion (ps)                         309.6  limit at most 350
   PASS func slow: clk_cfg insertion (ps)                          354.1  limit at most 420  u_clocks/u_cfg_sync/synced$_DFF_P_
   PASS func slow: clk_cfg skew over 88 sinks (ps)                  16.6  limit at most 80   u_regs/data_pin[10]$_DFFE_PP_ to u_clocks/u_cfg_sync/synced$_DFF_P_
   PASS func fast: clk_cfg skew over 88 sinks (ps)                   9.3  limit at most 80
   PASS func slow: clk_link after clk_core at crossings (ps)        52.6  limit 20 to 60
   PASS func slow: clk_core to clk_link skew at crossings (ps)      70.1  limit at most 80
   PASS func slow: clk_cfg after clk_core at crossings (ps)         52.0  limit 20 to 60
   PASS func slow: clk_core to clk_cfg skew at crossings (ps)       65.9  limit at most 80
   PASS scan slow: clk_core insertion (ps)                         320.9  limit at most 350
   PASS func slow: utilization of the core (%)                      59.1  limit at most 65
   PASS func slow: SLVT share of 62924 cells (%)                    29.4  limit at most 32

against closure-order's final layout, where ``clk_cfg`` read 445.1 ps of insertion and 108.1 ps of skew at SS at the same flop. The per-pair timing (``closure-chain-pairs/``) met every clock pair both ways in both modes at both corners, with the macro checks at 55 ps: setup +10.2 ps (func) and +45.1 ps (scan) at SS, hold +19.5 ps at SS and +4.8 ps at FF in both modes, no failing endpoint. The hold at FF is below the ECO's own target of 6 ps, as in closure-order: round 3's route took the endpoints that its fast sessions had repaired to +8.0 ps back down, and no repair follows the last route. ``closure-chain.png`` is the final layout as the final stage draws it.

A probe of the final layout's slew (``scripts/final_slew_probe.tcl``, mode func, the views' parasitics, one session at SS and one at FF, 05:24 to 05:25) read no pin over the slew or capacitance limit at either corner; the worst slew at SS was 308.1 ps at ``u_credit/place11109/A``, against 320, and the two scan inputs that failed closure-order's sign-off read 222.0 and 47.6 ps at SS (165.5 and 36.8 ps at FF). The typical corner, which the sign-off also checks, was not read.

What stays open
---------------

When this record was last changed, at about 05:30 UTC on 2026-12-26, the sign-off had been running for a quarter of an hour and its result was not known; nor were those of the scripts that ``make signoff`` runs after it, the model check among them. The final layout is therefore not signed off. Its slew was read by the probe above at SS and FF only; the sign-off's electrical check on the final layout, which reads the typical corner too, has not been read.
