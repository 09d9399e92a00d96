Cowra-FAM specification
=======================

The fabric address mapper (``fam``) sits in the link endpoint of a scale-up GPU, between the memory NoC and eight link layers. It translates the fabric virtual address of each request header through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for that link. A request that fails returns an error response to the NoC, and write payloads bypass the block. The block accepts one request per cycle of its 1.00 GHz core clock. It is implemented flat on ASAP7 as a single level whose top module is ``fam``, with about 50,000 placed cells and ten SRAM macros. The GPU carries two of them, each serving eight of its sixteen links.

What is seen at the ports and registers, including the formats, the register map and the outcomes where requests meet, is specified in the Cowra-FAM interface document and is not repeated here.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Contents
   * - ``fam``
     - top level, pipeline valid chain and stage registers
   * - ``fam_ingress``
     - request register, admission control, error queue and error response port
   * - ``fam_xlate``
     - way macro wrappers, tag compare, hit select, permission and reserved checks
   * - ``fam_stripe``
     - XOR hash, striping macro wrapper, bucket select
   * - ``fam_linkstate``
     - link state macro wrapper, reachability and fallback decision
   * - ``fam_hold``
     - hold queue and credit stage control
   * - ``fam_credit``
     - 128 credit counters, check and decrement, return application
   * - ``fam_egress``
     - one egress queue, its link output register and credit-return register, instanced eight times
   * - ``fam_regs``
     - register port, staging, table operations, clear engine, status
   * - ``fam_clocks``
     - divider, sync alignment, clock muxes, reset synchronizers, phase outputs
   * - wrappers
     - ``fam_sram_256x64``, ``fam_sram_256x128``, ``fam_sram_128x64``, ``fam_clock_gate``, ``fam_clock_mux``, ``fam_sync``

Clocks and modes
----------------

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters at the center of the south edge and passes the core clock mux. The mux output clocks the 2-bit divider directly, ahead of the core tree, and also roots the core tree. Divider bit 0 gives ``clk_link`` (500 MHz) and bit 1 gives ``clk_cfg`` (250 MHz). Both bits are flop outputs with the same clock-to-output delay, and the two divided clocks rise together once in four core cycles.

.. list-table:: Clock elements
   :header-rows: 1

   * - Element
     - Inputs
     - Drives
   * - core clock mux
     - ``clk_core``, ``scan_clk``
     - divider flops, core tree
   * - divider flops
     - core clock mux output
     - ``u_link_buffer``, ``u_cfg_buffer``
   * - ``u_link_buffer``
     - divider bit 0
     - link clock mux, ``clk_link`` is defined at its output
   * - ``u_cfg_buffer``
     - divider bit 1
     - cfg clock mux, ``clk_cfg`` is defined at its output
   * - link clock mux
     - ``u_link_buffer``, ``scan_clk``
     - link tree
   * - cfg clock mux
     - ``u_cfg_buffer``, ``scan_clk``
     - cfg tree

The generated clocks are defined on the buffers rather than on the divider flops, because the clock tree builder fails on a generated clock defined at the output of a divider flop.

The divider flops see the clock edge about 250 ps before the core registers. Hung at the end of the core tree instead, they would put ``clk_link`` insertion near 550 ps against its 420 ps limit. They are treated as clock-generation cells. Their arrival counts in the insertion delay of the divided clocks, and the skew figure of ``clk_core`` covers only registers that launch or capture data.

No data path leaves a divider flop. Launched 250 ps early, such a path would need about 300 ps of hold padding at the core registers it reached. Data only enters the divider flops, from the sync alignment and the restart load, and those paths have over 600 ps of setup room. Any logic that needs the count reads a copy of it held in core-tree registers. The copy is loaded from the same next-state logic on the same edge as the divider, and the two agree after each edge.

Alignment to the chip
~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is registered at its pin on ``clk_core``. A reference count, also in core-tree registers, runs beside the copy. While the copy and the reference agree, both step on each core edge. A sync pulse reloads only the reference. On the edge at which ``div_sync`` sets the reference, the divider and its copy still step, and they hold from the next edge until the two agree, which takes at most three core cycles. Realignment can therefore only stretch a divided clock and never shortens a period or a pulse. When the divider already agrees with the new reference, the pulse changes nothing. The resulting phase relations are given in Cowra-FAM interface, Divider phase.

Restart at reset release
~~~~~~~~~~~~~~~~~~~~~~~~

