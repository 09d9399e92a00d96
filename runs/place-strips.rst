place-strips: detailed placement stopped on the pin strips
==========================================================

The first run through placement, by ``make place NUM_CORES=8``, on the working tree of 258dd04 at 17:37 UTC (``EGRESS_DEPTH`` 4). Synthesis, floorplan and global placement completed, and detailed placement stopped at its own legality check.

.. code-block:: text

   outline: cells 6420.3 um2, macros 7383.6 um2, core 144.72 x 181.44 um, utilization 52.57%
   scan swap: 6679 flops now SDFH, 2 clock generation flops kept: u_clocks/u_link_divider u_clocks/u_cfg_divider
   [WARNING DPL-0004] Placed in rows check failed (1952).
    PHY_EDGE_ROW_100_2_Left_716
    TAP_TAPCELL_ROW_64_2_4865
   [ERROR DPL-0033] detailed placement checks failed.

Cause
-----

The 1,952 cells are the end caps and taps (624 left, 1,016 right, 312 taps) that stand inside the 3 µm strips of 50% density along the pin edge of each macro. The detailed placer takes every placement blockage as hard, whatever its density, so the fixed cells in a strip count as off their rows, and every logic cell would have been pushed out of the strips. Global placement had kept to the 50% limit: the cells in the strips covered 1% to 18% of their area, part of which is the macro halo.

Fix
---

A hook before detailed placement makes the strips soft, once global placement has used them. In a separate session on the resized database of this run, the same change legalized all 54,367 cells with no violation and a largest move of 8.2 µm (10.5 µm with hard strips). The next run, place-soft, carries the hook.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hard strips
     - Soft strips (separate session)
   * - Cells off their rows
     - 1,952
     - 0
   * - Largest legalization move
     - 10.5 µm
     - 8.2 µm
   * - Worst setup, slow corner
     - -307.0 ps (global placement)
     - -302.4 ps
   * - Failing endpoints
     - 1,247
     - 1,243

In the legalized copy every failing endpoint started at the hold queue head and ran through the 128-to-1 counter select, the pass decision and the counter update of the credit stage, 28 to 30 cells deep. The RTL has since replaced that select with a decoded head destination. Hold repair, routing and the sign-off checks were not run on this database.
