place-soft: placed, with the credit stage 135 ps short
======================================================

The first complete run through detailed placement, on the working tree of 258dd04 at 18:00 UTC, which holds the hold queue head destination decoded in a register (``head_select``). The pin strips are made soft before detailed placement, as found in place-strips. Timing is from ``make reports``: mode func, slow corner, ideal clocks and placement parasitics.

.. code-block:: text

   | clk_core | clk_core |     -135.5 |   -14754.9 |      303 |       38.4 |       -6.4 |
   | ports    | clk_core |      -14.8 |     -315.6 |       42 |       10.3 |       -2.0 |
     -135.5  depth 23  buffers  5  hop 105.2 um  fanout   4  u_hold > u_credit > u_hold > g_egress[*].u_egress
             from u_hold/head_select[99]$_SDFFCE_PN0P_/QN
             to   g_egress[0].u_egress/published_wrap$_DFFE_PP_/D

Cause
-----

Every failing register path starts at the hold queue head: 92 endpoints in the egress queues (worst -135.5 ps), 208 in the hold queue (-81.3 ps) and 3 from the register port into the credit unit. The worst one crosses the credit region three times. ``head_select[99]`` sits at the south end (x 92, y 16 µm), the 128-input nonzero OR runs north to y 143 µm and back to y 113 µm, the pass decision of the hold queue is at x 80, y 66 µm, and the egress write enable goes on to x 124, y 181 µm. The credit unit has 34,000 of the 57,000 cells and fills the whole eastern region, so its counters spread over the full height of the core. The nets of 100 µm are driven by x6 buffers, and the path holds x1 and x2 gates, because the flow repairs only slew, capacitance and length before the clock tree stage. The 42 failing inputs are ``scan_en`` to scan-enable pins, at the end of a five-buffer tree to 6,800 sinks with its 500 ps budget.

Fix
---

In a separate session on this database, ``repair_timing -setup`` with ideal clocks brought the worst slack from -135.5 to +2.6 ps with 4 size-ups and 17 threshold swaps, and no buffers. The flow now repairs setup after detailed placement, and legalizes again, in the hook after detailed placement. Hold repair stays with the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair (separate session)
   * - Worst setup
     - -135.5 ps
     - +2.6 ps
   * - Total negative slack
     - -15,070.5 ps
     - 0
   * - Failing endpoints
     - 345
     - 0
   * - Cells changed
     -
     - 21 resized

Standard cells were 56,693 without taps (62,306 with them), SLVT 24.2% of cells, and cells, taps and macros covered 56.5% of the core. Global placement could not bring its routing congestion estimate below 1.18 (``GPL-0089``), so routability is open until a global route is run.
