eco-rules: the ECO repairs the design-rule misses that repair_design leaves
==========================================================================

In closure-sync one pin, ``place13094/A``, stayed at 348.6 ps of slew at SS against 320 through the second and third rounds of the ECO and failed the sign-off. Each slow session counted it, but its ``repair_design`` stopped at ``RSZ-0074`` (a global route of another net that misses a pin), as it does in every session of every run, so nothing repaired it.

The change
----------

After ``repair_design``, ``flow/eco.tcl`` now reads every pin over the slew or capacitance limit from ``report_check_types -violators``, stops the session if a line that names a miss cannot be read or if the count differs from the timer's own, and repairs the misses one net at a time: first the resizer's repair of that net alone (``rsz::repair_net_cmd``, the per-net step of ``repair_design``), and where the net still misses a rule, its driver sized up within its function and threshold voltage, one step at a time, at most four, among the cells that the flow may use. The cells that this changes are legalized and their nets routed again like any other repair of the session.

When no pin misses a rule after ``repair_design``, as in every session of closure-refpin, the new step does nothing, so the flow of the release is unchanged where its layout had no miss.

A hook for a case under ``tests/cases/`` sits just before the new step, as in ``scripts/clock_measure.tcl``. ``tests/cases/eco_slew_miss.tcl`` plants a miss there: it takes the placement repair buffer whose output net spans the widest box of pins and sizes it down to BUFx2 of its threshold voltage.

The case run
------------

One slow session of ``flow/eco.tcl`` (mode func, round 1, no swap list) with ``CASE=tests/cases/eco_slew_miss.tcl``, on the routed layout of the run closure-repro (``5_2_route.odb``) and its extracted parasitics, with outputs in a scratch folder, from 00:09 to 00:24 UTC on 2026-12-24 at 2 threads, with the code of this commit. The session printed:

.. code-block:: text

   eco slow: routed: setup -11.5 hold -36.9 ps
   eco slow: 12 setup and 2 hold endpoints below 0 ps, 2 hold endpoints below 6 ps, 0 slew and 0 capacitance misses
   eco slow: repair_design stopped: RSZ-0074
   eco slow: after repair, 0 slew and 0 capacitance misses
   case: place13018 from BUFx5_ASAP7_75t_L to BUFx2_ASAP7_75t_L, output net over 158.2 um
   case: 16 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0055] Inserted 2 buffers in 1 nets.
   eco slow: after the repair of 1 nets, 0 slew and 0 capacitance misses
   eco slow: repaired before routing: setup 5.4 hold 13.9 ps

The 16 planted misses, all on the net of ``place13018``, were repaired by the per-net repair with two buffers, and the session went on to legalize, list the nets to route and write its database. The session did not route; the sign-off of a layout that carries the change has not been run.

A first try of the same session, at 23:52, stopped in the case script, which read the length of a routed wire with ``dbWire getLength``; in this OpenROAD's Tcl that returns a pointer, not a number. The case now spans the net's pins instead, and ``scripts/clock_tree_probe.tcl`` does the same.

What was not exercised
----------------------

- The second step, the driver sized up, was not reached: the per-net repair took every planted miss. Nothing in this record shows that step working.
- A miss on a net whose own global route misses a pin, where the per-net repair would stop at ``RSZ-0074`` too, was not planted.
- The parsing of ``report_check_types`` was also run with a slew limit of 200 ps on the tree database of closure-repro under placement estimates: 355 pins listed, equal to the timer's count, and the per-net repair of three of their nets inserted buffers and resized a cell without an error.
