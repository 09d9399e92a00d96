closure-order: the clock nets routed before the signals
======================================================

closure-mend stopped at global route because the router sent the ``clk_link`` trunk round the congested strip east of the striping map, and its trials at global route moved the detour from one clock net to another (``closure-mend.rst``). This record gives four probes of the global router on closure-mend's tree, the change that they led to (ebbed93), and the layout run of it.

Probes on closure-mend's tree
-----------------------------

Each probe is one ``openroad`` session at 8 threads, on 2026-12-25 from 00:33, on a copy of closure-mend's ``4_cts.odb`` with the settings of ``flow/route.tcl`` and the pin access of the stage. The routes are read from the guides, with the trunk check ``scripts/clock_trunks.tcl`` and a probe that lists the clock nets with the most route over their pins' box. None of them is part of the flow.

- P1 routed the 1,011 clock nets alone (``grt::add_net_to_route``): 30,306 µm in 15 seconds, with M5 and M6 under 2% used and no overflow. It then marked every signal net for an incremental route by taking a pin off and putting it back, and stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``: a router that has routed only some nets knows no others.
- P2 wrote P1's clock routes as guides in one session and read them with ``read_guides`` in a second, before the same incremental route. It rerouted no net, for the same reason. In the guides of the clock-only route the ``clk_link`` trunk ran east on M6 along y 7 µm and north on M5 at x 114 µm, straight to the top of its tree.
- P3 routed every net together, took every signal pin off its net and touched one pin of each clock net, and ran an incremental route, then put the signal pins back and ran a second. The trunk stayed at 170.4 µm: an incremental route reroutes only nets whose pins moved, so the clock nets kept the routes that they had been given among the signals.
- P4 kept one pin of each signal net and took the others off before the first route, so that the router knew every net but only the clock nets and 945 nets of a port and one cell pin had a route to make (1,956 nets, 39,513 µm). It then put the 147,978 pins back and ran an incremental route, which rerouted 59,813 nets with no overflow on any layer, 664,575 µm in all against 681,034 µm for closure-mend's route of every net together.

.. code-block:: text

   PASS clock trunks: cfg_clock            route  118.6 um for  118.8 um between its pins, at most  152.6
   PASS clock trunks: link_clock           route  130.5 um for  129.8 um between its pins, at most  165.8
   PASS clock trunks: core_clock           route   92.3 um for   91.7 um between its pins, at most  120.0
   PASS clock trunks: u_clocks/gate_clock  route   99.2 um for   98.5 um between its pins, at most  128.2

In P4 every clock net had the route that it had in the clock-only route of P1: the largest excess over a pins' box, 35.8 µm on ``clknet_5_7__leaf_core_clock`` (15 pins), is the Steiner tree of a leaf net, and equals the clock-only route's. No branch of the clock gates' tree went round. So the clock detours of closure-mend and its trials came from the signals' use of the hot strips, and a clock net routed first gets its room.

The change
----------

``flow/grt.tcl`` (ebbed93) is the hook of the global route stage in place of ``route.tcl``, which it sources. It wraps the stage's first plain ``global_route`` as P4 did: every signal pin but one of each net is taken off, the nets are routed, the pins are put back and checked to be on their nets again, and the signal nets are routed incrementally around the clock routes. The incremental routes of the stage's repairs and of the hold sessions follow as before, and reroute a clock net only where a repair moves one of its pins. The ECO stage, which sources ``route.tcl`` itself, is unchanged.

The run
-------

closure-order is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of ebbed93 from 01:16 UTC on 2026-12-25, in a fresh clone at the path of closure-mend's clone, with closure-mend's build folder. The stages from synthesis to the tree have inputs of the same content at ebbed93 as at b1dfdbf, and their stamps matched, so ``make`` took them as built and started at global route. Nothing was changed in the clone during the run. CI ran beside it from 01:17.

