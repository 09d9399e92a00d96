Cowra-FAM integration notes
===========================

The fabric address mapper (``fam``) is a hard block on ASAP7, and the GPU carries two copies of it, each serving eight of the sixteen links. A copy takes request headers from the memory NoC on its west edge, sends link headers out of its east edge and is configured through a register port on its north edge. It has one functional clock input, ``clk_core`` at 1.00 GHz, from which it divides the clocks of its link and register ports. It is supplied through VDD and VSS pins on M7 and tested through sixteen scan chains. The two copies are the same block with the same views.

The ports and their protocols are specified in Cowra-FAM interface, and the design inside the block in Cowra-FAM specification. Figures of the final layout are those of run closure-refpin, one ``make signoff`` of commit 3b0db0d, whose RTL is that of 39c343b (runs/closure-refpin.rst), and the views are those of release 1.4, whose layout equals it. That RTL has two faults that the current RTL mends, and no layout of the current RTL is signed off yet: the last that finished, run closure-order (runs/closure-order.rst), met setup and hold on every clock pair in both modes at all three corners, but failed its sign-off on the slew of two scan inputs of the credit unit, and the clock figures of ``clk_cfg`` on it miss their limits at its reset synchronizer. A credit read there returns the counter without the decrement of the cycle in which it acts, so a read of a counter that a request and a return meet on in that cycle reads one high. A ``rst_cfg_n`` fall in the ``clk_cfg`` cycle after the register port sampled a request performs that request with the direction, address and data that the pins show after ``cfg_req`` was dropped. Its constraints also leave the setup and hold checks at the macro inputs at the library's 50 ps, where the current constraints derate them to 55 ps.

Outline and pins
----------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 151.20 x 187.92 µm (28,414 µm²), long edges east and west
   * - core
     - 146.88 x 183.60 µm, 2.16 µm inside the die on every side
   * - utilization of the core by cells, taps and macros
     - 54.92% at the floorplan of the current RTL, after the scan swap and the taps, and 58.6% in the final layout
   * - standard cells in the final layout, without taps and fill
     - 61,381, of which 30.2% SLVT
   * - macros
     - ten SRAMs (eight ways, the striping map and the link state table)
   * - signal routing
     - M1 to M7

The outline is fixed. It was derived from 53% utilization of the design at the RTL freeze, as given in Cowra-FAM specification, Outline, counted on the synthesized cells and macros before the scan swap and the taps, and later changes inside the block do not move it. The scan flops and the taps take the floorplan to 54.92%. The abstract LEF covers every layer that the block occupies over the whole outline, so chip wiring crosses the block on M8 and M9 only.

Pin map
~~~~~~~

Positions are in the block's own frame in orientation R0, with the origin at the south-west corner of the die, and are rounded to 0.1 µm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge (µm)
     - Layers
   * - west
     - ``noc_req_*``, ``noc_rsp_*``
     - 124
     - y 74.1 to 113.8, at mid-height
     - M4, M6
   * - east
     - ``lnk0_*`` to ``lnk7_*``
     - 8 x 87
     - y 6.8 to 184.6, a share of 22.3 µm for each link, link 0 at the north end
     - M4, M6
   * - east
     - ``phase_link``
     - 1
     - y 4.7, south of the links
     - M4
   * - north
     - ``cfg_*``, ``phase_cfg``
     - 85
     - x 34.0 to 59.7, above the compare channel
     - M5, M7
   * - south
     - ``div_sync``, ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - 4
     - x 72.0 to 74.2, west of the clock
     - M5, M7
   * - south
     - ``clk_core``
     - 1
     - x 75.6, at the centre
     - M5
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - x 76.8 to 90.4, east of the clock
     - M5, M7
   * - top
     - ``VDD``, ``VSS``
     - straps over the core
     - see Supply pins
     - M7

The pins of each group are spread evenly over its span, each on the track nearest its share, and alternate between the two layers of their edge. Each pin reaches 0.192 µm into the die. The LEF gives the exact position of every pin.

Supplies and power
------------------

Supply pins
~~~~~~~~~~~

