place-repair: setup repaired at placement
=========================================

The first run with setup repair after detailed placement, on the working tree of 258dd04 at 18:28 UTC. The flow is that of place-soft with the repair hook added, on newer RTL. The tools took 13 minutes from synthesis to the placed database on 8 threads, 5 of them in global placement.

.. code-block:: text

   outline: cells 6763.0 um2, macros 7383.6 um2, core 146.88 x 183.60 um, utilization 52.46%
      0* | ... |  -21.404 | ... |     26 | u_credit/saturated_group\[11\]$_SDFF_PP0_/D
   final | ... |    0.879 | ... |      0 | u_credit/count\[825\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   slow corner: worst setup 0.9, TNS 0.0, 0 failing endpoints; worst hold 10.3 slow, -5.5 fast

The repair removed 2 buffers, inserted 2, swapped 4 cells to a lower threshold and swapped pins on 5, and the cells moved at most 0.2 µm in the legalization after it.

.. list-table:: Worst slack per clock pair, ps
   :header-rows: 1

   * - Launch
     - Capture
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``clk_core``
     - ``clk_core``
     - 4.2
     - 38.3
     - -5.5
   * - ``clk_core``
     - ``clk_link``
     - 245.6
     - 93.7
     - 45.6
   * - ``clk_link``
     - ``clk_core``
     - 0.9
     - 156.8
     - 70.0
   * - ``clk_core``
     - ``clk_cfg``
     - 293.6
     - 69.2
     - 29.0
   * - ``clk_cfg``
     - ``clk_core``
     - 464.5
     - 108.1
     - 51.8
   * - ``clk_link``
     - ``clk_link``
     - 1227.7
     - 39.3
     - 13.6
   * - ``clk_cfg``
     - ``clk_cfg``
     - 3319.9
     - 39.1
     - 13.4
   * - inputs
     - ``clk_core``
     - 5.6
     - 10.4
     - -2.0
   * - ``clk_core``
     - outputs
     - 67.7
     - 91.4
     - 42.6

No path joins ``clk_link`` and ``clk_cfg`` in either direction. Standard cells were 54,379 without taps and 59,992 with them, SLVT 28.0% of cells, and cells, taps and macros covered 55.8% of the core.

On this database both modes passed the placed-design check, the early sign-off run ended at SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed, and the floorplan check passed. The floorplan check failed on each of the three faults of its test case once the case turned the way in place (it had stopped on ``ODB-0360``, a FIRM macro that can't be turned). Hold is repaired with the clock tree and was not. The setup margins of 0.9 and 4.2 ps are what a repair to zero leaves, and the clock tree will move them.
