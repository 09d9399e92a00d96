Cowra-FAM interface
===================

The fabric address mapper (``fam``) receives request headers from the memory NoC on its west edge, translates each one and sends a 72-bit link header out of one of eight link ports on its east edge. A request that cannot be sent returns a 24-bit error response to the NoC. Tables and credits are written and read through a register port on the north edge. This document gives everything that can be seen at the ports and registers. The internal pipeline is described in the specification.

Clocks
------

All three functional clocks come from ``clk_core``. The divided clocks exist only inside the block, so the link layers and the management ring run their own copies of the dividers, aligned by the same ``div_sync`` pulses. The outputs ``phase_link`` and ``phase_cfg`` let the chip compare its copies with this block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Ports timed to it
   * - ``clk_core``
     - input pin, south edge
     - 1.00 GHz
     - ``noc_*``, ``div_sync``, ``phase_link``, ``phase_cfg``
   * - ``clk_link``
     - ``clk_core`` divided by 2
     - 500 MHz
     - ``lnk*``
   * - ``clk_cfg``
     - ``clk_core`` divided by 4
     - 250 MHz
     - ``cfg_*``
   * - ``scan_clk``
     - input pin, south edge
     - 100 MHz, asynchronous
     - ``scan_*`` in scan shift

Divider phase
~~~~~~~~~~~~~

The divider is a 2-bit down counter that counts 3, 2, 1, 0 and wraps. Bit 0 is ``clk_link`` and bit 1 is ``clk_cfg``. Both divided clocks rise together on the core edge at which the count becomes 3. ``clk_link`` also rises alone when the count becomes 1.

The counter follows a reference count. While the two agree, both step down on every core edge. When they disagree, the divider count holds and the reference keeps counting until they agree again, which takes at most three core cycles. On the edge at which ``div_sync`` sets the reference, the divider still steps, and it holds from the next edge until the two agree. A divided clock therefore never has a period or a pulse shorter than nominal.

The reference is set to 3 by either event below. In both cases the core edge given is, from then on, a common rising edge of both divided clocks, and every fourth core edge after it is one too.

.. list-table::
   :header-rows: 1

   * - Event
     - Common rising edge
   * - ``div_sync`` high at core edge n
     - n + 1
   * - the first of the three reset inputs that are all low goes high, and is high at core edge m
     - m + 2

When the two events disagree, the later one decides. A pulse high at edge m or earlier is overridden by the release load.

A ``div_sync`` pulse only moves the reference, so the divider catches up by holding. The reset release loads the divider and the reference together, while all three domains are still held in reset. That load can give one divided clock a single short cycle (``clk_cfg`` low for one core cycle), which only the held reset synchronizers see. Every domain stays in reset until edge m + 15. The core and link registers leave reset at edge m + 16 and the cfg registers at edge m + 18, the first ``clk_cfg`` rising edge after it, even where a domain's own reset input is already high.

If the divider already agrees with the new reference, the event changes nothing. The chip must send ``div_sync`` pulses that agree with its own divider copies. A reset of one or two domains does not touch the divider.

Phase outputs
~~~~~~~~~~~~~

``phase_link`` is high during exactly those core cycles that end on a rising edge of ``clk_link``, and ``phase_cfg`` during those that end on a rising edge of ``clk_cfg``. Both are ``clk_core`` register outputs. While the divider holds during a realignment, they stay low, because no divided edge follows. The release load cannot be seen a cycle ahead, so the outputs may miss the edge at m + 2 and are exact from edge m + 3 on.

Resets
------