VDD and VSS are block pins on M7. The M7 straps run north to south over the core in pairs, 0.544 µm wide and 0.48 µm apart, one pair every 10.8 µm. Below them the grid has straps on M6 and M5 and the standard-cell rails on M1 and M2, and the M5 straps cross every macro and drop onto its M4 supply pins. The chip grid feeds the block from M8 onto the M7 straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is taken at the typical corner in mode ``func``, with the activity of the testbench run ``workload`` on the final netlist and the extracted parasitics. The static drop is measured on each rail from the M7 supply pins at that power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power of one copy
     - 43.9 mW (estimate)
   * - macro power in that figure
     - 28.2 mW (estimate)
   * - static IR drop, VDD
     - 5.3 mV, 0.76% of the supply (estimate)
   * - static IR drop, VSS
     - 5.1 mV, 0.73% of the supply (estimate)
   * - limit per rail
     - 2%, 14 mV at 0.7 V

Cowra-FAM specification, Power grid, gives the block 2% of the supply per rail as its share of the chip's IR-drop budget. The block's own drop is 0.76% of the supply on VDD and 0.73% on VSS, from the sign-off run of closure-refpin. The drop in the chip grid above the M7 pins adds to these figures, so the chip grid must keep its own drop down to the pins of each copy within what the chip's budget leaves.

The SRAM macros have a typical view only, and the analysis takes the power of their kit Liberty, 2.8 mW for each macro at 1 GHz and 28 mW for the ten. That is well above the 15.5 mW required of the real memories (Cowra-FAM specification, Power grid). The grid is therefore sized and the drop judged at about 28 mW of macro power, and the power and drop figures above are estimates.

Clocks
------

Clock pin and trees
~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the centre of the south edge. The clock muxes and the roots of the three trees are kept in a small region right above the pin, so that the trees start close to it. The block builds and balances its core tree and its two divided trees, ``clk_link`` (500 MHz) and ``clk_cfg`` (250 MHz), and the chip sees the single clock pin. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input, ``clk_core`` included, and 6 fF on every output.

.. list-table:: Clock arrival from the ``clk_core`` pin, mode ``func``, ps, final layout of closure-refpin
   :header-rows: 1

   * - Clock
     - Limit on the latest register
     - Latest, slow
     - Latest, fast
     - Mean, slow
     - Mean, fast
   * - ``clk_core``
     - 350
     - 307.8
     - 207.9
     - 263.2
     - 172.9
   * - ``clk_link``
     - 420
     - 342.6
     - 225.8
     - 302.9
     - 195.8
   * - ``clk_cfg``
     - 420
     - 400.8
     - 271.0
     - 304.0
     - 196.2

The figures are those of ``scripts/clock_measure.tcl`` with the extracted parasitics of the views, one corner a session; the means are its lines that are not judged. The latest arrival is the insertion delay of the clock, late, with the derates of the constraints. The arrival of the divided clocks counts the divider flops and their buffers. The mean is taken over the registers of the clock, each at its arrival midway between early and late, without the divider flops, clock gates and macros. The register nearest to it is the reference register that the hand-off constraints name for the port budgets of that clock.

Balance with the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of Cowra-FAM specification, Timing targets, are counted from the mean arrival of each interface's clock at the block's registers. A neighbour's registers must therefore see their clock that long after the block's ``clk_core`` pin does: the NoC by the mean of ``clk_core``, the link layers by the mean of ``clk_link`` and the management ring by the mean of ``clk_cfg``. The link layers and the management ring run their own divider copies, so it is the divided clock of those copies that is balanced. A neighbour balanced to another arrival moves the budget of its interface by the difference, and the port arcs of the timing model show that at the top.

Inside the block the divided trees are balanced to reach the registers that exchange data with the core tree 20 to 60 ps after ``clk_core`` in mode ``func``. That offset is part of the block's own timing and needs nothing from the chip.

Divided clocks and phase outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider counts 3, 2, 1, 0 and wraps. Both divided clocks rise on the core edge at which the count becomes 3, and ``clk_link`` rises alone when it becomes 1 (Cowra-FAM interface, Divider phase). ``phase_link`` on the east edge and ``phase_cfg`` on the north edge are ``clk_core`` register outputs. Each is high in the core cycle that ends on a rising edge of its divided clock and stays low while a realignment holds the divider. The chip compares them with its own divider copies to see that the block and the copies agree.

``div_sync`` and the two copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is registered at its pin on ``clk_core``. A pulse that is high at core edge n makes edge n + 1 a common rising edge of both divided clocks, and every fourth edge after it one too. The pulse moves only a reference count, and the divider holds for up to three core cycles until it agrees with it. A divided period or pulse is therefore stretched by a realignment and never shortened, and a pulse that agrees with the divider changes nothing.

