Design review
=============

The plan was reviewed before any design work by reading it against the requirements and working concrete cases through it. A second pass did the same on the plan as amended. Each finding below is a case that failed on the plan, with the fix that the specification now carries and the test or run that shows it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a registered ready, a request accepted at E1 reaches the credit stage seven edges later and one more may arrive on the next edge. Eight hold queue entries are exactly full, so one added stage drops ready one cycle in nine.
     - high
     - Hold queue depth derived from the stage count, plus one for a registered slot release, set by a parameter.
     - bench ``workload`` (``throughput_milli`` is 1000)
   * - R2
     - The kit SRAM models OR each write into the old row, so the clear leaves unknown rows and an invalidated entry keeps its old bits.
     - high
     - Own overwrite models of all three macro types, named for simulation. A write replaces the row.
     - bench ``tables``, four-state reset simulation
   * - R3
     - Destination 40 has no credit, its request stalls at the head and fills the hold queue, and a credit load for it can never get a slot.
     - high
     - Credit loads and reads act as they leave the link decision stage, ahead of the hold queue. Table operations never enter it.
     - bench ``credits``
   * - R4
     - ``lnk2_ready`` captured at the pin reaches the queue a link cycle late, so a header is sent twice or the rate halves.
     - medium
     - The two output ready inputs drive the load enable and the pop directly.
     - bench ``ports``
   * - R5
     - A return of 4 credits held for one link cycle is seen on two core edges and adds 8.
     - medium
     - The core side takes returns once per link cycle, on the strobe of a real ``clk_link`` edge. All eight returns and a decrement add in one update, saturating at 255.
     - bench ``credits``, ``divider``
   * - R6
     - Holding the divider while all three resets are low stops both divided clocks, so their reset synchronizers never assert and a four-state simulation stays unknown.
     - high
     - The divider runs through reset. It is loaded once, at the first reset release, while all three domains are held in reset.
     - four-state reset simulation, bench ``divider``
   * - R7
     - A link reset that drops queued headers leaks their credits, and one that clears only the read pointer resends them.
     - high
     - A link reset clears only the link output registers. Headers leave their queue only on a handshake.
     - bench ``reset_link``
   * - R8
     - A credit load dropped by a core reset is never acknowledged, and after a cfg reset a new request is acknowledged by an older completion.
     - medium
     - A dropped operation is acknowledged with ``cfg_err``. After a cfg reset the port waits until the core has nothing pending.
     - bench ``reset_core``, ``reset_cfg``
   * - R9
     - With ``clk_core`` stopped in scan shift, divider flops on the raw clock stop any chain that holds them.
     - medium
     - Divider flops are clocked from the core clock mux and left out of the chains.
     - scan shift simulation of the final netlist (``make scan_shift_final``, route-repair)
   * - R10
     - Divider flops at the root see the edge about 275 ps before the core registers, which breaks the skew limit for any data path out of them.
     - high
     - They stay at the root as clock-generation cells. No data path leaves them, and the phase logic uses a copy of the count in core-tree registers.
     - clock tree measures (``make clock_built``, route-repair), divider path check on the final layout in both modes at both corners (``make divider_paths``, route-repair)
   * - R11
     - Divided trees balanced to zero offset put the link registers 95 ps ahead of the core registers in scan, where the divider drops out.
     - medium
     - Divided clocks arrive 20 to 60 ps after ``clk_core`` at crossing registers in func, so that in scan they lead it by less than 80 ps.
     - clock tree measures in both modes at both corners, after the tree and on the final layout (route-repair)
   * - R12
     - The grid was sized for 15 mW of macro power, while each macro's Liberty gives about 2.8 mW, 28 mW in all.
     - medium
     - The grid is sized and judged at the Liberty figure.
     - ``signoff`` ir check (route-repair)
   * - S1
     - After a core reset, link 2 takes the header kept in its output register, and that handshake pops the new queue head, which is never sent.
     - high
     - A flag per link, set by the core reset while the register holds a header, makes that handshake pop nothing.
     - bench ``reset_core``
   * - S2
     - Credits returned during a link reset are ignored, so a destination drained to zero waits forever and blocks every link.
     - high
     - The credit-return registers belong to the core reset domain and keep capturing during a link reset.
     - bench ``reset_link``
   * - S3
     - At power-up with the resets already low, a history flop that wakes up as "already asserted" misses the divider clear, so the divider and its copy keep unrelated values.
     - high
     - The divider and its copy take the same next value every cycle, and both are loaded at the first reset release, which needs no unknown history.
     - four-state reset simulation, bench ``divider``
   * - S4
     - A realignment holds the count, the phase decode repeats for four core cycles, and one credit return is applied four times.
     - high
     - Strobes and phase outputs are qualified by the divider really advancing, decided one cycle early for the registered outputs.
     - bench ``divider``
   * - S5
     - A failed link fills its queue, its next header stalls the hold queue, and nothing short of a core reset frees the other seven links.
     - medium
     - ``LINK_DISABLE``, read at the credit stage, turns a held header for a disabled link into a ``DISABLED`` error that uses no credit.
     - bench ``disable``
   * - S6
     - A table write issued during the clear after a core reset has no defined outcome and may be erased by the clear.
     - medium
     - Table and credit operations wait until the clear ends. Other registers are answered during it.
     - bench ``tables``