Each domain has an asynchronous active-low reset input. Each one is synchronized by two flops in its own domain and acts synchronously from then on. Each reset input must be held low for at least 24 core cycles. At power-up all three must be low together. A restart follows whenever all three inputs are low together for at least two core cycles. After a shorter overlap it may or may not.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low, and after release
   * - ``rst_core_n``
     - The pipeline, the hold queue, the error queue, the 128 credit counters, ``LINK_DISABLE``, ``STATUS``, ``ERR_COUNT``, the staging registers and the storage and pointers of every egress queue are cleared. Queued headers are dropped. A link output register that is presenting a header keeps it until the link accepts it, and that handshake takes nothing from the new queue, whose first header can be presented from that edge. The credit-return registers ignore returns. ``noc_req_ready`` is low. ``noc_rsp_valid`` is low. After release, the clear engine writes zero to every row of the ten tables, and ``noc_req_ready`` stays low until it ends. The core registers leave reset on the second core edge after the first one at which ``rst_core_n`` is high (m + 16 after a restart), one edge later if the first sample is lost to metastability. The clear writes one row on that edge and on each of the next 255, ``noc_req_ready`` rises on the 256th edge after it, and a waiting request is taken on the 257th. Credit counters are zero after the reset, so requests wait at the credit stage until credits are loaded.
   * - ``rst_link_n``
     - Only the eight link output registers are cleared, so every ``lnk{i}_valid`` is low. Queued headers stay in their queues. A header leaves its queue only on a handshake at a ``clk_link`` edge, so a header that was presented but not accepted is presented again after the reset, and none is lost or sent twice. A header that a core reset left in a link output register is dropped by a link reset that comes before the link takes it. Credit returns are still captured and applied, because the credit-return registers are reset only with the core domain. The queues keep filling while the link is in reset, and once one is full the hold queue stalls at a request for it.
   * - ``rst_cfg_n``
     - The register port's handshake state is cleared and ``cfg_ack`` is low. Configuration, tables and staging registers are in the core domain and are kept. An operation in progress when ``rst_cfg_n`` falls may or may not be performed, and is not acknowledged. After release the port takes no new request until any part of it that was performed is done. A request that is still held when the port leaves reset is taken as a new request.

No port accepts a transfer while the logic behind it is in reset. The register port is behind the core domain too, so it does not acknowledge a new request while ``rst_core_n`` is low.

The NoC ports are behind ``rst_core_n``, the link ports behind ``rst_link_n`` and the register port behind ``rst_cfg_n``. From power-up with every reset input low, and after any reset input falls while the divider runs, the outputs of the ports behind that reset are quiet (``noc_req_ready``, ``noc_rsp_valid``, ``lnk{i}_valid``, ``cfg_ack`` and ``cfg_err`` low) from the 16th core edge after the input fell, whatever the two-state state at power-up, and stay quiet while the input is low. The count allows two synchronizer edges and one register edge of the port's clock, and a realignment of the divider of up to three core cycles. A first sample lost to metastability adds one period of the port's clock.

In a four-state simulation the divided clocks do not run before the release load, so the link and register port outputs are unknown until after it. With the release at edge m (Divider phase), the link ports are quiet from edge m + 6 and the register port from edge m + 10. The NoC ports are quiet from the third core edge after power-up.

Ports
-----

Every output is driven by a register at its pin, and every input is captured by a register at its pin, except the two ready inputs of the output ports (``lnk{i}_ready`` and ``noc_rsp_ready``), which act at the edge where they are sampled.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - south
     -
     - core clock
   * - ``div_sync``
     - 1
     - in
     - south
     - ``clk_core``
     - divider alignment pulse
   * - ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - 1
     - in
     - south
     - none
     - asynchronous resets, active low
   * - ``noc_req_valid``
     - 1
     - in
     - west
     - ``clk_core``
     - request header valid
   * - ``noc_req_ready``
     - 1
     - out
     - west
     - ``clk_core``
     - the block takes a request at this edge if valid is high
   * - ``noc_req_hdr``
     - 96
     - in
     - west
     - ``clk_core``
     - request header
   * - ``noc_rsp_valid``
     - 1
     - out
     - west
     - ``clk_core``
     - error response valid
   * - ``noc_rsp_ready``
     - 1
     - in
     - west
     - ``clk_core``
     - the NoC takes the response at this edge if valid is high
   * - ``noc_rsp_data``
     - 24
     - out
     - west
     - ``clk_core``
     - error response
   * - ``lnk{i}_valid``, i = 0 to 7
     - 1
     - out
     - east
     - ``clk_link``
     - link header valid
   * - ``lnk{i}_ready``
     - 1
     - in
     - east
     - ``clk_link``
     - the link takes the header at this edge if valid is high
   * - ``lnk{i}_hdr``
     - 72
     - out
     - east
     - ``clk_link``
     - link header
   * - ``lnk{i}_crd_valid``
     - 1
     - in
     - east
     - ``clk_link``
     - credit return valid, one per link cycle, no back-pressure
   * - ``lnk{i}_crd``
     - 12
     - in
     - east
     - ``clk_link``
     - credit return
   * - ``phase_link``
     - 1
     - out
     - east
     - ``clk_core``
     - high in the core cycle before a ``clk_link`` rising edge
   * - ``cfg_req``
     - 1
     - in
     - north
     - ``clk_cfg``
     - register request, held until ``cfg_ack``
   * - ``cfg_we``
     - 1
     - in
     - north
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - 16
     - in
     - north
     - ``clk_cfg``
     - register address
   * - ``cfg_wdata``
     - 32
     - in
     - north
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - north
     - ``clk_cfg``
     - high for one ``clk_cfg`` cycle when the request completes
   * - ``cfg_err``
     - 1
     - out
     - north
     - ``clk_cfg``
     - valid with ``cfg_ack``, the request failed
   * - ``cfg_rdata``
     - 32
     - out
     - north
     - ``clk_cfg``
     - read data, valid with ``cfg_ack``
   * - ``phase_cfg``
     - 1
     - out
     - north
     - ``clk_core``
     - high in the core cycle before a ``clk_cfg`` rising edge
   * - ``scan_clk``
     - 1
     - in
     - south
     -
     - scan shift clock
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - 1 selects ``scan_clk`` for all three clock trees
   * - ``scan_en``
     - 1
     - in
     - south
     - ``scan_clk``
     - 1 selects the shift path of every scan flop
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - south
     - ``scan_clk``
     - chain inputs and outputs