The two copies of the block, the link layers and the management ring take the same pulse. Delivered on the same ``clk_core`` edge at every destination, within the ``div_sync`` input budget at each pin of each copy, it puts all their dividers on the same common rising edge. The chip must send only pulses that agree with its own divider copies.

A reset release also sets the phase, because the first release after all three inputs were low makes edge m + 2 a common rising edge, where m is the first core edge at which the released input is high. A release close to a core edge can be taken on that edge or the next by the two-flop synchronizers, so the two copies can come out of the restart one core cycle apart. A ``div_sync`` pulse after the release aligns them, and from then on the two copies give the same ``phase_link`` and ``phase_cfg`` on every core cycle.

Resets
------

Order and length
~~~~~~~~~~~~~~~~

Each copy has three asynchronous active-low reset inputs, ``rst_core_n``, ``rst_link_n`` and ``rst_cfg_n``. Each is synchronized by two flops in its own domain, and the logic behind it resets synchronously from there. At power-up all three must be low together, and every reset input must be held low for at least 24 core cycles with ``clk_core`` running. A restart follows whenever all three inputs are low together for at least two core cycles. After a shorter overlap it may or may not. The length covers a realignment that stretches a ``clk_cfg`` period and a first sample lost to metastability.

The first release after all three were low loads the divider and holds every domain in reset for a fixed count, whatever the order in which the other inputs are released. A domain whose own input is still low stays in reset until it is released.

.. list-table:: Restart after the first release, seen at core edge m
   :header-rows: 1

   * - Core edge
     - Event
   * - m + 2
     - common rising edge of both divided clocks after the release load
   * - m + 3
     - ``phase_link`` and ``phase_cfg`` exact from here
   * - m + 15
     - last edge of the restart hold in all three domains
   * - m + 16
     - core and link registers leave reset, and the clear writes the first row of the ten tables
   * - m + 18
     - cfg registers leave reset, on the first ``clk_cfg`` rising edge after m + 16
   * - m + 271
     - the clear writes the last row, one row on each edge from m + 16, and ``STATUS.clear_done`` is set
   * - m + 272
     - ``noc_req_ready`` rises, and a waiting request is taken on m + 273

A later reset of one or two domains leaves the divider running, because the link layers and the management ring keep their copies in step with it.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NoC ports are behind ``rst_core_n``, the link ports behind ``rst_link_n`` and the register port behind ``rst_cfg_n``, and the register port is behind the core domain as well. From power-up with every input low, and after any input falls while the divider runs, the outputs of the ports behind it are low from the 16th core edge after the fall and stay low while the input is low. A first sample lost to metastability adds one period of the port's clock. Until then these outputs can show any value, and a neighbour that is not itself in reset must not act on them.

.. list-table::
   :header-rows: 1

   * - Port
     - While the logic behind it is in reset
     - After release
   * - NoC request
     - ``noc_req_ready`` low
     - low through the clear, then high
   * - NoC response
     - ``noc_rsp_valid`` low, the error queue emptied
     - responses only for requests accepted after the clear
   * - link headers, under ``rst_link_n``
     - ``lnk{i}_valid`` low, the queued headers kept
     - a header presented and not taken before the reset is presented again, unless a core reset left it there, and then it is dropped
   * - link headers, under ``rst_core_n``
     - queues emptied, a header already presented stays until the link takes it
     - that handshake takes nothing from the emptied queue, whose first header can be presented from that edge
   * - credit returns
     - ignored under ``rst_core_n``, captured and applied under ``rst_link_n``
     - applied again once the core domain is out of reset
   * - register port, under ``rst_cfg_n``
     - ``cfg_ack`` low, an operation in progress may or may not be performed and is not acknowledged
     - no new request is taken until any part of it that was performed is done, and a request still held then is taken as a new request
   * - register port, under ``rst_core_n``
     - a pending operation is acknowledged with ``cfg_err``, and nothing that it wrote remains after the reset and the clear, a new request is not acknowledged
     - table operations written to ``CMD`` wait for the clear, other accesses are answered as outside the clear

After a core reset the credit counters are zero and ``LINK_DISABLE`` is clear. Requests are accepted once the clear ends, but a request waits at the credit stage until the credits of its destination are loaded through ``CMD`` (table 10), and every request behind it waits too. The full list is in Cowra-FAM interface, Resets.

