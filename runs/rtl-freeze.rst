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

None so far.
