RTL freeze
==========

The RTL is frozen at commit a1e4114 (2026-12-20), with ``EGRESS_DEPTH`` 5. No file under ``rtl/`` or ``sim/`` and no line of ``design.json`` has changed since, and every flow run from place-ci on was made from this RTL. A later change to the RTL needs a reason from a timing or sign-off report, a review finding or a failing test, and is listed in the table at the end with the line that asked for it.

Verification at the freeze
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Commit
   * - Bench, eleven runs
     - all pass, ``throughput_milli`` 1000, ``latency_cycles`` 10
     - a1e4114
   * - Coverage of lines and branches
     - 100% and 100%, with no exclusion
     - a1e4114
   * - Mutants over all modules, and in control logic
     - 30 of 30, and 20 of 20
     - e4b30d7 (bench checks added, RTL unchanged)
   * - Four-state reset simulation
     - passes, and fails with the resets withheld
     - a1e4114

The figures come from ``signoff run signoff/fam.toml --only design,bench,mutants,coverage`` and ``make reset_x reset_x_faults``, which CI runs on every commit.

Frozen files
------------

The blob hashes below are those that ``git ls-tree a1e4114 rtl/`` prints, cut to 12 digits.

.. list-table::
   :header-rows: 1

   * - File
     - Blob
   * - ``rtl/fam.sv``
     - e9755b5896cc
   * - ``rtl/fam_clock_gate.sv``
     - a2fa6c381043
   * - ``rtl/fam_clock_mux.sv``
     - 809412dba7e5
   * - ``rtl/fam_clocks.sv``
     - 5e7244cac727
   * - ``rtl/fam_credit.sv``
     - 0ab82a524247
   * - ``rtl/fam_egress.sv``
     - 8d512839bcf5
   * - ``rtl/fam_hold.sv``
     - 9a9c386eb7dc
   * - ``rtl/fam_ingress.sv``
     - c365cd7130ba
   * - ``rtl/fam_linkstate.sv``
     - e5e114b364ff
   * - ``rtl/fam_regs.sv``
     - 44f1e4057ce2
   * - ``rtl/fam_sram_128x64.sv``
     - c7a8178c283c
   * - ``rtl/fam_sram_256x128.sv``
     - a5880af0cd70
   * - ``rtl/fam_sram_256x64.sv``
     - 0fb1aa4a279b
   * - ``rtl/fam_stripe.sv``
     - 8f984f02ba7a
   * - ``rtl/fam_sync.sv``
     - c2b632a2b430
   * - ``rtl/fam_xlate.sv``
     - 20694adf3144

Changes after the freeze
------------------------

Three changes were made after route-repair, each for setup failures of its routed database. ``EGRESS_DEPTH`` stays 5.

.. list-table::
   :header-rows: 1

   * - Change
     - Report line
     - Files
   * - Credit returns land in core registers (``landed_*``) that copy the link registers on every core edge with nothing in front, and a copy of ``link_strobe`` one edge later marks them. All credit logic reads only core registers, so a return is applied one core cycle later.
     - route-repair, ``clk_link`` to ``clk_core``, and the sign-off line below
     - ``rtl/fam_credit.sv``
   * - ``head_kept``, ``head_taken`` and ``next_kept`` come from tests of the registered counts through the 128-way select, and from 7-bit compares of the head's and the next entry's destination with the returns and the load, in place of the 128-way select of the counters' next flags.
     - route-repair, ``clk_core`` to ``clk_core``, and credit-fold
     - ``rtl/fam_credit.sv``, ``rtl/fam_hold.sv``, ``rtl/fam.sv``
   * - Egress room reads a core copy of ``{read_wrap, read_index}`` taken on every core edge. A pop frees its entry two core edges later instead of one.
     - route-repair, ``clk_link`` to ``clk_core``
     - ``rtl/fam_egress.sv``

.. code-block:: text

   route-repair, worst slack per clock pair on the routed database (launch, capture, setup slow, failing)
     clk_link  clk_core  -188.2  789   (768 endpoints from g_egress[*].u_egress/return_destination[*], 21 from g_egress[*].u_egress/read_index[*])
     clk_core  clk_core  -136.0   75
   route-repair, sign-off
     fail setup/func/SS: -0.18817 ns (at least 0), g_egress[3].u_egress/return_destination[6]$_DFF_P_/QN to u_hold/head_nonzero$_DFF_P_/D; 930 of 22769 endpoints miss, by 29.21 ns in all
   credit-fold, after the tree's repair
     from fold_total through the adder and the 128-way non-zero reduction into u_hold/head_nonzero (-74.0 ps)