The restart logic samples all three reset inputs through two-flop synchronizers on ``clk_core``. Once it has seen all three low together, the first release loads the divider, its copy and the reference together on one core edge. All three domains are then held in reset until 16 core cycles after the release edge (Cowra-FAM interface, Divider phase), even where the reset input of a domain is already high. No running logic sees the load, and the link and cfg synchronizers receive eight and four edges of their clocks while held.

The same sequence brings a four-state simulation out of power-up, where the divider is unknown until the load and the divided domains receive no edges before it. A reset of one or two domains leaves the divider running, because the link layers and the management ring keep dividers in step with it, and stopping or restarting it would break that.

Strobes and phase outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Core logic that takes data from a divided domain acts once for each rising edge of the divided clock. The strobe cycle of a domain is the core cycle that follows a rising edge of its clock. The register port acts in the strobe cycle of ``clk_cfg``. The credit returns are first copied into core registers and act in the core cycle after the strobe cycle of ``clk_link``, on a copy of the strobe delayed by one edge. The strobe is decoded from the core-tree copy and qualified by the divider having advanced on that edge. While a realignment holds the divider, the copy can sit at the value that follows a rising edge for several cycles, and an unqualified decode would then apply a credit return twice or repeat a phase pulse.

Data that crosses the other way follows one rule. A link or cfg register that samples a core register on a shared rising edge takes the old value in silicon, where the divided clock reaches it 20 to 60 ps after ``clk_core``, and the new value in a zero-delay simulation, where the divided clock is a flop output. Every core register that link or cfg logic reads, the synchronized core reset included, is therefore loaded only on the edge that ends a strobe cycle of the reader's clock. That edge is never a rising edge of the reader's clock, so silicon and simulation agree. Core registers may read link and cfg registers on any edge, because they take the old value in both.

``phase_link`` (east) and ``phase_cfg`` (north) are ``clk_core`` flops at their pins. They are decoded one edge ahead from the next-state logic with the same qualifier. Each is then high in the core cycle that ends on a rising edge of its divided clock and stays low while the divider holds.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - Clocks
     - Use
   * - ``func``
     - 0, set by case analysis
     - ``clk_core``, ``clk_link``, ``clk_cfg``
     - operation, with ``scan_en`` held at 0 by case analysis
   * - ``scan``
     - 1
     - ``scan_clk`` (100 MHz, asynchronous to ``clk_core``) at all three tree roots
     - scan shift and capture at 100 MHz, with the divider bypassed

In mode ``func`` the scan enable is held at 0, as it is in operation, so that no scan enable pin or clock gate test pin is timed at 1 GHz and no repair effort goes into paths that never toggle in operation. The shift paths are timed in mode ``scan``, and their setup and hold are repaired in sessions of their own with that mode's constraints, at both corners.

The three functional clocks are synchronous, and all paths among them are timed in both directions at the slow and fast corners. No false path, asynchronous clock group or multicycle path is set among them. Each crossing is a single-cycle path that starts at a register. Paths into the divided domains pass little logic, the widest being the egress read mux.

The divided clocks reach their registers 20 to 60 ps after ``clk_core``, and a crossing register shares little of its clock path with the core register it meets, so a path from a divided domain into the core domain has little time for logic. Every path from ``clk_link`` into the core domain therefore ends at a core register that takes the link register on every core edge, with no enable, mux or logic in front. The paths from ``clk_cfg`` into the core domain are the exception and pass the core side of the register port handshake.

.. list-table:: Paths into the core domain
   :header-rows: 1

   * - From
     - To
     - Logic
   * - ``return_valid``, ``return_destination``, ``return_count`` of each egress queue (``clk_link``)
     - ``landed_valid``, ``landed_destination``, ``landed_count`` in ``fam_credit``
     - none
   * - ``read_index``, ``read_wrap`` of each egress queue (``clk_link``)
     - ``read_copy_index``, ``read_copy_wrap`` in the same queue
     - none
   * - ``handover`` and the pin registers ``write_pin``, ``address_pin`` and ``data_pin`` of ``fam_regs`` (``clk_cfg``)
     - ``pending``, ``active``, ``handback``, ``operation_row``, ``table_select``, ``table_write``, ``result_error``, ``result_data``, ``link_disable``, ``overflow_seen``, ``error_count``, the staging registers and the enables of their clock gates
     - access strobe, address decode, command check, register read mux, staging write mux

A multicycle path added later needs a written reason beside it in the constraints and a testbench assertion that its launching register holds for the cycles allowed, and its hold check is moved with it.

Resets
------

Each domain has an asynchronous active-low reset input (``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``). Each input passes a two-flop synchronizer (``fam_sync``) clocked by its domain, and all logic resets synchronously from the synchronizer output. No flop has an asynchronous reset, because the ASAP7 scan flops have no reset pin.