Global route took 25.7 minutes. The clock nets' route took 19 seconds, and the incremental route of the signals rerouted 59,813 nets with no overflow on any layer, 664,575 µm in all, as in P4. The hold sessions:

.. code-block:: text

   hold func fast global route, before: setup 152.5 ps, hold -3.3 ps, 7 hold endpoints below 0
   hold func fast global route, after: setup 138.2 ps, hold 5.9 ps, 0 hold endpoints below 0
   hold scan fast global route, after: setup 159.2 ps, hold 10.0 ps, 0 hold endpoints below 0
   hold scan slow global route, after: setup 16.6 ps, hold 10.8 ps, 0 hold endpoints below 0
   hold func slow global route, before: setup -7.0 ps, hold 16.0 ps, 0 hold endpoints below 0
   hold func slow global route, after: setup 15.8 ps, hold 16.0 ps, 0 hold endpoints below 0

Every trunk passed the trunk check with the routes of P4, and the clock measures passed in both modes at both corners with global-route parasitics. The figures nearest their limits, at SS:

.. code-block:: text

   PASS func slow: clk_core insertion (ps)                         333.4  limit at most 350
   PASS func slow: clk_cfg insertion (ps)                          418.8  limit at most 420
   PASS func slow: clk_link after clk_core at crossings (ps)        55.1  limit 20 to 60
   PASS func slow: clk_core to clk_link skew at crossings (ps)      75.0  limit at most 80
   PASS func slow: clk_cfg after clk_core at crossings (ps)         58.0  limit 20 to 60
   PASS func slow: clk_core to clk_cfg skew at crossings (ps)       70.7  limit at most 80
   PASS scan slow: clk_core insertion (ps)                         345.4  limit at most 350

against closure-mend's ``clk_link`` 74.0 ps after ``clk_core`` and crossing skew of 95.7 ps at SS. Detailed routing started at 02:00.

Detailed routing ran from 02:00 to 04:17 (137 minutes, 23.8 GB peak at 8 threads), with CI beside it until 02:56, and ended with no violation and 555,808 µm of wire. The violations after each pass were 28,421, 6,942, 6,035, 333, 50, 1, 1 and 0, most of the first pass's on M2 (end-of-line keep-outs, shorts and spacing). closure-guard's route took 59.5 minutes for 523,861 µm, and earlier runs passed through 26,171 and 5,818. The first three passes here took 31, 38 and 34 minutes, each as long as a whole route of closure-guard's netlist. Whether that comes from the netlist of the mends, which no run had routed in detail before, or from the order of the global route is not known: the global route of closure-mend, with every net routed together, was never routed in detail. Its guides and closure-order's differ little by layer (M2 387,779 boxes and 184,695 µm² against 388,109 and 187,452; M3 153,478 against 159,661 µm²; M7 23,065 against 17,531 µm²).

The ECO stage started at 04:17. Its first extraction read the routed layout at SS, mode func:

.. code-block:: text

   eco slow: routed: setup -18.3 hold 17.3 ps
   eco slow: 10 setup and 0 hold endpoints below 0 ps, 0 hold endpoints below 6 ps, 2 slew and 0 capacitance misses
   eco slow: after the threshold swaps and resizes: setup 10.2 hold 17.3 ps

Round 1 of the ECO, as ``flow/eco.tcl`` printed it (ps; the slow session reads the layout with the 30 swaps applied and a clock buffer for the ``clk_cfg`` synchronizer and buffers at ``scan_in[10]`` to ``scan_in[12]`` and ``scan_mode`` added):

.. code-block:: text

   eco slow: routed: setup -6.8 hold -45.5 ps
   eco slow: 4 setup and 3 hold endpoints below 0 ps, 3 hold endpoints below 6 ps, 1 slew and 0 capacitance misses
   eco slow: repaired: setup 8.3 hold 19.5 ps
   eco fast: routed: setup 161.7 hold -21.0 ps           (mode func)
   eco fast: repaired: setup 161.7 hold 8.0 ps
   eco fast: routed: setup 176.7 hold 0.5 ps             (mode scan)
   eco fast: repaired: setup 176.7 hold 8.0 ps
   eco route: 92 changed nets and 109 unchanged nets without wires to route

