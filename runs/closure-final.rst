closure-final: one make signoff of the final commit in a fresh clone
=====================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of 205e87f, with an empty build folder, started at 14:12 UTC on 2026-12-22. Unlike closure-swap, whose clone was brought forward before its ECO stage, this run builds every stage from one commit. The commits after 205e87f change records and documents only, none of them an input of a stage.

Sign-off
--------

The run's ``signoff run signoff/fam.toml --record`` on its final layout, from 16:56 to 17:43 UTC, gave **SIGNOFF PASS**: 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable (record, because the run wrote ``runs/signoff.csv``). Its figures are those of the release run on closure-swap's layout: setup +6.06 ps, hold +0.54 ps, power 43.886 mW, wire length 523,934 µm, 50,856 cells after synthesis. ``runs/signoff.csv`` now holds them in place of closure-clean's. This is the sign-off from one ``make signoff`` of one commit in a clean checkout that the closure work asked for.

The project's scripts that ``make signoff`` runs after the sign-off all passed: the four-state reset simulation (``RESET_X PASS``), the scan shift of the final netlist (16 chains, 7,449 flops, a 64-bit pattern through each), the clock measures after the tree, at global route and on the final layout in both modes at both corners (every figure within its limit), the per-pair timing, the divider-path check with its two fault cases, and the model check at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) with its fault case. ``make signoff`` ended at 17:59 UTC with exit status 0, after 227.5 minutes.

State at 16:58 UTC
------------------

The run stood in its final stage (fill, GDS and views), with the sign-off run and the project's scripts still to come. Every stage so far ran once and gave what it gave in closure-swap:

.. code-block:: text

   stage                      closure-final           closure-swap
   synthesis                  14:12 to 14:14          02:43 to 02:45
   floorplan database         md5 0f619483...         md5 0f619483... (the same file)
   placement, tree            to 14:26                to 02:57
   global route               to 14:36                to 03:08
   detailed route             14:36 to 15:26          03:59 to ... (48 min)
     wire length              523,907 um              523,907 um
   ECO, three rounds          15:26 to 16:48          03:59 to 05:20
     log lines of eco.tcl     md5 c642e8cd...         md5 c642e8cd... (every line the same)
     ECO routes               31 changed + 27 unchanged nets, 0 violations; 2 nets, 0 violations; none

The ECO lines compared are every line of ``flow/eco.tcl`` and ``flow/eco_route.tcl`` that starts with ``eco``: slacks before and after each repair, swaps, changed cells and nets, routed nets and violations. Their equality with closure-swap is what the fixed thread count promises; the verdict of the sign-off run on this layout was not yet known when this record was written.

Hold margin inside the block and the clock pin's transition
-----------------------------------------------------------

The worst hold slack at register endpoints inside the block is small: +1.8 ps in mode ``func`` and +0.5 ps in mode ``scan`` at FF on the final layout of closure-swap. A chip that times the block flat drives ``clk_core`` from its own tree rather than from the driving cell of the block's constraints. ``scripts/clock_pin_hold_probe.tcl`` timed hold on closure-swap's final database with the fast SPEF, one mode a session, at 2 threads:

.. code-block:: text

   PROBE func fast clock pin driving: internal endpoints worst hold 1.81 ps
   PROBE func fast clock pin 0: internal endpoints worst hold 1.81 ps
   PROBE func fast clock pin 60: internal endpoints worst hold 1.81 ps
   PROBE scan fast clock pin driving: internal endpoints worst hold 0.54 ps
   PROBE scan fast clock pin 0: internal endpoints worst hold 0.54 ps
   PROBE scan fast clock pin 60: internal endpoints worst hold 0.54 ps

(all lines in ``closure-final/clock_pin_hold_probe.txt``). The slack did not move between the driving cell and input transitions of 0 to 60 ps, as expected where launch and capture share the path from the pin and the clock reconvergence credit removes it. The probe did not read the pin's slew back, so it does not show that each setting reached the pin; it is a weak check. Other effects of a top, such as its own extraction around the block's edge, were not probed. The margin is listed as open: the block leaves no margin for a top whose flat timing reads internal hold a few ps worse than the block alone.