A core reset clears the pipeline, queues, counters and registers of the core domain. A link reset clears only the eight link output registers, and a cfg reset clears only the register port handshake. The full list and the behavior after release are in Cowra-FAM interface, Resets. The handshake of each port is gated by the synchronized reset of the logic behind it, which keeps the port from accepting a transfer during reset, and ``noc_req_ready`` also stays low through the table clear that follows a core reset.

The minimum reset length of 24 core cycles is six ``clk_cfg`` periods. A reset input held that long is sampled low by its synchronizer on at least three ``clk_cfg`` edges even when a realignment stretches one period by three core cycles. That covers a first sample lost to metastability.

The egress queue pointers, including the read side that advances on link handshakes, and the credit-return registers at the east pins belong to the core reset domain although they act on ``clk_link`` edges. A link reset alone therefore moves no pointer and loses no credit return. They take the core reset, and the link output registers take the restart hold, from copies loaded at the end of each link strobe cycle. A change of the core reset input reaches them one or two core cycles after the core registers, while the restart hold ends for both on the same edge.

A core reset empties the egress queues but leaves the link output registers, which are in the link domain. Each link output has a flag that the core reset sets while its register holds a header. The handshake of that header clears the flag without popping the queue, and the register takes the head of the new queue on the same edge if it has one.

Pipeline
--------

Stages
~~~~~~

The header pipeline runs on ``clk_core``. Edge E1 is the edge that accepts a request at the NoC port, and each later edge registers the work of one stage. Stages up to the link decision do not stall.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - E1
     - Ingress
     - The header is captured in the request register at the west pins.
   * - E2
     - Way read
     - The set index ``va[28:21]``, or the row of a table operation that takes the slot, is captured by the eight way macros. The XOR hash of the address is registered beside it.
   * - E3
     - Way data
     - The eight 64-bit read words are registered in the compare channel.
   * - E4
     - Compare
     - Eight 28-bit tag compares, hit select, permission check and reserved-field check. The hit entry's group, remote base and fault code are registered.
   * - E5
     - Stripe read
     - The group is captured by the striping macro.
   * - E6
     - Bucket select
     - The hash selects one of eight 16-bit buckets, giving the primary link and the destination.
   * - E7
     - Link state read
     - The destination is captured by the link state macro.
   * - E8
     - Link decision
     - The primary link, its fallback or an unreachable error is chosen, and the result enters the hold queue.
   * - E9
     - Credit stage
     - The hold queue head is checked against its credit counter, ``LINK_DISABLE`` and its egress queue. On a pass the counter is decremented and the header written to the egress queue.
   * - E9 or E10
     - Pointer publish
     - The egress write pointer is copied for the link side on the first edge from E9 on that ends a ``clk_link`` strobe cycle.
   * - E10 or E11
     - Link output
     - The next ``clk_link`` edge loads the link output register at the east pins.

Stage budgets
~~~~~~~~~~~~~

A core stage has 970 ps for clock-to-output, logic, wire and setup once the 30 ps setup uncertainty is taken from the 1 ns period, and 5% OCV applies to the data path within it.

The west budget of 650 ps each way leaves 350 ps inside the block, or 320 ps after the uncertainty. That leaves room for the clock-to-output or setup of a flop and the wire between it and the pin, with little logic beside them. The west inputs are therefore captured and the west outputs launched by flops at the pins, and admission control reserves hold queue slots ahead so that ``noc_req_ready`` can be a register output. The ready inputs of the two output ports are the exception, as given in Cowra-FAM interface, Ports. ``noc_rsp_ready`` drives the response register's load enable and the error queue pop directly and must reach them within the 320 ps. A registered ready would present a response twice or halve the rate.

.. list-table:: Longest stages (synthesized netlist, SS, ideal clocks, no wire)
   :header-rows: 1

   * - Stage
     - Path
     - Delay (ps)
     - Slack (ps)
   * - E9 egress room
     - write pointer or core copy of the read pointer, full test, pass decision, decrement enables, counter update
     - 745
     - 205
   * - E9 head flag
     - next entry from the hold store, count tests selected by its destination, head flag register
     - 713
     - 249
   * - E9 credit stage
     - head register, pass decision, decrement enables, counter update and egress write
     - 679
     - 271
   * - E9 credit load
     - command registers, load decode into the 128 counters, counter update
     - 673
     - 289
   * - E4 compare
     - registered read words, eight 28-bit compares, hit select of the entry fields, permission and reserved checks
     - 394
     - 567
   * - E3 way data
     - macro clock-to-output with its derate
     - 240
     - 715

