place-ci: the CI checks on the committed RTL
============================================

The run behind ``make ci NUM_CORES=8``, started with an empty ``HOME`` (``env -i HOME=... PATH=$PATH``), on the RTL of a1e4114 (``EGRESS_DEPTH`` 5) and the flow of place-repair. It took 22 minutes from synthesis to the last check, on 8 threads.

.. code-block:: text

   outline: cells 6910.3 um2, macros 7383.6 um2, core 146.88 x 183.60 um, utilization 53.00%
   scan swap: 7285 flops now SDFH, 2 clock generation flops kept: u_clocks/u_link_divider u_clocks/u_cfg_divider
   PASS func: constraints match, endpoints constrained, 10 macros legal, supplies connected
   PASS scan: constraints match, endpoints constrained, 10 macros legal, supplies connected
   SIGNOFF PARTIAL fam (not signed off): 5 passed; not run: design, bench, ...
   PASS floorplan: utilization 53.00%, core 146.88 x 183.60 um, macros in columns with halos, pins on their edges
   PASS check_floorplan fails on each fault of tests/cases/floorplan_faults.tcl

The early sign-off run passed lock, placement (taps), exceptions, constrained and sdc. Its one note is that the three reset inputs are timed by their ``set_max_delay`` of 400 ps alone, which is how the constraints treat asynchronous resets.

Nested make
-----------

The ``make ci`` of place-return had passed every check up to the floorplan faults when a new ``fam.sv`` arrived. The faults check called ``make check_floorplan`` again, and that nested make saw the changed RTL and restarted synthesis, with its output sent to ``/dev/null``. The run was stopped. Both floorplan checks now call the tool directly, so that one ``make ci`` judges one database, and the faults check deletes its old log first, so that a check that never ran can't pass on an earlier log.

Timing
------

Setup repair after detailed placement took the worst slack from -215.8 to -33.9 ps. It resized 1,425 cells (1,005 of them to a lower threshold), added 85 buffers and removed 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, ``clk_link`` to ``clk_core``
     - -33.9 ps, one endpoint
   * - Worst setup, ``clk_core`` to ``clk_core``
     - -32.4 ps, the same endpoint
   * - Other pairs and port budgets
     - all met, the least +9.2 ps (inputs to ``clk_core``)
   * - Hold before the tree
     - +10.3 ps slow, -5.3 ps fast
   * - Standard cells
     - 61,555 without taps, 67,168 with 5,613 taps and end caps
   * - SLVT share
     - 24.7% of cells
   * - Cells, taps and macros over the core
     - 58.6%

The endpoint is ``u_hold/head_nonzero``. Both paths come from the credit returns (``g_egress[0]`` ``return_destination`` and ``u_credit`` ``fold_valid``), pass 24 to 27 cells and cross about 100 µm of the credit region in one hop. Hold, routing and the groups of the full sign-off run were not run. Global placement again stopped at a routing congestion estimate of 1.15 (``GPL-0089``).