In each of the three sessions ``repair_design`` stopped at ``RSZ-0074``, and the net-by-net repair left no slew or capacitance miss. The route of round 1 started at 04:55, and its first pass ended at about 05:25 with 1,573 violations.

Its passes left 1,573, 370, 364 and 0 violations, and the round's layout was written at 05:51 with every net routed (round 1 took 94 minutes, against 53 in closure-guard). Round 2 started at 05:51.

Round 2 had reached the pin access of its threshold-swap session when the machine's session ended at about 05:55 UTC, which stopped the run. Since eae1273 an ECO round that ended keeps its result while the stage's inputs are unchanged (``Makefile``, a stamp per round that holds the stage's input hash). The rule came after round 1 had ended, so round 1's stamp was written once by copying the stage's input stamp, whose hash the clone of eae1273 computed again unchanged, beside ``5_3_eco_1.odb`` of 05:51.

The run went on as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of eae1273 from 08:11 UTC, in a new clone at the same path with the same build folder. Every stage stamp from synthesis to the ECO matched the build folder's, so ``make`` kept round 1 and started at round 2:

.. code-block:: text

   eco slow: routed: setup 8.7 hold 19.6 ps
   eco slow: 0 setup and 0 hold endpoints below 0 ps, 0 hold endpoints below 6 ps, 2 slew and 0 capacitance misses
   eco slow: repaired: setup 8.7 hold 19.6 ps            (no cell changed)
   eco fast: routed: setup 162.3 hold -22.0 ps           (mode func, 1 endpoint below 0, 3 below 6)
   eco fast: repaired: setup 162.3 hold 8.0 ps           (9 cells changed)
   eco fast: routed: setup 176.3 hold 1.9 ps             (mode scan)
   eco fast: repaired: setup 176.3 hold 8.0 ps           (2 cells changed)
   eco route: 21 changed nets and 88 unchanged nets without wires to route

The route of round 2 started at 08:42. In its second iteration, at 09:29, it stopped with ``DRT-1231`` at ``g_egress[6].u_egress/g_entry[0].stored[54]$_DFF_P_/SE``, a scan-enable pin of a scan flop, as in every run since closure-margin; its net, ``net20434``, was listed and the route ran again in a new session with that net unrouted first, which left 899, 287, 267, 5 and 0 violations and wrote the round's layout at 10:32 (round 2 took 41 minutes to its route and 110 minutes in all).

Round 3, from 10:32:

.. code-block:: text

   eco slow: routed: setup 8.3 hold 19.3 ps
   eco slow: after the threshold swaps and resizes: setup 10.1 hold 19.3 ps   (1 swap)
   eco slow: repaired: setup 10.1 hold 19.3 ps            (no cell changed)
   eco fast: routed: setup 162.6 hold 4.8 ps             (mode func, 1 endpoint below 6)
   eco fast: repaired: setup 162.6 hold 8.0 ps           (5 cells changed)
   eco fast: routed: setup 176.5 hold -0.2 ps            (mode scan, 1 endpoint below 0, 10 below 6)
   eco fast: repaired: setup 176.5 hold 8.0 ps           (no cell changed)
   eco route: 10 changed nets and 39 unchanged nets without wires to route

The scan session read -0.2 ps with the nets that the func session had changed still unloaded, as ``flow/eco.tcl`` reads them before it routes globally, and +8.0 ps once their global routes were estimated, so it changed nothing. Each route so far took 20 to 30 ps of hold at FF from the repaired endpoints (+8.0 ps before the route of round 1, -22.0 ps after it; +8.0 before the route of round 2, +4.8 and -0.2 after it); the route of round 3 is the last, and only the sign-off reads the layout after it.

The route of round 3 ran from 11:07 to 12:03 and left 422, 197, 187 and 0 violations, with no pin without access. The ECO stage took 94 minutes for round 1 in the first session and 222 minutes for rounds 2 and 3 in the second (closure-guard: 150 minutes for all three).

The final stage wrote the layout with fill and its picture (``runs/closure-order.png``) at 12:10, and the views stage the views at 12:24; the sign-off started after it. Beside the sign-off, ``flow/final_timing.tcl`` ran by its command line on the final database with the views' parasitics, one mode and one corner a session, into a folder of its own (``runs/closure-order-pairs/``). Every pair is met both ways in both modes at both corners; the worst figures:

.. code-block:: text

   func slow: worst setup 10.2, TNS 0.0; worst hold 19.4
   func fast: worst setup 162.1, TNS 0.0; worst hold 4.8
   scan slow: worst setup 47.6, TNS 0.0; worst hold 19.4
   scan fast: worst setup 176.5, TNS 0.0; worst hold 4.8

Hold at FF, +4.8 ps on ``clk_core`` to ``clk_core``, is below the ECO's target of 6 ps: the last route took it from the +8.0 ps of round 3's repair, and no repair follows the last route.

The sign-off, ``signoff run signoff/fam.toml -j 8 --record`` inside ``make signoff``, ran from 12:24 to 14:35 UTC (131 minutes, against about 60 in closure-guard; its bench check alone took 74 minutes) and gave **SIGNOFF FAIL**:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 6825 s
           fail slew/func/SS: 2 pins over; worst u_credit/count[171]$_SDFF_PP0_/SI 0.3691 ns (at most 0.32), u_credit/landed_destination[26]$_DFF_P_/SI 0.3205 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_credit/count[171]$_SDFF_PP0_/SI 0.3511 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_credit/count[171]$_SDFF_PP0_/SI 0.3421 ns (at most 0.32)
           (the same pins in mode scan)
   SIGNOFF FAIL fam (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them lock, design, lvs, equiv, bench (16 of 16), coverage, mutants, gatesim (24 of 24), drc, slack (36 of 36), corners, macros, clocks, sdc, power, ir and routing. Its figures (``report.json`` of the run): setup +10.2 ps (func, SS), +47.6 ps (scan, SS); hold +4.8 ps at FF and +19.4 ps at SS in both modes; 51,197 cells after synthesis and 62,915 placed; utilization 59.1%; 555,964 µm of wire; power 43.9 mW; static IR drop 1.08% (7.6 mV); clock pin slew 53.5 ps; no route or DRC violation. The record check wrote these figures to ``runs/signoff.csv`` of the clone; the committed file keeps those of closure-guard, the signed-off layout that later runs are compared with.

The two pins are scan inputs of the credit unit, on the scan nets that the stitching runs between registers. The slow ECO sessions of rounds 2 and 3 each counted 2 slew misses on the layout as routed and 0 after ``repair_design``, which stopped at ``RSZ-0074`` both times, and neither session changed a cell, so the net-by-net repair found nothing to repair: the session read the misses as gone while the layout was unchanged. Round 1 counted 1 in its slow session and 0 after ``repair_design`` too. Why the count fell is not established. A probe on the final layout (``scripts/eco_slew_probe.tcl``, one session at SS, mode func, with the views' parasitics, 14:44 to 14:52 UTC) read the two pins through the ECO's steps:

.. code-block:: text

   probe extracted: u_credit/count[171]$_SDFF_PP0_/SI slew 369.071960, net port_buffer_net22531 wire cap 32.63
   probe extracted: u_credit/landed_destination[26]$_DFF_P_/SI slew 320.548431, net u_credit/_00891_ wire cap 22.68
   probe global route estimate: u_credit/count[171]$_SDFF_PP0_/SI slew 264.283936, net port_buffer_net22531 wire cap 30.08-30.08
   probe global route estimate: u_credit/landed_destination[26]$_DFF_P_/SI slew 283.540802, net u_credit/_00891_ wire cap 19.76
   probe extraction over the estimate: (both pins as extracted, 2 slew misses)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_credit/place13721/Y' and net 'u_credit/net13720' ...
   probe after repair_design: u_credit/count[171]$_SDFF_PP0_/SI slew 320.000000, net port_buffer_net22531 wire cap 32.63
   probe after repair_design: u_credit/landed_destination[26]$_DFF_P_/SI slew 320.000000, net u_credit/_00891_ wire cap 22.68
   probe after repair_design: 0 slew misses

The parasitics that the ECO reads are the extracted ones (the estimate alone would read 264.3 and 283.5 ps), and after ``repair_design`` stops at ``RSZ-0074`` the timer reads both pins at exactly the limit, 320.000 ps, with their wire capacitance unchanged and no cell changed. So the count after ``repair_design`` is not a reading of the layout: a repair that stops leaves the timer with slews clamped at the limit on the pins it had still to repair. The ECO has to take the pins to repair from its count before ``repair_design`` (or count again in a timer that ``repair_design`` has not touched); which internal state of the resizer holds the 320.0 ps was not looked into.

The project's scripts after the sign-off: the four-state reset simulation passed, and the scan shift through all sixteen chains of the final netlist passed (7,450 flops, a 64-bit pattern through each). The clock measures after the tree and at global route passed again in both modes at both corners. On the final layout (``scripts/clock_measure.tcl`` with the views' parasitics) every measure passed but two of ``clk_cfg``, in both modes:

.. code-block:: text

   FAIL func slow: clk_cfg insertion (ps)                          445.1  limit at most 420  u_clocks/u_cfg_sync/synced$_DFF_P_
   FAIL func slow: clk_cfg skew over 88 sinks (ps)                 108.1  limit at most 80   u_regs/data_pin[10]$_DFFE_PP_ to u_clocks/u_cfg_sync/synced$_DFF_P_
   FAIL func fast: clk_cfg skew over 88 sinks (ps)                  93.5  limit at most 80   (same pair)
   FAIL scan slow: clk_cfg skew over 88 sinks (ps)                 108.1  limit at most 80   (same pair)
   FAIL scan fast: clk_cfg skew over 88 sinks (ps)                  93.5  limit at most 80   (same pair)

The late register is the second flop of the ``clk_cfg`` reset synchronizer, which the ECO's slow session of each round feeds through a clock buffer of its own (``u_clocks/u_cfg_sync lies 0.4 um from its clock leaf's buffer``). At global route the same measure read ``clk_cfg`` insertion 418.8 ps. The sign-off's own clock check passed (16 of 16) on the same layout. How the ECO's buffer comes to put that flop 25 ps past the insertion limit, where closure-guard's ECO left the tree at 79.8 ps of skew, was not looked into. The per-pair timing of ``make signoff`` wrote four reports byte for byte equal to those run beside the sign-off (``runs/closure-order-pairs/``), and ``make divider_paths`` found no data path out of either divider in both modes at both corners and failed on both of its fault cases. The model check had not ended when this record was last changed.

What stays open
---------------

The final layout of closure-order is not signed off: two scan inputs of the credit unit are over the slew limit at SS (one of them at every corner), and hold at FF is below the ECO's target of 6 ps. On the final layout the project's clock measure also fails the ``clk_cfg`` insertion at SS and its skew at both corners, at the second flop of the reset synchronizer (above). When this record was last changed, at about 15:10 UTC on 2026-12-25, the model check, the last of the scripts, was running, and its result was not read; ``make signoff`` fails in any case on the sign-off and the clock measure. Closing the slew misses needs the ECO to take the pins to repair from its count before ``repair_design``, whose stop leaves them read at the limit (probe above), and a new ECO stage, route and sign-off, which did not fit in the session.

The detailed route took more than twice closure-guard's time, and its ECO route about as much again. The global route of closure-mend, with every net routed together, was never routed in detail, so which of the netlist and the order of the global route makes the difference is not known.