The figures come from the project flow's synthesis, which maps to LVT, RVT and SLVT cells, timed by OpenSTA at the slow corner with ideal clocks and no wire load. No E9 path starts at a link register, because the credit returns and the egress read pointers are copied into core registers first. The three spare latency cycles are kept, and placement timing decides whether one of them is needed.

Hold queue depth
~~~~~~~~~~~~~~~~

Admission control counts a hold queue slot as used from the edge that accepts a request until the release of that slot reaches the counter. At full rate the slots in use equal the length of that loop. The depth is therefore the number of requests between acceptance and the credit stage, plus one because ready is registered and the request on the next edge is already admitted, plus one because the release reaches the counter through a register. The depth is a parameter derived from the stage count.

With the stages above, a request accepted at E1 reaches the credit stage at E9. Eight requests are then in flight, and the depth is 8 + 1 + 1 = 10. Each added stage adds one entry. A queue one entry short still works, but ready then falls for one cycle in every ten and the throughput drops to 900 requests per 1000 cycles.

Table operations do not enter the hold queue. Order is kept from ingress into each egress queue and into the error queue. The error queue has five entries, counted by a credit count at the credit stage. An entry's credit returns through the push register, the queue write, the response register, the pop and the taken register that carries it back east, five core edges in all, so a burst of failed requests with ``noc_rsp_ready`` high leaves one per core cycle, and four entries would leave four in five.

Latency
~~~~~~~

A lone request accepted at E1 is written to its egress queue at E9. When E9 ends a link strobe cycle, the write pointer is published on that edge and the header appears at the link pin at E10. When E9 is itself a ``clk_link`` edge, the pointer is published at E10 and the header appears at E11. The latency is 9 or 10 core cycles against the limit of 13, which leaves three cycles for registers that timing may still need. A zero-delay simulation gives the same figures, because the link side never reads the pointer on an edge that changes it.

Tables and translation
----------------------

The eight ways are read in parallel with the set index, and the eight read words meet on one set of compare logic. The lowest-numbered valid way whose tag matches is selected, and its permissions are checked against the opcode class. The hash folds ``va[56:8]`` into three bits by XOR and is computed beside the compare. The hit entry's group addresses the striping map, the hash picks the bucket, and the bucket's destination addresses the link state table, whose row gives the reachability and fallback of each link. The field layouts and rules are in Cowra-FAM interface, Request processing.

.. list-table:: Macros
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Size (µm)
     - Wrapper
   * - ways
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - ``fam_sram_256x64``
   * - striping map
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - ``fam_sram_256x128``
   * - link state
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - ``fam_sram_128x64``

The kit's simulation models of ``fakeram_256x64`` and ``fakeram_256x128`` OR each write into the old row, and the kit gives ``fakeram7_128x64`` only as a black box. The project keeps a simulation model of each of the three macros in which a write replaces the row, and all simulations name these models in place of the kit models.

A macro's read data is undefined in a cycle that follows a cycle without a read, and its contents are undefined at power-up. All read data is qualified by the valid bit of its stage, and the project's models drive unknown read data in that case so that an unqualified use shows in simulation.

After a core reset the clear engine steps through rows 0 to 255 and writes zero to all ten macros in parallel, one row per core cycle, and the clear takes 256 cycles. Rows above 127 are skipped for the link state table. ``STATUS.clear_done`` is set when the clear ends.

The macro Liberty files have a single typical view, used at all corners (218 ps clock-to-output, 50 ps setup and hold). Timing through macro pins is derated by 10% at both corners, late paths lengthened and early paths shortened, and timing figures that rest on these views are reported as estimates.

Credits
-------

Each of the 128 destinations has an 8-bit counter in flops. The credit stage selects the counter of the head, checks that it is not zero and that the egress queue has room, and on a pass decrements it in the same cycle, so a request to the same destination on the next edge sees the new value. This one-cycle loop is fixed and is not pipelined. The head register holds its destination decoded as well, one bit per counter, and the non-zero flag of that counter in a register beside it. The flag is loaded with the next non-zero flag of the head's counter, or of the counter of the entry that replaces the head, and it takes the decremented value when that entry has the destination of a head that issues. The pass decision then reads only registers and the egress room, and each counter's decrement enable is that decision and its own select bit.