The second pass also confirmed as sound the field widths, the lone-request latency, the link drain rate against the write rate, a realignment that only stretches, the outline, the macro columns and their pin pitch, and hold from the core clock into the link clock through the egress read mux.

Credit pipeline change
----------------------

The change that copies the credit returns and the egress read pointers into core registers before any logic, and applies each return in two core cycles, was reviewed in the same way, against the requirements and the amended specification alone. Cases C1 to C7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Count 1 for destination d, requests H1, H2 to d behind another request, and a return of 1 for d. H1 passes in the cycle in which the counter adds the return. If the next flag saw only the registered count and the arriving returns, H2 would read zero and leave a cycle late, and with the other reading a starved head would leave a cycle after the time that the specification states.
     - high
     - The next flag is defined as the test of the count with the total being applied and the arriving returns, with or without the decrement, and the applied totals have the same two tests as the count.
     - bench ``credits`` (case R-C1)
   * - C2
     - "Applied" named the arriving cycle in the interface and the adding cycle in the datapath, so a count of 255 with a return of 1 and a decrement read either 254 with ``credit_overflow`` set or 255 without it, and a load one cycle before the arriving cycle either kept or lost the return.
     - medium
     - A return is applied in the third core cycle after its ``clk_link`` edge, the flags take it one cycle earlier, and the load, decrement and saturation outcomes are stated on those cycles in both documents.
     - bench ``credits`` (case R-C2 and the load and saturation cases)
   * - C3
     - Count 0, a starved head to d, a return of 1 for d and a load of 0 to d in the arriving cycle. The interface lost the return while the datapath text added it one cycle later and released the head.
     - medium
     - A load drops the returns to its destination in the arriving cycle and replaces the counter in the applying cycle, and the flag takes the loaded value.
     - bench ``credits`` (case R-C3)
   * - C4
     - The longest-stage table gave delay plus slack of 950 ps for two E9 rows and 961 to 962 ps for the others.
     - low
     - No fault. The sum is the required time, which is 949.6 ps at the counter flops (LVT, 20.4 ps setup) and 961.8 ps at ``u_hold/head_nonzero``, from the synthesized netlist of the closing build at the slow corner.
     - none needed
   * - C5
     - The outcomes table still described a load meeting returns in one core cycle, and eight returns with a decrement as always saturating.
     - low
     - Both rows restated on the applying cycle, with saturation only above 255.
     - bench ``credits``
   * - C6
     - Count 0 and two links returning 1 each for d. Testing each return on its own against the count would clear the flag after one decrement with one credit left.
     - low
     - The returns of all eight links to one destination are summed into one total before the tests.
     - bench ``credits`` (case R-C6)
   * - C7
     - The core copies of the returns and read pointers can take no reset, while the specification said that a core reset clears every core register.
     - low
     - The copies are stated to be unreset and to follow their cleared sources one core edge later.
     - four-state reset simulation

The same pass found the step overlap, the egress room with the delayed read pointer, the sustained drain, the latency, the hold queue depth, link-only and core-only resets during returns, realignment during returns, the reset quiet count and ``scan_en`` held at 0 in mode ``func`` sound.
