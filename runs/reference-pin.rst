reference-pin: which register the port budgets count from in the project's own timing
======================================================================================

closure-margin left one question open: the project's per-pair timing (``flow/final_timing.tcl``) read the hold of the input ports 2.8 ps (mode ``func``) to 6.4 ps (mode ``scan``) higher at FF than the sign-off did, and the ECO, which reads them the same way, left two input ports at +5.0 to +5.9 ps in the sign-off against its 6 ps target. This record finds the cause and the change that removes it. It is an analysis of closure-margin's databases on scratch copies, not a run of the flow, and has no row in the runs table.

The cause
---------

The constraints give every port budget ``[at_mean_arrival CLOCK]``, which after the tree names, as the reference pin of the input and output delays, the register whose clock arrival is nearest the mean of the clock's registers at every corner. The register is chosen when the constraints are read, from the clock arrivals of that moment. ``flow/final_timing.tcl``, ``flow/eco.tcl`` and ``flow/hold.tcl`` read the constraints before any parasitics, so the register was chosen on unloaded clock nets, and it lay a few ps away from the mean once the parasitics were read. ``flow/views_sdc.tcl``, which writes the constraints of the views, already read the parasitics first.

The probe on the final layout
-----------------------------

``scripts/reference_pin_probe.tcl`` reads closure-margin's final database and its extracted parasitics at FF (``fam_fast.spef`` of its views), in one mode a session, with the constraints read before the parasitics as ``flow/final_timing.tcl`` did (``sdc_first``) or after them (``spef_first``), and prints each chosen register's clock arrival against the mean and the worst hold of the input ports.

.. list-table:: Reference register against the mean clock arrival at FF, closure-margin final layout (ps)
   :header-rows: 1

   * - Clock, mode
     - Mean
     - Constraints first
     - Parasitics first
   * - ``clk_core``, func
     - 172.71
     - +2.18
     - +0.00
   * - ``clk_link``, func
     - 196.39
     - -9.01
     - -0.00
   * - ``clk_cfg``, func
     - 195.98
     - -3.00
     - +0.08
   * - ``scan_clk``, scan
     - 177.07
     - +7.36
     - +0.00

.. list-table:: Worst hold of the input ports at FF (ps)
   :header-rows: 1

   * - Mode, path
     - Constraints first
     - Parasitics first
     - Sign-off of closure-margin
   * - func, ``scan_in[6]`` to ``u_hold/g_store[0].stored[69]``
     - +8.23
     - +5.38
     - +5.4
   * - scan, ``scan_in[6]`` to ``u_hold/g_store[0].stored[69]``
     - +11.43
     - +5.01
     - +5.0

With the parasitics read first, the project's session reads the sign-off's figures. A reference register later than the mean made the budgets of ``clk_core`` and ``scan_clk`` count from a later edge, so hold at those inputs read 2.2 and 7.4 ps better than it is; for the ports on ``clk_link`` and ``clk_cfg`` the register was early, and their hold read 3 to 9 ps worse than it is (``g_egress[7].u_egress/return_destination[6]``: +10.59 against +18.93 ps in mode func).

At global route and after the tree
----------------------------------

The same order in ``flow/hold.tcl`` was probed on closure-margin's global-route database in mode func at FF, with the parasitics of the global routes estimated before the constraints and again after them (``estimate_parasitics -global_routing``): the reference register of ``clk_core`` moved from 1.67 ps after the mean to 0.00, that of ``clk_link`` from 10.05 ps before it to 0.02 after, and that of ``clk_cfg`` from 3.86 ps after it to 0.08 before; the worst setup and hold between registers were the same to 0.01 ps in both orders, and the input ports moved as the references did (``u_ingress/request_header[59]`` +10.06 to +8.82 ps, ``g_egress[7].u_egress/return_count[3]`` +10.68 to +19.81 ps).

After the tree, on closure-margin's tree database, the placement estimate made before the constraints, and again after them, gave other clock arrivals than the flow's one estimate after them (mean of ``clk_core`` 179.70 against 179.06 ps at FF) and other slacks between registers (worst setup in ``clk_core`` +373.14 against +380.56 ps); reading the constraints twice, first as before the tree, chose the register of the unloaded nets again. The estimate of the placement needs the clocks to find the clock nets, so after the tree the order stays, and the reference there is chosen on unloaded clock nets; the sessions at global route and in the ECO choose it again.

The ECO session
---------------

The fast session of the ECO's first round in mode func (``flow/eco.tcl`` on closure-margin's ``5_3_eco_1_slow.odb``, its parasitics and its list of changed nets, at three threads) was run with both orders on scratch copies:

.. list-table::
   :header-rows: 1

   * - Order
     - Routed hold at FF
     - Hold endpoints below 0 and below 6 ps
     - Repaired to
     - Cells changed
   * - constraints first (0ab6d85)
     - -12.6 ps
     - 2 and 9
     - +8.0 ps
     - 36
   * - parasitics first
     - -14.4 ps
     - 2 and 10
     - +8.0 ps
     - 39

The session with the constraints first repeated closure-margin's own fast session (-12.6 ps, 9 below 6 ps, 36 cells); the one with the parasitics first found one endpoint more below the target and repaired it. Neither session was routed or carried further.

The per-pair timing
-------------------

``flow/final_timing.tcl`` with the change, run on closure-margin's final layout at FF in both modes, reads every row between registers as before, and the port rows as follows (hold, ps):

.. code-block:: text

   pair                 func FF: before  after    scan FF: before  after
   ports    -> clk_core             8.2    5.4                11.4    5.0
   ports    -> clk_link            10.6   13.8                22.5   16.1
   ports    -> clk_cfg             10.9   13.6                16.4   10.0
   clk_core -> ports               50.0   52.9                45.8   52.3

The input ports on ``clk_core`` now read the sign-off's +5.4 and +5.0 ps.

The change
----------

``flow/final_timing.tcl`` and ``flow/eco.tcl`` read the extracted parasitics before the constraints, and ``flow/hold.tcl`` at global route estimates the global routes' parasitics before them; each reads or estimates them again after the constraints, whose output loads count only from the next read. The change alters the hold sessions at global route and with them every stage from global route on. It has not been run through ``make signoff``: the release run of 0ab6d85 has the old order, and its per-pair timing of the input ports reads as closure-margin's did.