Each link returns at most one credit message per link cycle, without back-pressure. The return is captured at the east pins on ``clk_link`` and copied into core registers on every core edge, and a copy of the strobe delayed by one edge marks the copy taken at the end of the strobe cycle. The core cycle after the strobe cycle, the second after the ``clk_link`` edge, is the arriving cycle. In it the non-zero flags take the return, the returns of all eight links to each destination are summed into one total, which is registered, and a credit load drops the returns to its destination. The counter adds the total in the next cycle, the applying cycle, together with any decrement of that cycle, and decodes the destinations again from the same copies, which still hold them because a link cycle lasts at least two core cycles. A load in the applying cycle replaces the counter, so that total is lost as well. A head that waits for the return passes the credit stage in the applying cycle and is written to its egress queue on the third core edge after the ``clk_link`` edge. The largest total, eight times 31, fits in the 8-bit range, and a sum of the counter, the total and a decrement above 255 saturates and sets ``STATUS.credit_overflow``.

The next flag is not taken from the counter's adder. It is the non-zero test of what the counter holds once the total being applied and any arriving return are both added, with or without the decrement. Two tests of every registered count (not zero, at least 2) pass an AND-OR with the decoded destination, and each registered total has the same two tests. The 7-bit destination is compared with the destinations of the eight arriving returns and with that of a credit load, which gives the flag of the loaded value. The count and the total sum to at least 2 when either is at least 2 or both are at least 1, and the decrement leaves zero only from a sum of 1. An arriving return with a count above zero sets the flag whether or not the counter is decremented, because it is added in the next cycle. The adders and the return decode therefore stay out of the 128-way select, and the flag is bit for bit the one that the adder's result and the arriving returns would give.

The core copies of the returns and of the egress read pointers have nothing in front of them and are not reset. They follow their sources, which the core reset clears, one core edge later.

Credit loads and reads travel the pipeline as table operations and act at the counters as they leave the link decision stage, ahead of any request in the hold queue, and a load can therefore release a head that is stalled for lack of credit. A load replaces the counter, and the credit stage does not issue in that cycle. The outcomes of each collision are listed in Cowra-FAM interface, Credits.

Register port and table operations
----------------------------------

The register port runs on ``clk_cfg`` and hands each request to the core domain by a four-phase handshake. The cfg side raises a request level with the operation. The core side samples it in the strobe cycle of ``clk_cfg``, performs the operation and raises a done level with the result. The cfg side acknowledges on the port, drops its request, and the core side then drops done. Both directions are single-cycle timed paths between synchronous clocks, and the strobe makes the core side see each cfg state once. Done, the result and the busy level change only at the end of a cfg strobe cycle, and an operation that completes at another core edge raises done at the end of the next one.

A table operation written to ``CMD`` takes the place of a request at E2 and uses one lookup slot. It performs its macro access when it reaches that macro's stage. Lookups ahead of it see the old row and lookups behind it the new row. Wide entries are staged in ``DATA0`` to ``DATA3``. Status and counters live in the core domain.

An operation that a core reset drops is answered with ``cfg_err``. The cfg side sees the core domain's reset state through a copy loaded at the end of each cfg strobe cycle, acknowledges its pending request with an error, and hands over no new request until the core domain is out of reset. After a cfg reset the cfg side waits until the core side has dropped done before it takes a new request. This keeps the late completion of an older operation from being taken as the answer to a new one.

``LINK_DISABLE`` is applied at the credit stage. A head whose link is disabled leaves as a ``DISABLED`` error and uses no credit. A link that has stopped taking headers, and has stalled the hold queue behind a full egress queue, can therefore be drained as errors by setting its bit, without a core reset. Headers already in its queue stay there.

Egress queues
-------------

Each link has one queue of ``EGRESS_DEPTH`` headers, written by the credit stage on ``clk_core`` and read through a mux into the link output register on ``clk_link``. The eight links together drain up to four headers per core cycle, and the credit stage writes at most one. A burst to one link still fills its queue at twice the rate at which the link drains it, and the depth sets how long such a burst, or a link holding ready low, can last before the hold queue stalls on a request for it.

The link side reads the write pointer from a copy loaded at the end of each link strobe cycle, and it reads an entry only once that copy covers it, so no entry is read on the edge that writes it. The core side reads a copy of the read pointer taken on every core edge, so a pop at a link edge frees its entry for a write two core edges later. With the link ready, an entry is therefore busy for five or six core cycles per header.

``EGRESS_DEPTH`` may be 4 to 8. Each entry adds 576 storage flops with their read mux inputs over the eight queues, and is the largest single lever on block size.

