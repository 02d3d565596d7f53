=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported the faults they could show.
The plan was then fixed. A second review covered the later changes to BIST
control and resets (S1 and S2). S3 to S6 were found after these reviews,
while the RTL was written, synthesized and model-checked, and have had no
separate review. The scan order was changed after the first full layout
(C1 to C5): one more reviewer, who saw only the requirements and the changed
plan, reviewed that change.

Bench runs are named by their ``+test`` argument. Runs of the flow and of our
scripts that have not been made yet are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Two ports stream requests to one bank every cycle and a third port
       asks the same bank. Its replay comes back every 6 cycles, and a
       pointer that rotates past the winner, or by cycle, is back on the
       same port at each replay, so the third port loses about a hundred
       times in a row.
     - serious
     - Requests carry ``rq_replay``. The arbiter ages replayed requests and
       serves the oldest first, ties to the lowest port. The specification
       states the retry bound (8 presentations integer, 4 FP) and proves it.
     - ``+test=conflicts``, with the phase-locked case and the bound
       asserted
   * - O2
     - With counters and BIST status on ``hclk``, a one-cycle core event is
       missed about 44% of the time, seven losers in one cycle count once,
       a counter synchronized bit by bit reads torn (0x0000FFFF to
       0x00010000 read as 0x0001FFFF), and a status read right after a new
       start returns the previous run's pass.
     - serious
     - Counters and flags run on the core clock and count every event of a
       cycle. A read is answered from a holding register through a request
       and acknowledge, with ``HREADYOUT`` low until it arrives. A start
       clears done and sets busy on the AHB side at once. Its request stays
       raised until the core returns the done of a run that began after it,
       and a new request waits until that done has fallen, so no earlier
       done sets done again.
     - ``+test=conflicts`` (counters against the model under heavy
       conflicts), and ``+test=bist`` (back-to-back runs, the second
       failing, and a ``STATUS`` read in the data phase of the start).
   * - O3
     - The credit loop left out the scheduler's reservation lead of 6 cycles
       or more. A 4-entry FP queue then sustains only 0.36 results a cycle,
       below the 0.5 per FP bank of the first mix, and a 12-entry integer
       queue at a 9-cycle lead only 0.8.
     - serious
     - The lead is an interface figure of at least 6 cycles, giving loops of
       12 (integer) and 11 (FP) cycles. The mix is 7.5 integer and 0.5 FP
       results a cycle, which 4 FP entries and 12 or more integer entries
       carry. The bench's scheduler honours credits with the lead.
     - ``+test=throughput`` and ``+test=lead9``
   * - O4
     - FP banks wrote their queue a cycle before the integer banks, so a
       request in the cycle before a result read the new FP value but the
       old integer value.
     - minor
     - FP banks take the integer timing. For both classes a request in
       r-1 reads the old value and one in r the new value.
     - ``+test=hazards``
   * - L1
     - With ``hresetn`` synchronized, the master starts a transfer in the
       first cycle after reset while the slave is still held in reset. A
       write is lost and answered OKAY.
     - serious
     - ``hresetn`` resets the AHB-domain flops directly and synchronously.
       Only its copy into the core domain is synchronized.
     - ``+test=ahb_tap`` (transfer in the first ``hclk`` cycle after
       reset), and ``+test=resets``
   * - L2
     - After a core reset nothing told the scheduler when the block takes
       results and requests. Results in the first cycles were dropped
       without a count, a bank stayed short of credits for good, and
       requests got no answer.
     - serious
     - ``cr_ready`` output, high from cycle E0+8. The scheduler's credits
       restart at ``WQ_DEPTH`` (4 for FP) when it rises.
     - ``+test=resets`` (core reset in mid-traffic, result and request in
       the first ``cr_ready`` cycle)
   * - L3
     - AHB and TAP reach core-domain registers while the core domain is in
       reset. A BIST start is lost with OKAY and software polls forever, and
       a counter read returns an undefined value.
     - serious
     - A core-in-reset flag is passed to AHB and the TAP. Core-domain
       registers and BIST starts answer ERROR on AHB, and the TAP reports
       not started. Every handshake returns to idle when either side is
       reset.
     - ``+test=resets`` (AHB and TAP accesses during core reset) and
       ``+test=ahb_tap`` (AHB reset during a pending counter snapshot)
   * - L4
     - A BIST run under traffic ignored the results already reserved. They
       never drained, returned no credit, and after 16 results bank 0 had
       no credits left.
     - serious
     - A start lowers ``cr_ready``. Reserved results are still queued,
       draining pauses while the engines own the macros and resumes after
       the run, and requests get ``op_retry``. The engines' busy registers
       switch the macros, so a run can start in func mode.
     - ``+test=bist`` (run under full traffic, traffic in the first cycle
       after it, credits balanced at the end)
   * - L5
     - With ``scan_en`` on the divider's own clock gates every phase passes
       every 1 GHz pulse, and a burst that starts on any phase but 0 shifts
       an upstream segment first at one boundary, doubling a bit on load
       and losing one on unload.
     - serious
     - The divider's gates have their test enable tied low. Its ring is
       non-scan and parked in the state that passes the next pulse to
       ``shift_clk0`` on every falling edge of ``scan_clk`` with
       ``test_mode & scan_en`` low (see S5).
     - scan shift simulation from an unknown ring state with two loads back
       to back (``make scan-sim-top``; passes on the stitched top with the
       bank group's routed netlist, not yet on the top's final netlist)
   * - L6
     - Queue occupancy cannot show a scheduler that over-issues, because its
       credits are also held by results in flight and by pulses on their
       way back.
     - minor
     - A shadow credit count at each bank's write select. A result beyond
       it is dropped, highest-numbered bus first, counted, flagged, and
       returns no credit.
     - ``+test=errors`` (over-issue)
   * - L7
     - An FP tag with bit 8 set had no defined outcome and could write
       register 5 of bank 8.
     - minor
     - Such a result is dropped and such a request answered with
       ``op_retry``. Both are counted in ``CNT_MALFORMED`` and flagged.
     - ``+test=errors`` (malformed result and request)
   * - L8
     - Switching the plain clock muxes while ``hclk`` runs can put a runt
       pulse on the AHB clock tree.
     - minor
     - As a chip test rule, ``core_clk`` and ``hclk`` are held low while
       ``scan_en`` changes, and ``hclk`` is stopped in shift.
     - The specification states it for the tester, and the scan shift
       simulation holds ``core_clk`` and ``hclk`` low (``make scan-sim-top``).
   * - L9
     - The macros read and write in shift from randomly shifted enables,
       against their 0.1 mW shift figure.
     - minor
     - The macro enables are held low while ``scan_en`` is high.
     - static drop of the shift workload with the macros at 0.1 mW
       (``make ir-bank-group``, ``make ir-top``; 0.24% and 0.78%, both within
       their shares)
   * - B1
     - Taken against an ideal clock at the south root, the 30 ps least input
       delay with 130 to 290 ps of insertion delay at the fast corner needs
       142 to 376 um2 of hold buffers on the west inputs, against about
       175 um2 allowed.
     - serious as reported
     - Port budgets count from the mean clock arrival at the port
       registers, so insertion delay does not enter them. The bank-group
       budgets use the same reference, with least delays from the nearest
       instance.
     - placed hold at the port registers in the flow's timing reports, and
       the hold-buffer area script (``make targets-bank-group``: 5.34% of
       cell area on the routed bank group)
   * - B2
     - M7 is vertical, so it adds no east-west capacity over the bank
       groups.
     - minor
     - The crossing capacity is the reserved M6 bands alone, 1,176 tracks a
       side for 732 west and 803 east signals. M7 there carries the power
       drops.
     - global-route overflow map of the top over the bank groups (run T9:
       the east groups still overflow by 410, on M7 turns of ``op_data``)
   * - S1
     - The hand-over of the macros between BIST and the write queues was
       never timed. The busy register drives the macro input muxes while the
       core clock runs, but case analysis held it at 0 in func and at 1 in
       mbist, so STA never saw it switch.
     - serious
     - No case analysis on the busy registers in any mode. The mbist mode is
       set by ``test_mode`` and ``scan_en`` alone, so the paths from the busy
       registers to the muxes, macro enables and drain control are timed
       at 1.111 ns in func, capture and mbist.
     - timing runs of both levels in all four modes (the bank group's
       sign-off run S1 passes func, capture and mbist; the top is not routed
       yet)
   * - S2
     - A core reset that falls between two ``tck`` edges is never seen by
       the TAP, and after the reset the core side takes the TAP's old
       request line as a new BIST start.
     - serious
     - The core domain holds a core-reset flag toward each other domain
       until that domain acknowledges it. The other domain drops a start it
       holds when it sees the flag, and after a reset the core side takes a
       start only after it has seen the request line low.
     - ``+test=bist`` (core reset with ``tck`` stopped)
   * - S3
     - Software starts BIST runs over AHB back to back while the tester
       starts one through the TAP. A start that met the other side's run
       was ignored, so the TAP's busy fell with done 0 every time and the
       tester never got a run.
     - minor
     - A start that arrives during the other side's run waits, and the next
       run begins in the cycle after the current one ends. Each side reads
       a run that began after its start.
     - ``+test=bist`` and ``+test=ahb_tap``, each with a TAP start during
       an AHB run
   * - S4
     - ``group_id`` is tied at the top, but the bank group is signed off
       alone and times it as an input arriving 0.55 ns into the cycle. The
       bank compare then sits in series with it, and the synthesized bank
       group missed setup by 148 ps on every queue entry.
     - serious
     - The bank group registers ``group_id`` before the compare, and the
       compare starts from that register.
     - bank-group timing after placement (``make bg-place``), no path from
       ``group_id`` among the worst
   * - S5
     - The divider's ring has no reset and moves only on ``scan_clk``, so
       it cannot be held without an edge. After power-up the first load
       starts on whatever phase the ring holds, which is the L5 failure.
     - serious
     - After power-up the tester gives one ``scan_clk`` pulse with
       ``test_mode & scan_en`` low, which parks the ring, and every load is
       a multiple of five pulses, which leaves it parked.
     - scan shift simulation from an unknown ring state with the parking
       pulse (``make scan-sim-top``, which also fails as it must when the
       pulse is left out)
   * - S6
     - Every ``op_retry`` added 1 to the age, also in a BIST window. A run
       lasts far more than 7 rounds, so every waiting request left it at age
       7 and the order fell back to port number. With 3 ports, port 2 loses
       two rounds, a window follows, and port 0 beats it again after the
       window, so port 2 gets a third conflict retry. A request that met a
       window had no bound.
     - serious
     - A retry in a BIST window keeps the age, and the retry bound counts
       only retries given while ``cr_ready`` is high.
     - ``make model`` (retry bound across windows, 3 and 4 ports), and
       ``+test=bist`` with the directed test of the protocol models document
   * - C1
     - With the top on ``shift_clk0`` and bank group g on ``shift_clk{g+1}``,
       a functional path from a top register into bank group 0, or from
       bank group 3 into a top register, has a 1 ns setup window in shift
       (850 ps after the 150 ps uncertainty), against 1,078 ps in func. A
       950 ps path passes in func and fails in shift by 100 ps. The windows
       are the same as in the earlier order.
     - serious
     - None in the constraints: sign-off times these paths in shift mode at
       the stated windows, and the top's shift setup passed with the same
       windows in the earlier order (S5). A miss would show in sign-off's
       shift setup and in flat timing.
     - sign-off slack in shift at SS, flat timing in shift
   * - C2
     - The top's core and AHB flops both take ``shift_clk0`` through two
       muxes and two trees. A hop from an AHB flop to a core flop in a chain
       has a hold margin of clock-to-output less the skew between the trees,
       not 1 ns.
     - minor
     - Each chain's top segment takes its core flops first and its AHB flops
       last, so the only hop between the trees is core to AHB, and the AHB
       tree is delayed at the clock-tree stage to the core registers' mean
       latency.
     - sign-off hold in shift, scan shift simulation (``make scan-sim-top``)
   * - C3
     - If ``scan_en`` falls while a phase is high, a plain mux cuts that
       phase's pulse short.
     - minor
     - The interface document already has the tester change ``test_mode``
       and ``scan_en`` only while ``scan_clk`` is low.
     - scan shift simulation, which follows that rule
   * - C4
     - ``scan_in`` and ``scan_out`` are timed on divided phases that the
       tester does not see. A load of 5N+2 pulses leaves the divider two
       phases on, and the next load shifts in the wrong order.
     - minor
     - None beyond the parking rule of S5: every load is a multiple of five
       pulses and the first follows a parking pulse, as in the earlier
       order.
     - scan shift simulation from an unknown divider state with two loads
       back to back
   * - C5
     - The bank group's ``scan_in`` budget of 40% of the shift period at its
       own pin leaves nothing for the top's route from the port to bank
       group 3.
     - minor
     - The bank group's budget on ``scan_in`` runs from 0 to 2.5 ns (50%)
       from the mean clock arrival at the group's registers, which leaves
       the top 0.5 ns for its route.
     - bank-group sign-off in shift, top sign-off in shift