In a four-state simulation of the chip the divided clocks do not run before the release load. With the release seen at edge m, the link ports are known and low from edge m + 6 and the register port from edge m + 10, while the NoC ports are low from the third core edge after power-up.

Scan
----

.. list-table:: Test pins in each mode
   :header-rows: 1

   * - Pin
     - Mode ``func``
     - Mode ``scan``
   * - ``scan_mode``
     - 0
     - 1, static
   * - ``scan_en``
     - 0
     - 1 while shifting
   * - ``scan_clk``
     - held low
     - 100 MHz, asynchronous to ``clk_core``
   * - ``clk_core``
     - running
     - stopped, held low
   * - ``scan_out``
     - driven by the last flop of each chain
     - chain outputs

With ``scan_mode`` at 1, ``scan_clk`` passes all three clock muxes and the divider is bypassed. The clock gates take ``scan_en`` on their test-enable pin, so every gated branch runs while shifting. In mode ``scan`` every pin has a budget of 2 ns in and out on ``scan_clk``. The ``func`` constraints also give ``scan_in`` and ``scan_out`` a budget of 500 ps on ``clk_core``.

.. list-table:: Chains
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 16, from ``scan_in[c]`` to ``scan_out[c]``
   * - scan flops
     - 7,449
   * - chain length
     - 465 to 466 flops
   * - chains that pass from one clock tree to another
     - 2
   * - inversions
     - one at every flop

Every flop is a scan flop except the two divider flops, and the macros are not scanned. The chains are stitched in placement order after global placement and balanced to within one flop, with the core, link and cfg domains walked in turn, so the chains in which one domain ends and the next begins pass from one tree to another. They have no lockup latches. In mode ``scan`` all three trees run from ``scan_clk``, and the step from one tree to the next is timed there like any other shift path. Each scan flop inverts from ``SI`` to ``QN``, so ``scan_out[c]`` gives the data shifted in, inverted when the length of chain c is odd. A buffer at each ``scan_out`` pin drives the pin. The length, inversions, first and last flop and the trees of each chain are listed in ``scan_chains.tsv``, which the flow writes beside the final netlist.

The chip's test controller drives ``scan_in`` and takes ``scan_out`` of both copies, 32 chains in all.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
   * - layout
     - ``fam.gds``, the final layout with fill
     -
   * - netlist
     - ``fam.v``, the final netlist with the scan chains, the clock trees and the repair buffers
     -
   * - abstract
     - ``fam.lef``
     -
   * - timing model, mode ``func``
     - ``fam_slow.lib``, ``fam_fast.lib``, cell ``fam``
     - slow, fast
   * - parasitics
     - ``fam_slow.spef``, ``fam_fast.spef``
     - slow, fast
   * - constraints
     - ``fam_func.sdc``, ``fam_scan.sdc``
     - slow

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V and 0 C, with the ASAP7 standard-cell libraries of those corners. The SRAMs have their typical view at both. No view is made at the typical corner. ``make views`` writes every view from the final layout into the ``views`` folder of the build.

Each corner is loaded alone in a run of OpenROAD of its own. With both corners loaded, a divided clock takes the slow latency up to its divider at the fast corner too, and the fast view would carry the slow clock-to-output of the divided clocks, which hides hold misses at the top. Each of these runs extracts the final layout and writes the SPEF of its corner. The kit has one set of extraction rules, so the two SPEF files hold the same parasitics.

The timing model is made from the ``func`` constraints without the driving cell, the port budgets and the reset bound. The driving cell is left out because ``write_timing_model`` counts it into every arc, and the top would then read hold better than flat timing does. The budgets are left out because the model is timed from zero at its pins and the top sets its own, and the reset bound because the reset inputs are given clocked arcs instead. The link and register ports are given arcs related to ``clk_core``, because neither divided clock has a pin of its own. Every setup and hold value and every clock-to-output delay is taken from the block's own timing with its derates, without the driver's delay but with the effect of its slew. The output delays are divided by the derates, so that the top derates them as it derates its own cells, and each output has a late arc for setup and an early arc for hold. The top applies the uncertainty of ``clk_core``, and the arcs of the divided clocks' ports carry the rest of their own (30 ps more setup uncertainty for ``clk_link`` and 90 ps for ``clk_cfg``).