The first synthesis at the planned depth of 6 gave 53,844 cells, of which the 128 credit counters with their return adders took 32,817 and each egress queue 1,523. At a depth of 4 synthesis gave 52,143 cells, and placement, with its tap cells left out and its repair buffers counted, 56,693. The count is therefore above the estimate of about 50,000 placed cells at every accepted depth, and the smallest depth comes nearest. At a depth of 4, however, bursts to one link stall the hold queue often enough that the workload run accepts 999 requests per 1000 cycles against the throughput limit of 1000, while a depth of 5 accepts 1000. The depth is set to 5, the smallest that holds the throughput limit. The figures and runs are in the run record ``egress-depth``. These runs predate the core copy of the read pointer that the room check now reads. With the copy, the workload run at a depth of 5 still accepts 1000 requests per 1000 cycles (run record ``rtl-freeze``, Changes after the freeze).

Floorplan
---------

Outline
~~~~~~~

The outline is derived from 53% utilization of standard cells and macros over the core area, in a rectangle of 1:1.25 whose east and west edges are the long ones. The macro area is as follows.

.. math::

   8 \times 16.72 \times 42 + 16.72 \times 84 + 16.72 \times 21.6 = 5617.9 + 1404.5 + 361.2 = 7383.6\ \mu m^2

The standard cell area of the synthesized netlist at commit a1e4114, before the scan swap, was 6,910 µm². The core area is then (6,910 + 7,384) / 0.53 = 26,970 µm². Its width is the square root of 26,970 / 1.25, which is 146.9 µm, and its height 1.25 times that, 183.6 µm. Both are rounded to the 2.16 µm grid on which rows, sites and the M4 and M5 tracks meet, so the core is 146.88 µm wide and 183.60 µm tall, inside a die of 151.20 by 187.92 µm with a margin of 2.16 µm on every side. The outline has been fixed at these figures since then, so that later changes to the RTL do not move it, and the utilization that results is reported with each run.

Macro placement
~~~~~~~~~~~~~~~

Data flows from west to east. All macro pins lie on one M4 edge, which is the west edge in orientation R0, so no macro faces the back of another.

.. list-table:: Columns from west to east
   :header-rows: 1

   * - Column
     - Width (µm)
     - Contents
   * - west band
     - 14
     - ingress skid buffer, admission control and error queue, beside the NoC pins at mid-height
   * - west way column
     - 16.72
     - ways 0 to 3, mirrored (MY) so that their pins face east
   * - compare channel
     - 28
     - way data registers, compare and hit select, register port logic at the north end
   * - east way column
     - 16.72
     - ways 4 to 7 in R0, pins facing west
   * - stripe channel
     - 16
     - hash, bucket select, link decision (stages E5 to E8)
   * - table column
     - 16.72
     - striping map above link state table in R0, pins facing west, centered on the block height
   * - eastern region
     - 39
     - hold queue and credit counters, with the eight egress queues along the east edge beside their link pins

The columns add up to 147.2 µm, and the channel widths include the macro halos. Each way column is four macros or 168 µm tall, and the striping and link state column is 105.6 µm. The 17 µm of height that the way columns leave is mostly at the south end, where the clock root, the divider and the clock muxes sit below the compare channel, fed directly by the ``clk_core`` pin so that the divided trees start early. The 512 bits of way read data enter the compare channel from both sides and cross at most its 28 µm width.

Pins
~~~~

The pins are counted from the port table of Cowra-FAM interface, Ports. Pins on the east and west edges use M4 and M6, and pins on the north and south edges use M5 and M7. The track pitches below are those of the ASAP7 technology LEF.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Length (µm)
     - Pins
     - Tracks
     - Pitch needed (µm)
   * - east
     - 185
     - 697 (eight links of 87, and ``phase_link``)
     - 3,854 on M4 (0.048 µm), 2,890 on M6 (0.064 µm)
     - 0.265
   * - west
     - 185
     - 124 (request 98, response 26)
     - as east
     - 1.49
   * - north
     - 148
     - 85 (register port 84, and ``phase_cfg``)
     - 3,083 on M5 (0.048 µm), 2,312 on M7 (0.064 µm)
     - 1.74
   * - south
     - 148
     - 40 (clock, sync, resets, test)
     - as north
     - 3.7

The east edge is the only crowded one. Its 697 pins need one pin in five or six M4 tracks, and each link's 87 pins fit in its 23 µm share of the edge. Link 0 is at the north end and link 7 at the south end. The NoC pins sit at mid-height on the west edge, and the register port pins on the north edge above the compare channel.

Hold buffers
~~~~~~~~~~~~

