credit-fold: the credit-return second step on a core copy of the destinations
===========================================================================

An experiment on a scratch copy of the repository at commit fb49e77, with one change to ``rtl/fam_credit.sv`` that is not part of the frozen RTL. The flow ran on 4 threads through the clock tree, and the unchanged RTL was built again beside it on the same flow so that both are measured alike.

The report line that asked for it is the last row of the tree stage's setup repair in route-repair, whose worst path runs from the credit-return register of a link into the hold queue head through the credit counters:

.. code-block:: text

   final |       1 |    1986 |       13 |      1 |    44 |    +0.0% | -116.263 |    -9871.3 |   -14618.7 |   1001 | u_hold/head_nonzero$_DFF_P_/D

Returns take two steps. The strobe cycle registers the totals, and the next core cycle adds them to the counts, decoding each destination straight from the link-clock register ``return_destination``, which still holds the same value then. The adder paths of the second step therefore start at a link register and pay the 45 ps by which the link tree follows the core tree, and the derates on the clock paths that the two do not share. In the experiment a core register ``fold_destination`` takes ``return_destination`` on every core edge beside ``fold_total``, and the second step decodes it instead. It is read only while ``fold_valid`` is set, when it holds the strobe-cycle value. The strobe-cycle logic (arrivals, drops, the non-zero flags) still reads the link registers, because a starved head must leave in the core cycle after the link edge that captured its return.

All eleven bench runs passed on the changed RTL (``signoff run --only design,bench``), with ``throughput_milli`` 1000 and ``latency_cycles`` 10. Mutants, coverage, equivalence and routing were not run.

.. list-table:: Slow corner, changed RTL against the unchanged one
   :header-rows: 1

   * - Stage
     - Figure
     - credit-fold
     - Unchanged
   * - Synthesis
     - cells (credit counters)
     - 52,571 (32,312)
     - 52,939 (32,671)
   * - Placement
     - cells without taps
     - 59,904
     - 61,643
   * - Placement, ideal clocks
     - worst setup, failing endpoints
     - -28.0 ps, 2
     - -17.0 ps, 2
   * - Tree, before repair
     - worst setup, failing endpoints (repair log)
     - -170.1 ps, 2,759
     - -137.4 ps, 1,436
   * - Tree, after repair
     - worst setup, failing endpoints (repair log)
     - -75.9 ps, 209
     - -116.3 ps, 1,001
   * - Tree, after repair
     - worst hold slow, fast
     - -35.9 ps, -28.7 ps
     - -28.2 ps, -32.9 ps

After the tree's repair the worst path of the changed design runs inside ``clk_core``, from ``fold_total`` through the adder and the 128-way non-zero reduction into ``u_hold/head_nonzero`` (-74.0 ps), with 65 ps of it from the capturing register's clock arriving before the launching one. The worst crossing path from ``clk_link`` is the strobe-cycle arrival flag (-67.3 ps). The scan enable paths fail in both builds (``scan_en``, 500 ps input budget in mode func) and make up most of the failing endpoints of a one-corner session, which counts 1,519 for the change against 1,370. Before the repair the worst path of the changed design was a clock gate enable of an egress entry from the link-side read pointer (-160.1 ps), which the repair cleared.

The change gains 40 ps of setup after the tree and removes the credit-return paths from the failing list, and it saves about 1,700 placed cells. It is the first RTL change to make after the freeze, with the specification's credit-return text and the bench's credit checks brought along, and its mutants, coverage and equivalence run.