The abstract is written with the slow corner, with every occupied layer covered over the whole outline. The constraints of each mode are read on the final layout with propagated clocks and the slow parasitics and written out again. The reference register of each port budget is then a named pin, and the files need no procedure of the sign-off command. They serve flat timing of ``fam.v`` with its SPEF. They are written without the driving cell, as the timing model is, and keep the assumed load on every output, which a flat top replaces with its own.

What the timing model leaves out
--------------------------------

The model holds the insertion of ``clk_core`` and the arcs of the other pins related to it. The following are not in it:

- Paths inside the block. Register-to-register paths, the clock-domain crossings and the paths through the macros are judged by the block's own sign-off. Those through the macros rest on the typical-only SRAM views and are estimates.
- Hold margin inside the block. At FF the worst hold slack of the block is +7.7 ps in both modes, between registers (``u_credit/count[236]`` to a scan input of ``u_regs/g_data[3].stored[12]``), and the input ports on ``clk_core``, whose slack counts from the budgets at the block's boundary, read +11.7 ps (mode ``func``) and +10.0 ps (mode ``scan``) in the per-pair timing. The ECO repairs hold at FF to 6 ps so that flat timing of the chip, which can read hold inside a block a few ps worse than the block timed alone, keeps some margin. Flat timing of the chip should still check hold inside each copy.
- Mode ``scan``. Shift at the top is timed flat, with ``fam.v``, a SPEF and ``fam_scan.sdc``.
- The phase of the divided clocks. The link and register port arcs carry no phase of their own. A top that times them against ``clk_core`` sets a multicycle path of two cycles on the link ports and four on the register port, with the hold check moved back by one and three cycles, and keeps its dividers aligned by ``div_sync``.
- The clock reconvergence credit. Flat timing gives a port path a credit of about 21 ps against the divider path that the budget leaves out, which a model timed from its clock pin cannot, so the credit is switched off in the model and in the flat timing that checks it.
- The reset bound. The reset inputs are asynchronous and bounded to 400 ps from the pin to their synchronizers inside the block, which the block's own timing checks. In the model they have clocked arcs to ``clk_core``, which are not a requirement of the block.
- The driving cell of the block's constraints, which the top replaces with its own drivers.
- A typical corner.

The model was checked against flat timing of the final netlist with the same parasitics (``make model_check``), in a top that holds one copy and ``clk_core`` alone. The budgets of the ``func`` constraints are set on ``clk_core`` and counted from its edge at the pin, with a multicycle path of two cycles on the link ports and four on the register port, and flat timing uses the same convention. Of 942 ports, the model read every one within 10 ps of flat timing and none better, on the final layout of closure-refpin. The largest difference was 4.9 ps (a ``scan_in`` port), and on every port outside ``scan_in`` 2.1 ps or less (2.12 ps at ``rst_cfg_n``). The check also reads the abstract back and finds each of its 948 pins on its edge and layer, and it fails on a model with an arc removed, a setup value eased and a pin moved (``make model_check_faults``).

Because these budgets count from the ``clk_core`` edge at the pin rather than from the mean arrival of the registers, the slacks below carry the clock insertion: inputs read it as negative hold and outputs as lost setup. A top that balances its own clock to the mean arrivals of the table above, as the budgets of Cowra-FAM specification assume, gets that time back. The block's own timing against the budgets is met at both corners.

.. list-table:: Worst slack of the model at the ports, ps, closure-refpin
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - NoC inputs (``noc_req_valid``, ``noc_req_hdr``, ``noc_rsp_ready``)
     - 309.2
     - -191.3
     - -148.4
   * - NoC outputs (``noc_req_ready``, ``noc_rsp_valid``, ``noc_rsp_data``)
     - -155.1
     - 347.1
     - 211.6
   * - link inputs (``lnk{i}_ready``, ``lnk{i}_crd_valid``, ``lnk{i}_crd``)
     - 740.2
     - -257.6
     - -178.3
   * - link outputs (``lnk{i}_valid``, ``lnk{i}_hdr``)
     - 509.6
     - 368.6
     - 219.3
   * - register port inputs (``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``)
     - 1,972.0
     - -247.6
     - -178.6
   * - register port outputs (``cfg_ack``, ``cfg_err``, ``cfg_rdata``)
     - 1,362.0
     - 381.5
     - 229.3
   * - ``div_sync``
     - 555.7
     - -181.4
     - -141.6
   * - ``phase_link``, ``phase_cfg``
     - -145.0
     - 383.6
     - 223.0
