egress-depth: choice of the egress queue depth
==============================================

``EGRESS_DEPTH`` may be 4 to 8 and is set to come nearest the estimate of about 50,000 placed cells without missing a target. The first synthesis was made by ``make synth`` on the RTL of commit 0c7d453 at the planned depth of 6.

.. code-block:: text

   === design hierarchy ===
       53844 1.42E+04 fam
       32817 3.73E+03 fam_credit$fam.u_credit
        1523  242.218 fam_egress$fam.g_egress[0].u_egress    (eight alike)
        2755   402.67 fam_hold$fam.u_hold
        2311  336.813 fam_xlate$fam.u_xlate
        7831  2283.52   DFFHQNx1_ASAP7_75t_L
   Chip area for top module '\fam': 14157.737880

The 128 credit counters take 61% of the cells. Each selects its return total, adds it, saturates and decrements in one update, about 250 cells a counter, and none of that can be dropped. Placement adds repair buffers, so the smallest depth comes nearest the estimate, and 4 was tried first. Synthesis and placement at 4 are the run place-soft. The workload run of the bench then gave 999 requests per 1000 cycles, under the limit of 1000, because bursts to one link fill its queue at twice its drain rate and a queue of 4 entries, each busy four or five core cycles per header, stalls the hold queue. The same bench at 5, in a scratch copy with the bench's depth constant changed to match, gave 1000.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells after synthesis
     - Placed cells without taps
     - ``throughput_milli``
   * - 6
     - 53,844 (commit 0c7d453)
     - not placed
     - 1000
   * - 4
     - 52,143
     - 56,693 (place-soft)
     - 999
   * - 5
     - 52,939 (commit a1e4114)
     - 61,555 (place-ci, after setup repair)
     - 1000

The depth is 5, the smallest that holds the throughput limit. The block is above the estimate at every accepted depth, and no function was cut to approach it. Setup repair at placement adds most of the difference between the synthesized and the placed count at depth 5: it resized 1,425 cells and added 85 buffers in place-ci, and the rest are the buffers of the flow's design repair.