The macros' 50 ps hold requirement (55 ps after the derate) is not covered by the short paths from their launching registers at the fast corner. Hold repair is expected to add about five buffers per macro input. With 74 inputs per way, 138 on the striping map and 73 on the link state table, that is about 4,000 buffers, or about 300 µm². They must fit beside the macro pins, in a strip about 1.5 µm wide along each pin edge, which the channel widths allow.

Power grid
----------

The standard-cell rails are on M1 and M2 and are strapped on M5 and M6. M7 carries the supply pins of the block. The M5 straps cross each macro and connect to its M4 supply pins.

The static IR drop limit is 2% per rail at the typical corner (14 mV at 0.7 V), measured from the M7 supply pins with the activity of the workload run. In a hierarchy the limit is shared between levels because their drops add. This block is flat, and the whole 2% is the budget of its single level. At integration the drop in the chip grid above the block adds to it, and the same sharing rule then applies between the chip and the block.

.. list-table:: Macro power
   :header-rows: 1

   * - Macro
     - Count
     - Requirement (mW each)
     - Kit Liberty (mW each)
   * - ``fakeram_256x64``
     - 8
     - 1.5
     - 2.8
   * - ``fakeram_256x128``
     - 1
     - 2.5
     - 2.8
   * - ``fakeram7_128x64``
     - 1
     - 1.0
     - 2.8
   * - total
     - 10
     - 15.5
     - 28

The kit Liberty figure is 1.345 pJ on each clock edge at 1 GHz plus 129 µW of leakage. The sign-off IR check takes the Liberty figure, so the grid is sized for about 28 mW of macro power and the drop is judged at that figure.

Clock trees
-----------

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Quantity
     - Limit
   * - insertion delay, ``clk_core``
     - 350 ps
   * - insertion delay, ``clk_link`` and ``clk_cfg``, from the ``clk_core`` pin through the divider flops
     - 420 ps
   * - skew within each clock
     - 80 ps
   * - skew between ``clk_core`` and each divided clock at crossing registers
     - 80 ps
   * - divided clocks after ``clk_core`` at crossing registers, mode ``func``
     - 20 to 60 ps

The divided trees are balanced to arrive 20 to 60 ps after ``clk_core`` at the crossing registers. The balance aims at 52 ps at the slow corner, because the offset shrinks by 10 to 20 ps at the fast corner, where the divider and the muxes speed up more than the wires of the core tree, and it shrank by about 11 ps more once route-first was routed. With the core tree at its limit, the divided clocks arrive at 370 to 410 ps, inside 420 ps. In mode ``scan`` the divider flop, its buffer and the core clock mux drop out of the divided trees, which is about 140 ps at the slow corner and 80 ps at the fast one, more than the 95 ps first estimated for the divider alone. The scan clock path to the divided muxes is padded so that the same registers see the divided clocks about 15 ps before ``clk_core`` at the slow corner by the placement estimate. After the tree of route-repair they lead by 22 to 26 ps at the slow corner and 2 to 7 ps at the fast one, and both modes stay within the 80 ps skew limit, which is the only bound in ``scan``. Balancing to zero offset in ``func`` would leave up to 140 ps in ``scan``. The late arrival costs hold on paths from core to link and setup on paths back, and both are repaired and timed like any other path.

The clock trees are routed on M5 with large buffers. The macro clock pins are sinks of the register tree and are balanced with the registers.

Scan
----

Synthesis keeps ``DFFHQx4`` out, because it is the only rising-edge flop with a true output and the ASAP7 scan flop ``SDFH`` has only ``QN``. After synthesis a database script swaps each flop for the ``SDFH`` cell of its drive strength, because the scan replacement in OpenROAD does not work on ASAP7. Each scan flop inverts from ``SI`` to ``QN``, and the chains invert at each flop, as seen at the ports in Cowra-FAM interface, Scan.

Sixteen chains are stitched in placement order after global placement and balanced to within one flop of each other. Each chain stays on one clock tree where possible. The divider flops are left out because they launch only clocks, and the macros are not scanned. No chain ends on the first stage of a synchronizer. The clock gates (``fam_clock_gate``) take ``scan_en`` on their test-enable pin.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, and FF at 0.77 V, 0 C
   * - setup uncertainty
     - 3% of the period (30 ps ``clk_core``, 60 ps ``clk_link``, 120 ps ``clk_cfg``, 300 ps ``scan_clk``)
   * - hold uncertainty
     - 10 ps
   * - OCV
     - 5%
   * - SLVT cells
     - at most 32% of cells
   * - signal routing
     - M1 to M7