The new flags were proven bit-identical to the old ones by formal equivalence, both with the landing registers. The reference is ``fam_credit`` with only the landing registers added, and both sides take ``head_select`` and ``next_select`` as the decode of the destination inputs. ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` in Yosys 0.69 with ``read_slang`` proved all 7,598 ``$equiv`` cells (11 minutes). A second proof cut all 159 registers into free inputs and compared outputs (``expose -evert-dff``, ``miter -equiv``, ``sat -prove-asserts``) and reported ``SAT proof finished - no model found: SUCCESS!``. The same proof found each of three faults put into copies of the new logic. That ``head_select`` is the decode of the head's destination from the second edge after a reset was proven on ``fam_hold`` by k-induction (SymbiYosys, stored entries left free).

.. list-table:: Bench and synthesis, frozen RTL against the changed RTL
   :header-rows: 1

   * - Check
     - Frozen
     - Changed
   * - ``signoff run --only lock,design,bench``, eleven runs
     - all pass
     - ten pass, ``credits`` fails (below)
   * - ``throughput_milli``, ``latency_cycles``
     - 1000, 10
     - 1000, 10
   * - cells after synthesis (credit counters)
     - 52,939 (32,671)
     - 50,905 (30,613)
   * - E9 head flag, synthesized netlist, slow corner, ideal clocks (delay, slack)
     - 787.1 ps, 174.6 ps
     - 712.6 ps, 249.1 ps
   * - worst path from the returns into ``u_hold/head_nonzero``
     - 746.9 ps, 214.9 ps
     - 523.5 ps, 430.5 ps
   * - worst path from ``clk_link`` into ``clk_core``
     - 790.4 ps, 170.9 ps (``read_index`` to a counter)
     - 110.1 ps, 843.8 ps (``read_index`` to ``read_copy_index``)
   * - worst path inside ``clk_core``
     - 787.1 ps, 174.6 ps (``table_select`` to ``head_nonzero``)
     - 744.9 ps, 204.7 ps (``write_index`` through the room check to a counter)

That run was made before the bench followed the new timing. The ``credits`` run stopped at its first failure, on the timing of a starved head, which the old bench expected one core cycle earlier:

.. code-block:: text

   BENCH FAIL starved head at destination 43: request 1 of 4 reached lnk1 at edge 61392, expected 61390 (return captured at edge 61386) (test credits, core edge 61396)

The bench and the reference model were then brought to the two-step rule of the specification (commit e601436), with directed cases for loads and decrements in each step and for the review cases of ``doc/design_review.rst`` (commit c27ad93). With them all eleven runs pass (``signoff run --only lock,design,bench``), with ``throughput_milli`` 1000 and ``latency_cycles`` 10.

The throughput of the workload run at the current depth of 5 did not change. A depth of 4 was not run again.

Paths from ``clk_link`` and ``clk_cfg`` registers into ``clk_core`` registers were listed from a generic Yosys netlist (``read_slang``, ``flatten``, ``techmap``) by tracing each core register's fan-in. On the frozen RTL the ``clk_link`` ones start at ``return_valid``, ``return_destination``, ``return_count``, ``read_index`` and ``read_wrap`` and pass 2 to 44 gates. On the changed RTL every one of them reaches a plain core flop with no gate between. The ``clk_cfg`` ones are unchanged. They start at ``handover``, ``write_pin``, ``address_pin`` and ``data_pin`` of ``fam_regs`` and pass up to 15 gates into the core side of the register port.

The reset rule of Cowra-FAM interface, Resets, was checked on ``fam_clocks`` with SymbiYosys (bounded to 24 core edges, any two-state start, at most one realignment of the divider). Edges are counted from the first core edge after the reset input fell.

.. list-table:: First core edge from which the ports are low
   :header-rows: 1

   * - Case
     - NoC
     - Link
     - Register port
   * - one reset input falls while the divider runs
     - 3
     - 9
     - 15
   * - power-up with every reset input low
     - 3
     - 13
     - 13

A four-state simulation under Icarus gives the link ports low from edge m + 6 and the register port from edge m + 10 after a release at edge m, whichever inputs are released.

The four-state reset check passes on the changed RTL (``make reset_x``, and ``make reset_x_faults`` fails as it must). Placement, routing and sign-off of the changed RTL are in the run record ``closure``.

A fourth change after closure, for a failing bench case:

.. list-table::
   :header-rows: 1

   * - Change
     - Report line
     - Files
   * - The error queue has five entries (``ERROR_DEPTH`` 5, a top-level parameter passed to ``fam_ingress`` and ``fam_hold``), with pointers modulo five and a registered fill count. An entry's credit returns through the push register, the queue write, the response register, the pop and the taken register, five core edges in all, so four entries let a burst of failed requests leave at four in five cycles.
     - ``BENCH FAIL error_burst: first gap in the error responses at edge 783, where no response is loaded`` (closure, the listed bench miss)
     - ``rtl/fam.sv``, ``rtl/fam_ingress.sv``, ``rtl/fam_hold.sv``

On the changed RTL (39c343b) ``signoff run --only lock,design,bench,mutants,coverage`` passes: bench 16 of 16 items with ``error_burst`` among the runs, coverage 100% of 486 lines and 210 branches, mutants 30 of 30 and 20 of 20 in control. The burst case passes with ``throughput_milli`` 1000 and ``latency_cycles`` 10 unchanged. The design grows by one 24-bit entry, its clock gate and the wider pointer logic (7,449 scan flops against 7,422 in closure).
