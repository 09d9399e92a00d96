route-stock: global routing overflows over the macro columns
==============================================================

The first global route of the whole design, on the working tree of 1ab6c83 at 21:03 UTC, in a build folder of its own. It routes the placed database of place-ci after a clock tree built with the clock tree hooks as they stood at 20:45 UTC. Their timing repair was cut short in this run (setup on the worst endpoint for 100 iterations, then hold with a 5 ps margin), so that routing could start. Global routing ran without its own timing repair (``SKIP_INCREMENTAL_REPAIR=1``) and with the platform's layer adjustment of 25% on M2 to M7.

.. code-block:: text

   M4              556201        148060           26.62%             1 /  0 /  4
   M5              613987        255956           41.69%             1 /  1 / 28
   M6              462061        117744           25.48%             1 /  1 / 45
   Total          3362725       1207510           35.91%             3 /  2 / 77
   [INFO GRT-0018] Total wirelength: 823392 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The router gave up after its 30 extra rounds with 77 overflows, and the step took 21 minutes.

Cause
-----

Every overflow in the congestion reports is horizontal, and all of them lie over macros. After 5 rounds 1,139 of the 1,146 reported cells were horizontal, and after 30 rounds the 11 that remained sat over the striping map (x 93.6 to 110.3 µm) and over ways 5 and 6 of the eastern way column (x 60.9 to 77.6 µm), between y 80 and 120 µm. Their nets belong to the credit counters and the hold queue.

.. list-table:: Reported overflows by place after 5 rounds
   :header-rows: 1

   * - Region (µm)
     - Over
     - Overflows
   * - x 90 to 110, y 80 to 120
     - striping map
     - 806
   * - x 60 to 80, y 80 to 120
     - ways 5 and 6
     - 209
   * - elsewhere
     -
     - 131

The macros block M1 to M4, so a net that crosses a macro column from east to west has only M6 as a horizontal layer there. The credit counters fill the eastern region and also the stripe and compare channels on the other side of the macros (``place.png``), and their nets cross the table column and the eastern way column in large numbers. With the platform adjustment and the M6 straps, a routing cell over a macro kept 6 horizontal tracks, against the 7 nets that the reports list in most of them. Over the core as a whole M6 was about a quarter used.

Fix
---

The layer adjustments are set in the hook before global routing (``flow/route.tcl``), and M6 keeps its whole capacity while M2 to M5 and M7 keep the platform's 25%. The platform file is read at the floorplan and during placement too, and is left as it is. In a separate global route of the same database, with the same adjustments and 2 threads, the router needed 7 extra rounds and finished in 40 s without overflow. The next run, route-first, is the flow with this hook.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform adjustment
     - M6 whole
   * - Overflow
     - 77 (failed)
     - 0
   * - Extra rounds
     - 30
     - 5
   * - Wire length (mm)
     - 823.4
     - 720.6
   * - Global routing step (min)
     - 20.7
     - 4.9

The second column is from route-first. Timing was not reported for this run, because the global route failed.