The review also checked and found sound the pipeline timing at SS with the
typical-only macro derated, the 350 um spine crossings, the bank-group outline
at 46%, the pin counts against the pitches, the scan phase order and its
margins, the IR split, and the cell total.

ECO 1 review
============

The counter clear of ECO 1 (specification, ECO 1: counter clear) reaches the
register interface. One reviewer who had no part in it saw only the
requirements and the changed plan, the specification's and the interface
document's new text, before any patch was written, and worked concrete cases
through it. The plan text was fixed as below.

The ECO's bench was written after the review, from the same texts.
``make eco1-bench`` runs the sign-off command's lock, design and bench checks
on the patched copy, and ``make eco1-assertions`` runs every bench run again
under Verilator with the bound checkers. Both pass in CI. The last column
names the runs of that bench that test each case, and says where they test it
only in part.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write to ``CNT_COPY`` waits, and the core has seen its request.
       ``hresetn`` resets the AHB side's address, write bit and data at an
       ``hclk`` edge inside the core cycle in which the core takes the
       write, while the core still sees the request for two more edges. The
       core decodes fields that have just changed, so it may clear
       ``CNT_CONFLICT``, take an ``ERR_FLAGS`` write, or clear part of the
       counter's bits. Before the ECO a counter code never acted in the
       core.
     - serious
     - ``hresetn`` no longer resets the address, write bit and data of a
       core access, which load only while the request is low, so the core
       never sees them change while it can see the request (specification,
       Resets and ECO 1).
     - ``+test=clear_resets``: ``hresetn`` of 1 and 4 cycles under random
       traffic at each of the first eight ``hclk`` cycles of a waiting
       write's data phase. Each offset writes one counter in rotation
       (``CNT_COPY`` in three of the sixteen counter writes) and then
       ``ERR_FLAGS``. The written register is read in the first cycle after
       the reset and must show the write in full or not at all, and every
       other counter and ``ERR_FLAGS`` is read against the model. Under
       ``make eco1-assertions`` the bound checkers require in every run that
       the address, write bit and data never change across an ``hclk`` edge
       with the request high, nor while the core sees the request unanswered.
   * - E2
     - An RTL in which the clear wins over the increment loses the events of
       the clear's cycle, yet every value it shows at the pins is one that
       the intended RTL shows with the clear one core cycle later, so a
       pin-level test cannot tell them apart. The clear's cycle was defined
       by an internal edge without saying which cycle it ends.
     - moderate
     - The interface defines the clear's cycle by the counter register. At
       the edge that raises the acknowledge the counter loads the registered
       event count instead of adding it, and the events it holds are those
       of the clear's cycle.
     - Partly. Under ``make eco1-assertions`` the checker bound into
       ``wbx_conflict_counters`` requires in every run that at the edge
       that raises a counter write's acknowledge the counter equals the
       increment registered before that edge, and that at every other edge
       it adds it. ``+test=counter_clear`` runs seven losers a cycle across
       a clear of ``CNT_CONFLICT`` and one of ``CNT_RETRY``. The read in
       each clear's data phase must be a non-zero multiple of 7, and the
       read after it a multiple of 7. The checker can see the fault only at
       a clear's edge with events registered. The runs arrange that for
       ``CNT_CONFLICT`` and ``CNT_RETRY`` only, leave ``CNT_COPY`` to random
       traffic, and place no drop or malformed event at a clear's edge.
   * - E3
     - The register table still gave the counters as read-only, a write to
       a read-only register was said to be ignored, and the counters were
       said to be cleared only by core reset.
     - moderate
     - Each of these names the release it holds for, and the ECO section
       says that a clear changes no flag and no other counter.
     - ``+test=counter_clear``: once every counter holds a count and every
       flag is set, each counter is written with 0, with all ones, with a
       random value and with a random value as a byte write, in a byte lane
       that moves with the counter. After each clear every counter and
       ``ERR_FLAGS`` is compared with the model. Writes to 0x034, 0x01C and
       0x420 must take no wait state and change nothing. In ``+test=ahb_tap``
       writes to ``ID``, ``STATUS`` and ``BIST_FAIL`` are still ignored.
   * - E4
     - The bounds of the clear's cycle need the pin cycle in which each
       event is decided, which the interface does not give per counter, and
       "after the address phase" could count from either end of it.
     - minor
     - The clear's cycle now begins after the ``hclk`` edge that ends the
       address phase. The interface document gives the decision cycle of
       each counter's events, counted from the RTL's registers, in its
       table "Decision cycle of each counter's events" (Counter clear
       (ECO 1)).
     - Not in the ECO bench. Its ``+test=counter_clear`` aims single
       conflicts, for ``CNT_CONFLICT`` only, at the core cycles from four
       before to four after the one in which the address phase is
       presented, and accepts either outcome within two cycles of the
       clear's bounds, so it does not check the table. Single events of
       each counter at each core cycle from four before to four after the
       end of the address phase are not yet in the bench and have not run.
   * - E5
     - A clear that the core takes one or two cycles before its reset acts
       raises the acknowledge, which can reach AHB before the reset flag,
       so the write ends with OKAY although the text said ERROR.
     - minor
     - Either response is allowed, and every counter reads 0 after the
       reset in both cases.
     - ``+test=clear_resets``: twelve counter writes, one counter in
       rotation, each after every counter and flag has been given a count,
       with ``core_rst_n`` asserted one core cycle later each time, from the
       write's address phase on. OKAY and ERROR are both accepted, and every
       counter and ``ERR_FLAGS`` must read 0 once ``STATUS`` bit 0 has
       cleared. The run ends 8 of the writes with OKAY and 4 with ERROR.
   * - E6
     - A clear abandoned by an AHB reset had no upper bound on its cycle,
       since the bound ended with ``hreadyout`` rising.
     - minor
     - If the clear acts, its cycle lies before the core sees the AHB side's
       link go down, so before the first access after the reset.
     - Partly. In ``+test=clear_resets``, the sweep of E1 under random
       traffic, the read of the written counter in the first cycle after
       ``hresetn`` rises must show the write in full or not at all, and 10 of
       the 16 counter writes acted in the run. Later reads of that counter,
       under traffic and after it drains, are compared with what that read
       showed. Where it showed the clear, the model places it between the
       write's address phase and the read's, widened by two cycles on each
       side, so a clear's cycle is held to the bound only to within two
       cycles.
   * - E7
     - The clear behaves as an ``ERR_FLAGS`` write, but no text gave what an
       AHB reset does to a waiting ``ERR_FLAGS`` write.
     - minor
     - An abandoned ``ERR_FLAGS`` write clears the bits of its data in one
       cycle, or none, and no other bit.
     - Partly. In ``+test=clear_resets``, the sweep of E1, ``ERR_FLAGS`` is
       written with 0x1 while all three flags are set and abandoned by
       ``hresetn`` at each offset. The read in the first cycle after the
       reset must give 0x7 or 0x6 (0x6 in 12 of the 16 in the run), and every
       counter is read against the model. Only data 0x1 is written, so a
       write of several bits that clears some of them is not tried.
   * - E8
     - The ECO names release 1.1 as its base, which the README and the
       integration notes did not yet describe.
     - minor
     - The release 1.1 records name its commit and runs, and the ECO's
       frozen table names release 1.1's final top database as its start.
     - Not in the ECO bench. The sign-off command's frozen check holds the
       ECO's database to release 1.1's (run S20, on this machine's copy of
       release 1.1's build), and in release 1.2 to the rebuilt release 1.1
       top under it (run S24).
   * - E9
     - The new text strung clauses together with semicolons and a colon.
     - minor
     - Rewritten in separate sentences.
     - Not in the ECO bench. Only the wording changed.

The reviewer also found these sound:

* A clear and a read never meet in the core, since accesses go one at a time.
* The clear's cycle lies within the stated bounds in simulation and in the
  chip.
* Seven losers in the clear's cycle add 7 after it, and wrap at 2^32 is
  unchanged.
* A clear leaves the other counters alone, the pair that counts a malformed
  request among them.
* Any data, ``hsize`` or ``haddr[1:0]`` clears the whole counter.
* A write in the first cycle after either reset behaves as the text says.
* Back-to-back clears stay within the stated maximum wait.