The valid and ready ports follow the usual rules. A transfer happens at a rising edge of the port's clock at which valid and ready are both high. Once valid is high, the sender holds it and the data unchanged until the transfer. The block keeps these rules on its outputs, and the NoC must keep them on ``noc_req_valid``. Ready may be high or low regardless of valid.

Formats
-------

.. list-table:: Request header (``noc_req_hdr``)
   :header-rows: 1

   * - Bits
     - Field
   * - 56:0
     - fabric virtual address ``va``
   * - 60:57
     - opcode
   * - 76:61
     - tag
   * - 95:77
     - reserved, must be zero

.. list-table:: Link header (``lnk{i}_hdr``)
   :header-rows: 1

   * - Bits
     - Field
   * - 44:0
     - remote address, ``{remote_base[23:0], va[20:0]}``
   * - 51:45
     - destination
   * - 55:52
     - opcode
   * - 71:56
     - tag

.. list-table:: Error response (``noc_rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - error code
   * - 7:4
     - opcode
   * - 23:8
     - tag

.. list-table:: Credit return (``lnk{i}_crd``)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - count of credits returned
   * - 11:5
     - destination

Request processing
------------------

Translation
~~~~~~~~~~~

The set index is ``va[28:21]`` and the tag is ``va[56:29]``. Each of the eight ways holds one entry per set. An entry hits when it is valid and its tag equals ``va[56:29]``. If several ways hit, the lowest-numbered way is used.

.. list-table:: Way entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``remote_base``
   * - 31:24
     - destination group
   * - 59:32
     - tag, ``va[56:29]``
   * - 62:60
     - permissions: bit 60 read, bit 61 write, bit 62 atomic
   * - 63
     - valid

The opcode class is ``opcode[3:2]``. Class 0 is a read and needs the read permission, class 1 a write and needs the write permission, class 2 an atomic and needs the atomic permission. Class 3 is not defined and always fails the permission check.

Striping
~~~~~~~~

The hit entry's group selects a row of the striping map. A 3-bit hash selects one of the row's eight buckets. Bit j of the hash is the XOR of every ``va`` bit k with 8 <= k <= 56 and (k - 8) mod 3 = j. Consecutive 256-byte blocks therefore fall in different buckets.

.. list-table:: Striping row (128 bits, bucket b at bits 16b+15 to 16b)
   :header-rows: 1

   * - Bucket bits
     - Field
   * - 6:0
     - destination
   * - 9:7
     - primary link
   * - 10
     - valid
   * - 15:11
     - stored, not used

Link decision
~~~~~~~~~~~~~

The bucket's destination selects a row of the link state table, which holds one byte for each link. The primary link is used if it is reachable. Otherwise its fallback link is used if the fallback is valid and the fallback link itself is reachable in the same row. Otherwise the request fails as unreachable.

.. list-table:: Link state row (64 bits, link l at bits 8l+7 to 8l)
   :header-rows: 1

   * - Byte bits
     - Field
   * - 0
     - reachable
   * - 3:1
     - fallback link
   * - 4
     - fallback valid
   * - 7:5
     - stored, not used

Credit stage and egress
~~~~~~~~~~~~~~~~~~~~~~~

Every request and every failed request passes the hold queue in acceptance order. The head of the hold queue leaves when it can:

- A request for a link whose bit in ``LINK_DISABLE`` is set becomes a ``DISABLED`` error and uses no credit.
- Any other request leaves when its destination's credit counter is not zero and its link's egress queue is not full. The counter is decremented by one and the header is written to the queue in the same core cycle. A request behind it for the same destination sees the decremented count.
- A failed request leaves when the error queue has room.

The head waits until it can leave, and everything behind it waits too. Each egress queue holds ``EGRESS_DEPTH`` headers (5 in this build), counting the one presented at the link port, because a header stays in its queue until the link takes it. The entry of a header that the link takes can be written again from the second core edge after that ``clk_link`` edge. The link output register holds a copy of the queue head and takes at most one header per ``clk_link`` cycle. The error queue holds five responses. A response's entry is free again on the fifth core edge after its request leaves the credit stage when the NoC takes it at once, so five entries let a burst of failed requests leave one per core cycle.

Errors
~~~~~~

A request that fails gets exactly one error response and no link header. Where several checks fail, the lowest code in the table is reported.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``RESERVED``
     - ``noc_req_hdr[95:77]`` is not zero
   * - 2
     - ``MISS``
     - no way hits
   * - 3
     - ``PERMISSION``
     - the hit entry does not allow the opcode class, or the class is 3
   * - 4
     - ``NO_ROUTE``
     - the selected bucket is not valid
   * - 5
     - ``UNREACHABLE``
     - neither the primary link nor a valid fallback is reachable
   * - 6
     - ``DISABLED``
     - the chosen link is disabled when the request reaches the head of the hold queue

Order and performance
~~~~~~~~~~~~~~~~~~~~~

Link headers leave each link in the order in which their requests were accepted. Error responses leave in the order in which their requests were accepted. The order between different links, and between a link and the error port, is free.

The block accepts one request per core cycle without a gap as long as the links take their headers, credits last and no table operation is issued. Each table or credit operation takes exactly one request slot. A lone request reaches its link pin at most 13 core cycles after the edge that accepted it, counted to the ``clk_link`` edge at which ``lnk{i}_valid`` rises with it, with the link ready and credit available.

Credits
-------

Each of the 128 destinations has an 8-bit credit counter. A credit return captured on a ``clk_link`` edge is applied to its counter in the third core cycle after that edge, and the counter holds the new value from the third core edge after it. The non-zero flag that the credit stage reads takes the return one core cycle earlier, so a request that waits at the head of the hold queue for that return passes the credit stage in the cycle in which the return is applied and is written to its egress queue on the third core edge after the ``clk_link`` edge. A return with a count of zero changes nothing. Each return is applied exactly once.

All eight links' credit returns of one link cycle, the credit stage's decrement and a credit load can meet on one counter, with these outcomes:

- Returns and a decrement in the cycle in which the returns are applied all take effect. The sum of the counter, the returns and the decrement is held at 255 when it is above 255, and then sets ``STATUS.credit_overflow``. A sum of exactly 256 with a decrement therefore gives 255 and does not set it.
- A decrement in the cycle before the returns are applied acts on the counter first, and the returns are added to the decremented count.
- A credit load replaces the counter. Returns to the same destination that are applied in the cycle of the load or in the cycle after it are lost, and the credit stage does not issue in the cycle of the load. Returns applied two or more cycles after the load are added to the loaded value.

Register port
-------------

The requester drives ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them until it sees ``cfg_ack``. ``cfg_ack`` is high for one ``clk_cfg`` cycle, with ``cfg_err`` and ``cfg_rdata``. The requester must drop ``cfg_req`` in the cycle after the acknowledge, or present its next request there. ``cfg_rdata`` is zero for writes and for failed requests.

.. list-table:: Registers (``cfg_addr`` is a word address)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``STATUS``
     - read, bit 1 write 1 to clear
     - bit 0 ``clear_done``, bit 1 ``credit_overflow`` (sticky)
   * - 0x0001
     - ``LINK_DISABLE``
     - read and write
     - bits 7:0, one per link
   * - 0x0002
     - ``ERR_COUNT``
     - read, a write clears it
     - bits 15:0, error responses taken by the NoC, held at 65535
   * - 0x0010 to 0x0013
     - ``DATA0`` to ``DATA3``
     - read and write
     - staging for table entries, ``DATA0`` holds bits 31:0
   * - 0x0014
     - ``CMD``
     - write, reads as zero
     - starts a table or credit operation

Any other address fails with ``cfg_err``. Bits above a register's width read as zero and are ignored on writes.

Table operations
~~~~~~~~~~~~~~~~

A write of ``CMD`` starts one operation and is acknowledged when it is complete.

.. list-table:: ``CMD``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - row (set, group or destination)
   * - 11:8
     - table: 0 to 7 the ways, 8 the striping map, 9 the link state table, 10 the credit counters
   * - 12
     - 1 writes, 0 reads

A write takes the entry from ``DATA0`` upwards: 64 bits for a way or link state row, 128 for a striping row, and ``DATA0[7:0]`` as the new counter value for a credit load. A read puts the entry into ``DATA0`` upwards and zeroes the rest of the four registers. A credit read returns in ``DATA0[7:0]`` the value that the counter holds at the end of the cycle in which it acts, with that cycle's returns and decrement, and the credit stage issues in that cycle as in any other. A table code above 10, or a row above 127 for the link state table or the credit counters, fails with ``cfg_err`` and does nothing.

An operation takes one request slot. It takes the slot of the first core edge, after it reaches the core domain, at which no request is accepted. Where requests arrive back to back, ``noc_req_ready`` is low at one edge to make that slot. Requests accepted before that edge see the old contents of its table, and requests accepted after it see the new contents. A credit load or read takes effect when it passes the link decision stage, ahead of any request waiting in the hold queue, so it never waits behind a stalled request. It acts at the counters in the core cycle that ends on edge s + 7, where s is the edge of its slot. The request accepted at s - 1 reaches the credit stage in that cycle and, after a load, leaves one cycle later. Requests already in the hold queue then see the loaded value.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write and lookups of the same set, group or destination
     - lookups accepted before the write see the old row, those after it the new row
   * - two writes to one row
     - the later one is kept
   * - credit load and returns to one counter, the returns applied in the cycle of the load or the cycle after it
     - the load is kept, the returns are lost, the credit stage does not issue in the cycle of the load
   * - eight returns and a decrement applied to one counter in one core cycle
     - all take effect; a sum above 255 is held at 255 with ``credit_overflow`` set
   * - a request for a disabled link at the head of the hold queue
     - ``DISABLED`` error, no credit used, order kept behind it
   * - a request stalled at the head for lack of credit, then a credit load
     - the load is applied at once and the request leaves
   * - link headers and error responses of interleaved requests
     - order kept within each port, free between them
   * - table operation written to ``CMD`` while the tables are being cleared
     - waits until the clear ends, then is performed and acknowledged
   * - other register access while the tables are being cleared
     - answered as outside the clear
   * - register operation pending in the core domain when ``rst_core_n`` falls
     - acknowledged with ``cfg_err``, and nothing that it wrote remains after the reset and the clear
   * - request on the register port while ``rst_core_n`` is low
     - not acknowledged until the core domain is out of reset
   * - ``rst_cfg_n`` during an operation
     - may or may not be performed, and is not acknowledged; after release the port takes no new request until any part of it that was performed is done, and a request still held then is taken as a new request
   * - ``rst_link_n`` while a header is presented and not taken
     - the header is presented again after the reset, unless a core reset left it there
   * - ``rst_link_n`` while credits are returned
     - the returns are applied
   * - ``rst_core_n`` while a link output register holds a header
     - the header stays until taken, and the handshake removes nothing from the emptied queue
   * - ``div_sync`` or a reset release while credit returns arrive
     - each return is applied once, because the core side follows the divider's real edges

Scan
----

With ``scan_mode`` at 1, ``scan_clk`` clocks all three trees and the dividers are bypassed. ``scan_en`` at 1 shifts the sixteen chains from ``scan_in[c]`` to ``scan_out[c]``. Every chain ends on a scan flop whose output is inverted along the chain, so ``scan_out[c]`` shows the data shifted in, inverted once for each inverting flop in the chain. The chain lengths and inversions are listed with the netlist. In functional mode ``scan_mode`` and ``scan_en`` must be 0 and ``scan_clk`` must be held low, and ``scan_out`` is driven by the chains' last flops. In scan mode ``clk_core`` must be held low.
