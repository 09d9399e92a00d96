route-first: the first routed database
======================================

The flow of route-stock with the layer adjustments of ``flow/route.tcl`` (M6 at its whole capacity over the macro columns), on the same clock tree database, in a build folder of its own on 8 threads. The hooks are those of commit da46043.

.. code-block:: text

   Total          3584019       1048181           29.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 720616 um
   [INFO DRT-0199]   Number of violations = 26916.      (initial iteration)
   [INFO DRT-0199]   Number of violations = 215.        (3rd optimization iteration)
   [INFO DRT-0199]   Number of violations = 0.          (7th, stubborn tiles)
   Total wire length = 607951 um.
   Total number of vias = 757431.
   Elapsed time: 1:16:33[h:]min:sec. CPU time: user 32682.91 sys 957.05 (732%). Peak memory: 24189904KB.

Global routing finished without overflow in 4.9 minutes, and detailed routing ended with no violation after seven iterations. Detailed routing took 1 hour 17 minutes and 24 GB, so two such runs can't share the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0
   * - Detailed route violations
     - 0
   * - Wire length
     - 608 mm
   * - Vias
     - 757,431

The ECO stage (``make eco``) extracted the routed layout and timed it before repairing anything:

.. code-block:: text

   [WARNING STA-1652] .../5_2_route.spef line 153049, pin clock_pad28530:31 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.
   eco: routed: slow setup -262.9 hold 5.9, fast setup 101.4 hold -66.2 ps
   eco: 2159 setup and 838 hold endpoints below their margins
   eco: too many misses for an ECO, nothing repaired

These figures are not a result. Fill with plain filler cells of all three thresholds and the GDS merge then completed (``make final``), and ``route.png`` in this folder is the routed layout drawn from that GDS. The timing repair was skipped, so the GDS carries the misses above. Over a thousand parasitic records name pins of the clock balancing pads that the timer did not find, so those nets are timed without their wires, and the clock tree under this route had its timing repair cut short (route-stock). The cause of the name mismatch, a full repair after the tree, the hand-off views and the whole sign-off run are open, and antenna, DRC and LVS are not known.