Port budgets are given as the delay outside the block, counted from the mean clock arrival at the port registers. Minimum delays are zero. The ports of each interface are listed in Cowra-FAM interface, Ports.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside after uncertainty (ps)
   * - NoC request and error response, west
     - ``clk_core``
     - 650
     - 650
     - 320
   * - link headers, east
     - ``clk_link``
     - 800
     - 900
     - 1,140 in, 1,040 out
   * - credit returns, east
     - ``clk_link``
     - 800
     -
     - 1,140
   * - register port, north
     - ``clk_cfg``
     - 2,000
     - 2,000
     - 1,880
   * - ``div_sync``, south
     - ``clk_core``
     - 500
     -
     - 470
   * - ``phase_link``, ``phase_cfg``
     - ``clk_core``
     -
     - 650
     - 320

In mode ``func`` the chain ports ``scan_in`` and ``scan_out`` have a budget of 500 ps on ``clk_core`` each way, and ``scan_en`` and ``scan_mode`` are held at 0. In mode ``scan`` every port has a budget of 2,000 ps on ``scan_clk``, the functional ports included, because the tester drives and strobes them on ``scan_clk`` during capture.

Verification
------------

The self-checking testbench drives the ports and compares the outputs with the reference model. A run is chosen by name with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - At least 10,000 cycles of sustained traffic with all links ready and ample credits give one request per core cycle. It prints the throughput and provides the activity for power and IR drop.
   * - ``latency``
     - Lone requests in both link clock phases reach the link pin within the limit. It prints the largest latency.
   * - ``reset_core``
     - A core reset in mid-traffic drops queued headers, keeps a presented header until taken without disturbing the emptied queue, answers a pending register operation with ``cfg_err``, and accepts a request and a register access in the first cycle allowed after the reset and clear.
   * - ``reset_link``
     - A link reset in mid-traffic with ready held low delivers each header once, applies the credit returns that arrive during it, and presents a header in the first link cycle after it.
   * - ``reset_cfg``
     - A cfg reset during a register operation gives no acknowledge for it, and a request in the first cycle after the reset waits for the old operation and then completes.
   * - ``divider``
     - The divider phase and the phase outputs are identical after reset and after each ``div_sync`` pulse, a pulse that agrees changes nothing, no divided period is shortened, and no credit return or phase pulse is repeated during a realignment.
   * - ``tables``
     - Table writes and reads under traffic, including invalidating and rewriting way entries and stripe rows, are seen by the lookups after them and not by those before. An operation written during the clear waits for it.
   * - ``credits``
     - All eight links return to one destination in one link cycle while requests to it continue, a counter saturates and sets ``credit_overflow``, a load meets returns, and a starved destination fills the hold queue until a credit load releases it. Every counter is swept with returns, a decrement and saturation. Requests to destinations that differ in one bit pass back to back without a gap and never at a zero counter, and a starved head is written to its egress queue on the third core edge after the link edge that captured its return. Each counter matches the reference model.
   * - ``ports``
     - Back-to-back transfers and random ready on all output ports lose and repeat nothing, and the valid and ready rules hold.
   * - ``disable``
     - A link that stops taking headers is drained as ``DISABLED`` errors through ``LINK_DISABLE``, without credit use and in order.
   * - ``error_burst``
     - Sixteen translation misses back to back with ``noc_rsp_ready`` high are accepted on consecutive core edges and their error responses loaded on consecutive core edges, in order and at the edges that the reference model gives.
   * - ``random``
     - Random traffic, table and credit operations, returns and ready patterns agree with the reference model.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Limit
   * - ``throughput_milli``, requests accepted per 1000 core cycles
     - ``workload``
     - at least 1000
   * - ``latency_cycles``, E1 to the link pin for a lone request
     - ``latency``
     - at most 13

Each figure is printed as a line ``FIGURE name N``. Worst setup and hold slack are also recorded for each pair of the three functional clocks, in both directions and at both corners.

A four-state simulation under Icarus starts with all flops and macro rows unknown, holds all three resets low together for 24 core cycles and releases them. After the restart hold, no control output (the valid, ready and acknowledge outputs, ``cfg_err`` and the phase outputs) may be unknown.

A scan shift simulation of the stitched netlist sets ``scan_mode`` and ``scan_en``, shifts a pattern through each of the sixteen chains and checks it at ``scan_out`` with the chain's length and inversion.

Scripts in the project measure what the sign-off command does not: clock insertion and skew in both modes, utilization, the SLVT share, and the floorplan and scan targets (pin sides, macro orientation, keep-outs, chain count and balance, routing layers). No timing script across a hierarchy is needed, because the block is flat.
