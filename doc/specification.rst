=========================
Squilla-WBX specification
=========================

Squilla-WBX holds the physical registers of one core of a 64-core server
processor, 512 integer and 256 FP registers of 64 bits that the core's two
threads share. Every cycle it takes up to eight results from the execution
pipes and answers up to twelve operand requests. Ten banks with one read and
one write port each do the work. Eight integer banks of 64 registers sit in
four bank groups, and two FP banks of 128 registers sit at the top. A write
queue in front of every bank absorbs write conflicts, and a read arbiter gives
each bank one read a cycle and copies the value to every port that asked for
it. The block does not see threads.

We build it in ASAP7 for 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C)
as two levels. The top is ``squilla_wbx``. The partition is
``wbx_bank_group``, placed four times as ``u_bank_group0`` to
``u_bank_group3``. Every other module name starts with ``wbx_``.

The ports, registers and TAP instructions, with every rule that the testbench
checks at them, are given in the document "Squilla-WBX interface". This
document gives the design behind them.

Banking
=======

We follow "Multi-banking the register file in a register cache system".

* Section 4.1 builds the main register file from banks with one read and one
  write port. Without bank conflicts, n such banks act as a file with n read
  and n write ports, at a fraction of the area of a truly multi-ported array.
* Section 4.2 does not try to remove bank conflicts. A write buffer smooths
  the write conflicts and stalls nothing while it has room. Our write queues
  take this role, and the scheduler's credits make sure they always have room.
* Section 5.2.2 shows that reads of one entry always meet in one bank, so more
  banks do not help them, and that reading the entry once and copying it to
  every port that asked is clearly better. Our read arbiter does this.

Rename spreads destinations over the banks, and the scheduler reserves a
writeback slot against the destination bank's credits. A bank therefore gets
at most two results a cycle and never more than its queue can hold. Reads
still conflict, and the losers are retried.

.. list-table:: Banks
   :header-rows: 1

   * - bank
     - class
     - registers
     - tag
     - place
   * - 0 to 7
     - integer (class 0)
     - 64 each
     - ``{bank[2:0], index[5:0]}``
     - bank group b/2, as its bank b%2
   * - 8, 9
     - FP (class 1)
     - 128 each
     - ``{1'b0, bank_sel, index[6:0]}``, bank_sel 0 is bank 8
     - top, centre of the spine

Result buses 0 to 3 come from the ALUs, 4 and 5 from the loads and 6 and 7
from the FP pipes, but any bus may carry either class. Request ports 0 to 7
read integer registers and ports 8 to 11 read FP registers, so the class of a
request follows from its port. An FP tag with bit 8 set is malformed.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``wbx_write_select``
     - both
     - picks at most two results a cycle for one bank from the eight buses,
       within the bank's shadow credit count
   * - ``wbx_write_queue``
     - both
     - ``WQ_DEPTH`` entries (4 for FP), two writes and one drain a cycle,
       forwards the youngest matching entry to the bank's read
   * - ``wbx_bank``
     - both
     - write select, write queue, macro wrapper, read stage, BIST mux and
       credit register of one bank
   * - ``wbx_regfile_64x64``, ``wbx_regfile_128x64``
     - both
     - wrappers of ``fakeregfile_64x64`` and ``fakeregfile_128x64``
   * - ``wbx_march_bist``
     - both
     - March C- engine for the two macros of one bank group, or for the FP
       pair
   * - ``wbx_read_arbiter``
     - top
     - request ages, one winner per bank a cycle, copies and retries
   * - ``wbx_read_crossbar``
     - top
     - eight integer banks to ports 0 to 7, two FP banks to ports 8 to 11,
       and the operand output registers
   * - ``wbx_conflict_counters``
     - top
     - conflict, retry, drop, malformed and copy counters and the sticky
       error flags, on the core clock
   * - ``wbx_ahb_regs``
     - top
     - AHB-Lite slave with counter snapshots, error flags and BIST control
   * - ``wbx_bist_control``
     - top
     - takes BIST starts from AHB and the TAP, owns ``cr_ready``, starts the
       five engines and collects their results
   * - ``wbx_tap``
     - top
     - IEEE 1149.1 TAP with IDCODE, BYPASS and BIST instructions
   * - ``wbx_shift_clocks``
     - top
     - divides the 1 GHz scan clock into five 200 MHz phases
   * - ``wbx_clock_gate``, ``wbx_clock_mux``, ``wbx_sync``
     - both
     - the only places where kit clock gates, clock muxes and synchronizers
       are instantiated

The macros have one read and one write port with separate clock pins, both
driven from the core clock tree. Read data follows ``rclk`` by 218 ps, and
setup and hold at the inputs are 50 ps. Their only Liberty view is typical,
so they carry a 10% derate, and every figure below that rests on them is
marked as an estimate. They have no GDS and are black boxes to DRC and LVS.
Our simulation models return the old data when a read and a write meet on one
address and edge.

Write pipeline
==============

A result is presented at the west pins in cycle r.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - r
     - top, west strip
     - input register, whose output is checked for malformed FP tags in r+1
   * - r+1
     - bank group (FP banks at the top)
     - input register
   * - r+2
     - bank
     - write select against the shadow credit count, queue write at the end
       of the cycle
   * - r+3 on
     - bank
     - the entry forwards to reads and drains into the macro, oldest first,
       one a cycle
   * - drain + 1
     - bank
     - credit register (FP banks drive ``cr_free`` from it)
   * - drain + 2
     - top, east strip
     - credit output register of the integer banks

The FP banks keep the integer timing up to the queue write, so the
write-to-read rule is the same for both classes. Within one cycle the
lower-numbered bus is the older write, so it drains first.

The write select of a bank takes the valid results of its class and bank in
bus order, at most two, and no more than its shadow credit count allows (see
Credits). The rest are dropped, so the highest-numbered bus is dropped first.

Read pipeline
=============

A request is presented at the west pins in cycle t.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - t
     - top, west strip
     - input register
   * - t+1
     - top, centre
     - arbitration picks one register per bank and marks its copies and the
       retries, and the bank read enable and index are registered
   * - t+2
     - spine to bank
     - ``rd_en`` and ``rd_index`` reach the macro read port, which samples
       them at the end of the cycle, and the queue's compare register
   * - t+3
     - bank
     - macro read data and forwarding select into the bank read register
   * - t+4
     - top
     - read crossbar and copy into the east-strip output registers
   * - t+5
     - east pins
     - ``op_valid`` or ``op_retry``, and ``op_data``

A request without conflict is answered in exactly 5 cycles.

Forwarding. In t+3 the bank compares its read index with every queue entry and
with the entry that drained on the edge at which the macro sampled the read.
That entry reached the macro on the same edge, so the macro still returns the
old value, and the queue keeps it one more cycle for this compare. The
youngest match wins over older ones and over the macro. No read depends on
the macro's read-during-write behaviour.

Write-to-read distance. An entry written at the end of r+2 takes part in the
compare of t+3 when r <= t. A request presented in the same cycle as a result,
or later, thus reads the new value, and one presented a cycle earlier reads
the old value. This holds for both classes. At the pins the distance is 0
cycles, well inside the 4 cycles that the block must meet.

Bank read and forwarding select fit one cycle. The macro's 218 ps, derated by
10% to 240 ps, and 33 ps of uncertainty leave 838 ps for the select and the
read register's setup (estimate).

Credits
=======

Every drained entry returns one ``cr_free`` pulse for its bank, 2 cycles after
the drain for integer banks and 1 cycle after it for FP banks. A dropped
result returns none. At most one entry drains a cycle, so a bank's pulses never
overlap.

Shadow count. Each bank keeps a count S of its free credits at its write
select. It starts at ``WQ_DEPTH`` (4 for FP) and changes every cycle by::

  S_next = S - accepted + returned

where ``accepted`` is the number of results the select took this cycle and
``returned`` is 1 when the bank's own credit register holds a pulse. Entries
in the queue never exceed ``WQ_DEPTH`` minus S, so the queue cannot overflow.
Occupancy alone could not show a scheduler that over-issues, because the
scheduler's credits are also held by results in flight and by pulses on
their way back. The shadow count covers both, and it is the reason a result
beyond the credits is dropped rather than written over a live entry.

Credit loop. The scheduler reserves a writeback slot when it issues the
producer, at least 6 cycles before the result arrives. This lead is a figure
of the interface. With the lead at its least, a credit spent in cycle c comes
back as follows.

.. list-table::
   :header-rows: 1

   * - step
     - integer bank
     - FP bank
   * - slot reserved, credit spent
     - c
     - c
   * - result at the west pins (r)
     - c+6
     - c+6
   * - queue write
     - end of c+8
     - end of c+8
   * - earliest drain
     - c+9
     - c+9
   * - ``cr_free`` at the east pins
     - c+11 (r+5)
     - c+10 (r+4)
   * - credit spent again
     - c+12
     - c+11
   * - credit loop
     - 12 cycles
     - 11 cycles

A bank with D credits and a loop of L cycles takes at most D/L results a cycle
over time, and it drains at most one a cycle. Its sustained rate is the lower
of the two. A longer lead adds its excess to the loop.

.. list-table:: Sustained results per cycle and bank
   :header-rows: 1

   * - queue
     - credit bound, 6-cycle lead
     - sustained, 6-cycle lead
     - credit bound, 9-cycle lead
     - sustained, 9-cycle lead
   * - integer, ``WQ_DEPTH`` 12
     - 12/12 = 1.00
     - 1.00
     - 12/15 = 0.80
     - 0.80
   * - integer, ``WQ_DEPTH`` 16
     - 16/12 = 1.33
     - 1.00
     - 16/15 = 1.07
     - 1.00
   * - integer, ``WQ_DEPTH`` 20 (used)
     - 20/12 = 1.67
     - 1.00
     - 20/15 = 1.33
     - 1.00
   * - integer, ``WQ_DEPTH`` 24
     - 24/12 = 2.00
     - 1.00
     - 24/15 = 1.60
     - 1.00
   * - FP, 4 entries
     - 4/11 = 0.36
     - 0.36
     - 4/14 = 0.29
     - 0.29

The throughput mix below puts 0.94 results a cycle on each integer bank and
0.25 on each FP bank. Every row meets it at a 6-cycle lead. At 12 entries the
margin is 0.75 of a credit, which a queue that briefly holds two entries uses
up, so 12 is the smallest depth we accept. At a 9-cycle lead 16 entries still
carry the mix and 12 do not. A bank keeps its full rate up to a lead of
``WQ_DEPTH`` minus 6 cycles, 14 cycles at the 20 entries we use.

The scheduler counts every ``cr_free`` pulse, also those that arrive during a
BIST window and after it. It restarts its credits at ``WQ_DEPTH`` (4 for FP)
only when ``cr_ready`` rises after a core reset. Restarting them at the end of
a window would count the pulses of the results queued through the run twice
and overrun the queues.

Throughput workload
-------------------

The testbench's scheduler model spends credits with the 6-cycle lead and
presents eight results every cycle, 7.5 integer on average over the eight
banks in rename order and 0.5 FP alternating between the FP banks. It presents
twelve requests a cycle that name ten distinct registers, one in each bank,
with ports 8 and 9 naming one register of bank 8 and ports 10 and 11 one of
bank 9. The run prints ``FIGURE results_per_cycle``, ``FIGURE
reads_per_cycle``, ``FIGURE read_latency_cycles`` (without conflict) and
``FIGURE write_to_read_cycles`` (the least distance at which a request reads a
new result). The targets are 8 results and 10 reads a cycle, at most 5 cycles
of latency and at most 4 cycles from write to read. The same run gives the
switching activity for the functional power and IR analysis.

Ready and replay
================

Ready. ``cr_ready`` is high while the block takes results and requests. It is
a register of ``wbx_bist_control``. The west input registers capture a result
or request as valid only in a cycle in which ``cr_ready`` or the BIST window
is high. After a core reset ``cr_ready`` rises in a fixed cycle, and the
scheduler restarts its credit counts at ``WQ_DEPTH`` (4 for FP) when it does.
During a BIST window ``cr_ready`` is low, results are still taken and requests
are answered with ``op_retry``. The exact cycles are in the interface
document.

Arbitration. Every request carries a 3-bit age. A new request has age 0. A
request presented with ``rq_replay`` set takes the age of the request that its
port presented 6 cycles earlier, plus 1 if that one was presented with
``cr_ready`` high and answered with ``op_retry``, and saturates at 7. A retry
in a BIST window passes the age on unchanged. A run lasts far more than 7
rounds, so otherwise every waiting request would leave the window at age 7
and fall back to port order. The arbiter keeps a 6-deep age pipeline per port
for this. In each bank the candidate with the highest age wins, and ties go
to the lowest port. Every candidate naming the winner's register is served
from the same bank read. Every other candidate is answered with ``op_retry``.

A rotating pointer alone is not enough. Losers come back exactly 6 cycles
later, and a pointer that moves by a fixed rule can lock onto that period, so
that one port loses every time while two other ports stream requests to the
same bank. Ages remove that case.

Retry bound. We assume the scheduler replays every loser exactly 6 cycles
after it was presented, and sets ``rq_replay`` only for such a replay. Then,
without a core reset, a well-formed integer request is answered with data
after at most 7 ``op_retry`` answers to presentations made with ``cr_ready``
high, and an FP request after at most 3. Retries in BIST windows do not
count. Without a
window that is the 8th presentation at the latest, 47 cycles from first
presentation to data, and the 4th for FP, 23 cycles.

Proof sketch. A request R and its replays meet only requests presented in
cycles 6 apart, so we follow one bank in one phase of the 6-cycle distance,
round by round.

* Call a request senior if it was present in R's first round and ranked above
  R there. Both age by one per lost round, so a senior stays above R, and a
  request that ranked below R in that round stays below it.
* A request that arrives in a later round has age 0 while R has age 1 or
  more. Both age by one per lost round, so it stays below R until R's age
  would pass 7, which happens only after R's 8th presentation.
* So in every round that R loses, the winner is a senior, and it leaves. At
  most 7 other integer ports can hold seniors, so R wins or is copied from the
  winner's read by its 8th presentation. The FP banks have 4 ports, hence at
  most 3 seniors.
* Rounds in a BIST window serve nobody and change no age, so they change no
  rank either. The argument runs over the rounds with ``cr_ready`` high only,
  from R's first such round.

A malformed request is answered with ``op_retry`` every time, so the bound
does not cover it. The protocol models check the bound across windows.

Resets
======

Each clock domain has its own reset. Resets act synchronously, because no
ASAP7 scan flop has an asynchronous reset. The one exception is the TAP, which
``trst_n`` resets asynchronously and which is not scanned.

* ``core_rst_n`` passes two synchronizing flops (``wbx_sync``) to the top's
  core-domain flops, and each bank group's ``rst_n`` is the top's registered
  copy of that signal. Top flops thus leave reset 2 edges after the first edge
  that samples ``core_rst_n`` high, and bank groups 3 edges after it. A short
  count in ``wbx_bist_control`` then raises ``cr_ready``. A pulse on
  ``core_rst_n`` must last 2 cycles to pass the synchronizer for certain.
* ``hresetn`` is released in step with ``hclk``, as AHB-Lite requires, so it
  resets the AHB-domain flops directly. A synchronizer on ``hresetn`` would
  hold the slave in reset while the master starts its first transfer. The
  core domain sees it only as the AHB side's link-down level, through a
  synchronizer.
* ``trst_n`` resets the TAP state machine, its instruction and its BIST
  status. Test-Logic-Reset, entered by ``tms``, also clears the BIST status
  and drops the TAP's start.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running or keeps its value
     - outcome
   * - ``core_rst_n``
     - every core-domain flop of both levels: pipelines, queues, shadow
       counts, ages, counters, ``ERR_FLAGS``, BIST engines and control
     - macro contents, the AHB and TAP domains
     - Results, requests and credits in flight are lost. ``cr_ready`` is
       low, and results and requests are ignored until it rises. A BIST run
       is abandoned. AHB and the TAP see the core-reset flag (below).
   * - ``hresetn``
     - every AHB-domain flop (``STATUS`` busy, done and pass,
       ``BIST_FAIL``, the holding register, the AHB side of every
       handshake, from release 1.2 except the address, write bit and data
       of a core access), and through its synchronized copy the core side
       of the AHB handshakes
     - all traffic, counters, flags, a BIST run in progress, the TAP
     - A pending transfer is abandoned. The first transfer after release is
       taken, and an access to a core-domain register waits until the link
       is up again. A run in progress ends normally, but AHB no longer shows
       it. An AHB start still waiting for its run is withdrawn.
   * - ``trst_n``
     - the TAP, its instruction (IDCODE after reset), its BIST status and its
       start request
     - all traffic, the AHB domain, a BIST run in progress
     - A run in progress ends normally, but the TAP no longer shows it. A
       TAP start still waiting for its run is withdrawn.

Links. The core domain keeps one link to the AHB domain and one to the TAP
domain, each made of three levels: a core-reset flag and a link-ready level
from the core side, and a link-down level from the other side. Each crosses
in a ``wbx_sync``.

* A core reset sets the flag and drops link ready. The core side clears the
  flag once it has left reset and sees link down high, and raises link ready
  once the flag is clear and it sees link down low. It drops link ready
  whenever it sees link down high.
* The other side raises link down on its own reset (for the TAP also in
  Test-Logic-Reset) and while it sees the flag, and lowers it once it sees
  the flag clear and link ready low, from release 1.3 no sooner than 4 of
  its cycles after raising it (2 on the TAP). By then the core side's
  answer, link ready low, has crossed even with both crossings at their
  bound, so no link-ready high that answered an earlier link down is still
  in flight when link down falls. It sends a BIST start or a register
  access only while it sees link ready high, the flag clear and its own link
  down low.
* A side that loses the link withdraws what it has sent. A start already
  sent ends with busy 0 and done 0, and an access waits for the link again
  or, when the flag is seen, ends with ERROR. The core side drops every
  request of a side whose link is down.
* Once the link is up the core side takes a start or an access only after it
  has seen that request line low, so a request made before a reset never
  acts after it.

The flag thus stays set until the other domain has acknowledged it, a few
cycles past the reset, and a reset shorter than a ``tck`` period, or one that
comes while ``tck`` is stopped, is still seen. The one exception is a reset
that finds the other side's link down still high from an earlier one. The
core side can then clear the flag before that side has seen it, which is
harmless, since that side has not had the link up since. While a domain sees the flag
it refuses BIST starts and accesses to core-domain registers, with ERROR on
AHB. A start or an access made while the link comes up waits for it.

Errors
======

.. list-table::
   :header-rows: 1

   * - error
     - outcome
     - counter
     - flag in ``ERR_FLAGS``
   * - third result for one bank in a cycle, or a result beyond the bank's
       shadow credits
     - dropped, highest-numbered bus first, with no credit and a one-cycle
       ``err_drop`` of the bank
     - ``CNT_DROP``, one per bank and cycle with a drop
     - bit 0
   * - malformed result (class 1, tag bit 8 set)
     - dropped by both FP banks, with no credit
     - ``CNT_MALFORMED``
     - bit 1
   * - malformed request (port 8 to 11, tag bit 8 set)
     - ``op_retry``, without arbitration
     - ``CNT_MALFORMED`` and ``CNT_RETRY``
     - bit 2
   * - result or request while ``cr_ready`` is low after a core reset
     - ignored
     - none
     - none
   * - AHB access to a core-domain register during core reset
     - ERROR response, write ignored
     - none
     - none
   * - BIST start during core reset
     - ERROR response on AHB for every write to ``BIST_CTRL``; on the TAP
       not started, with done and the fail bits cleared
     - none
     - none
   * - AHB write to a counter
     - up to release 1.1: OKAY, no effect; from release 1.2 (ECO 1): clears
       the counter, below
     - none
     - none
   * - macro fault found by BIST
     - fail bit of that bank's macro
     - none
     - none

The flags are sticky and cleared by writing 1, or by core reset. The counters
wrap and, up to release 1.1, are cleared only by core reset.

ECO 1: counter clear
--------------------

Software needs to clear the five event counters without a core reset, to
measure one phase of a program. From release 1.2 a write to a counter clears
it, whatever its data. The change is made as an ECO on release 1.1's
signed-off top. Release 1.1's RTL and flow scripts stay as they are. The RTL
and bench changes are patches applied to a copy, and a scripted stage brings
the changed registers' fan-in cones into the routed database. The bank
groups are untouched.

* ``wbx_ahb_regs`` passes a counter write to the core clock through the
  access handshake that ``ERR_FLAGS`` writes use, so it has their wait
  states and their ERROR while the AHB side sees the core-reset flag.
* ``wbx_ahb_regs`` no longer resets the address, write bit and data of a
  core access on ``hresetn``, and loads them only while the request is low.
  The core side reads these fields without a synchronizer while it sees the
  request, which an AHB reset can leave high for two more core edges. A
  reset that changed them then could clear another counter, or a counter in
  part.
* ``wbx_conflict_counters`` registers each cycle's event counts once, as
  before. At the edge at which it takes the write, the selected counter
  loads that register instead of adding it, so the events of the cycle
  before count after the clear. A flag raised in the cycle of an
  ``ERR_FLAGS`` clear stays set by the same rule.

The interface document (AHB-Lite registers, Counter clear (ECO 1)) gives
the cycle in which the clear takes effect and each case.

Memory BIST
===========

Each engine runs March C- at speed on the core clock, once with a solid
background and once with a checkerboard (``64'h5555...`` on even addresses,
``64'hAAAA...`` on odd ones). March C- makes 10 operations per address. Each
bank group's engine tests its two macros in parallel, and the top's engine
tests the FP pair. An engine with address width A is busy for
20 x 2^A + 2 cycles, one operation a cycle and two more to compare the last
read. The FP engine sets the run length, at 2 x 10 x 128 + 2 = 2,562 cycles.
A run destroys the macro contents.

AHB and the TAP can start a run, and each reads the result of the runs it
started. A run begins as soon as the core domain holds a start and no run is
busy, and every start that it holds then shares the run. A start that arrives
during a run waits for the next run, which begins in the cycle after the
current one ends. Each side thus always reads a run that began after its
start, and neither side can keep the other from getting one. A start from a
side that is already busy is ignored on that side.

An AHB start clears the done flag and sets busy on the AHB side at once, so a
status read right after a start never returns the previous run's pass. The
start request stays raised until the core domain returns the done of a run
that began after it took the request, and the core domain holds that done
until it sees the request fall. A new request is raised only after the
previous done has fallen, so no done counts for a later start. The TAP side
works the same way.

The BIST window, in core cycles, with s the cycle in which the core domain
takes the start:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - s
     - ``cr_ready`` falls and the window opens. Requests from now on are
       answered with ``op_retry``, and results are still queued.
   * - s+1
     - last macro read of a request presented before s
   * - s+2
     - ``bist_start`` pulse to all five engines, while the queues may still
       drain
   * - s+3
     - Engines busy. Each engine's busy register switches its macros' input
       muxes to the engine and pauses the queues' draining.
   * - s+1285
     - The bank-group engines are done, and the integer banks drain again.
   * - s+2565
     - The FP engine is done.
   * - e = s+2566
     - All five engines have reported done and left busy, and draining has
       resumed. The window closes and ``cr_ready`` rises. When another start
       is waiting, ``cr_ready`` is high for this cycle only, and the next
       window opens in e+1.

Results reserved before the window keep arriving for at least 6 cycles after
s. They are queued against the shadow credits, wait while the engines own the
macros, and drain after the run, so no credit is lost. Their values are valid
after the run. The scheduler reserves no new slots while ``cr_ready`` is low.

The input mux in front of each macro is switched by its engine's busy
register, so a run can start in func mode. We set no case analysis on the busy
registers in any mode. Their paths to the muxes, the macro enables and the
drain control are ordinary core-clock paths, timed at 1.111 ns in func,
capture and mbist like any other.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - port ``core_clk``
     - 1.111 ns
     - func, capture, mbist
   * - ``hclk``
     - port ``hclk``
     - 2.0 ns, asynchronous to ``core_clk``
     - func, capture, mbist (stopped in shift)
   * - ``tck``
     - port ``tck``
     - 20 ns, asynchronous
     - all
   * - ``scan_clk``
     - port ``scan_clk``
     - 1.0 ns
     - shift
   * - ``shift_clk0`` to ``shift_clk4``
     - clock gates in ``wbx_shift_clocks``
     - 5.0 ns, rising 0 to 4 ns after a common ``scan_clk`` edge, high for
       0.5 ns
     - shift
   * - bank group ``core_clk``, ``shift_clk``
     - bank group port ``clk``
     - 1.111 ns (core), 5.0 ns (shift)
     - func, capture, mbist (core), shift (shift)

Setup uncertainty is 3% of each period (33 ps for ``core_clk``, 60 ps for
``hclk``, 600 ps for ``tck``, 30 ps for ``scan_clk`` and 150 ps for the
shift phases) and hold uncertainty is 8 ps. Virtual clocks take their real
clock's name with a suffix (``shift_clk_up``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks in use
     - use
   * - func
     - 0
     - 0
     - ``core_clk``, ``hclk``, ``tck``
     - normal operation, in which a BIST run may start at any time
   * - shift
     - 1
     - 1
     - ``scan_clk`` and its five phases, ``tck``
     - scan load and unload, with the macros idle
   * - capture
     - 1
     - 0
     - ``core_clk``, ``hclk``, ``tck``
     - scan capture
   * - mbist
     - 0
     - 0
     - ``core_clk``, ``hclk``, ``tck``
     - the tester runs BIST through the TAP

The mbist mode has the same port values as func, and with no case analysis on
the busy registers both modes time the same paths.

The top has a clock mux (``wbx_clock_mux``) for each bank group, one for its
own core-domain flops and one for its AHB-domain flops. Their select is
``test_mode & scan_en``. In shift mode bank group g takes
``shift_clk{g+1}``, and the top's core and AHB flops take ``shift_clk0``. The TAP runs on ``tck``
only. The muxes are plain, so the tester holds ``core_clk`` and ``hclk`` low
while ``scan_en`` changes and keeps ``hclk`` stopped during shift.

Crossings between ``core_clk``, ``hclk`` and ``tck`` pass only through
``wbx_sync`` flops and request and acknowledge handshakes. Counters and
flags live on the core clock. An AHB access to them is passed to the core
clock and answered from a holding register that the core side loads, with
``HREADYOUT`` low until the acknowledge arrives. There is no time-out, so the
access needs a running core clock. With the link up it has 5 wait states in
simulation, and the interface document gives the other cases, up to 17 wait
states. Every handshake returns to idle when either side is reset.

Scan
====

There are 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each chain
runs through bank groups 3, 2, 1 and 0 and then through the top's own segment.
The top's RTL wires ``scan_in`` to bank group 3 and bank group 0 to
``scan_out``, and stitching puts the top's segment between bank group 0 and
the ``scan_out`` ports, so that it rewires only the top's own flops. We swap
and stitch the flops with our own scripts after synthesis, and the scan ports
stand in the RTL of both levels. The TAP and the divider ring are not
scanned.

The tester gives five ``scan_clk`` pulses per shift. Each round starts with
``shift_clk0``, so the segments shift in the order top, bank group 0, 1, 2
and then 3, 1 ns apart. At every boundary the downstream segment shifts 1 ns
before the upstream one, takes the old bit, and only then sees it change. No
lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - boundary
     - upstream clock
     - downstream clock
     - setup window
     - hold margin
   * - ``scan_in`` to bank group 3
     - tester
     - ``shift_clk4``
     - 40% of 5.0 ns at the port
     - tester
   * - bank group g+1 to g
     - ``shift_clk{g+2}``
     - ``shift_clk{g+1}``
     - 4 ns
     - 1 ns less the skew between the two trees
   * - bank group 0 to top
     - ``shift_clk1``
     - ``shift_clk0``
     - 4 ns
     - 1 ns less the skew between the two trees
   * - top to ``scan_out``
     - ``shift_clk0``
     - tester
     - 40% of 5.0 ns at the port
     - tester

Bank group 3 takes ``scan_in`` from the ports and the others from the group
upstream, and all four are one netlist. The bank group's shift budget on
``scan_in`` therefore spans both cases, from 0 ns (the port's minimum) to
2.5 ns, half the shift period, which leaves the top 0.5 ns for its route from
the port. Like every bank-group budget it counts from the mean clock arrival
at the group's registers. The top sees only bank group 3's clock pin, so it
counts its ``scan_in`` ports from that pin and adds the group's insertion
delay as hold delay on its own side, where the functional budget of
``scan_in`` (40% of the core period) leaves room for it. Inside the group the
same delay would meet the group's own functional budget of 550 ps on
``scan_in``, which the group missed by 16 ps at global route in a trial. Every other input of a bank group comes from the top's
segment on ``shift_clk0``, one to four phases ahead of the group's own edge,
so it changes at least 1 ns after the group's previous edge.

Divider. ``wbx_shift_clocks`` holds a one-hot ring of five non-scan flops on
the falling edge of ``scan_clk``, so each gate enable is steady while
``scan_clk`` is high and has half a period of setup to its gate. Phase k's
clock gate passes a ``scan_clk`` pulse while the ring is in state k. On every
falling edge with ``test_mode & scan_en`` low the ring is parked in the state
that passes the next pulse to ``shift_clk0``. The ring has no reset, so only
such an edge parks it. Bit 0 is refilled only when bits 0 to 3 are empty, so
a ring that powers up with no token or several tokens holds one after five
pulses. The divider's own gates have their test enable tied low, because a
gate forced on by ``scan_en`` would pass every pulse to every phase and break
the order above.

The tester therefore follows two rules, which the interface document gives
in full. After power-up it gives one ``scan_clk`` pulse with
``test_mode & scan_en`` low before the first load. Every load is a multiple of
five pulses, which returns the ring to the parked state, so every load starts
on ``shift_clk0``.

Every other clock gate takes ``scan_en`` on its test enable. The macros' read
and write enables are held low while ``scan_en`` is high, so the macros stay
idle in shift.

Floorplan
=========

Bank group
----------

The floorplan sizes the bank group from its synthesized cell area. The core
holds the cells and the two ``fakeregfile_64x64`` macros (2 x 8.36 x 28.0 =
468 um2) at 46% starting utilization, as a 1:2 portrait a whole number of rows
wide, and the die adds a margin of two rows (0.54 um) around it. At
``WQ_DEPTH`` 20 the synthesized cells take 2,871 um2, so the core needs
3,339 / 0.46 = 7,258 um2. That gives a core of 59.94 x 120.96 um and a die of
61.02 x 122.04 um. Every new synthesis sets the outline again.

* All 789 pins are on the east edge (in R0), which faces the spine.
* The 600 result-bus pins span the edge on M4, one per about 200 nm, or one
  per four M4 tracks at 48 nm, with the same bit of the eight buses together.
* Each bank's 73 read, credit and drop pins sit on M6 in front of its half,
  and ``clk`` and the control and scan pins on M6 in the middle, all outside
  the reserved bands.
* The macros sit along the west edge, bank 0 in the south half and bank 1 in
  the north half. Their pins are on M4 at the west edge of their own view, so
  they are mirrored (MY) to face east, with room at the pins for hold
  buffers.
* Each bank's write select, queue and read stage sit between its macro and
  the pin edge.
* The bank group routes on M1 to M6. A third of its M6 tracks are kept free of
  wires and straps, in four horizontal bands that its abstract shows open.
  With M6 at 64 nm pitch the block has 122.04 / 0.064 = 1,906 tracks, of
  which 4 x 159 = 636 are reserved.

Top
---

The top is a 2:1 landscape. Its height is two bank groups, a 4.32 um channel
(16 rows) between them and 2.16 um margins at the south and north edges,
2 x 122.04 + 4.32 + 4.32 = 252.72 um, so it is 505.44 x 252.72 um. Bank
groups 0 (south-west) and 1 (north-west) are placed R0, and 2 (south-east)
and 3 (north-east) are mirrored (MY), so that every pin edge faces the spine.
With 2.16 um margins at the west and east edges the spine is
505.44 - 2 x 61.02 - 4.32 = 379.08 um wide between the pin edges.

.. list-table:: The spine
   :header-rows: 1

   * - region
     - contents
   * - west strip
     - result and request input registers, FP result input register
   * - centre
     - read arbiter, FP banks with their two ``fakeregfile_128x64``
       (8.36 x 33.6 um), FP BIST engine
   * - east strip
     - read crossbar output registers, operand and credit output registers
   * - south
     - clock roots and muxes, shift-clock divider, AHB slave, TAP, BIST
       control

Results and requests enter on the west edge, operands and credits leave on
the east edge, and AHB, test, clocks and resets are on the south edge. The
spine's width follows from the bank groups and the aspect ratio, not from its
logic. The top's own cells (about 3,700 um2 at its first placement) and the FP
macros (562 um2) fill under 5% of its 94,000 um2, so we keep that logic in the
strips, along the data flow, rather than spreading it.

Crossing the bank groups
------------------------

The top routes on M1 to M7, and M8 and M9 carry only power. Its east-west
buses cross the bank groups on M6 only, in the reserved bands. M7 is vertical,
so it adds no east-west capacity there, and over the bank groups it carries
the power drops to their M6 supply pins. The top's west and east edge pins
are on M6 and line up with the bands.

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - count
     - reserved M6 tracks
     - use
   * - west (over bank groups 0 and 1)
     - ``wb_*`` 8 x 75, ``rq_*`` 12 x 11
     - 732
     - 2 x 636 = 1,272
     - 58%
   * - east (over bank groups 2 and 3)
     - ``op_*`` 12 x 66, ``cr_*`` 11
     - 803
     - 2 x 636 = 1,272
     - 63%

The channel between the two bank groups of a side adds 67 free M6 tracks,
which we keep as margin.

Power grid and IR drop
======================

VDD and VSS bumps sit over the top at 50 um pitch per rail, about 127,700 /
2,500 = 51 per rail. An M9 and M8 mesh runs under them and reaches the M5 and
M6 straps and the M1 and M2 rails through M7. The bank group's own grid has M1
and M2 rails and M5 and M6 straps, and its supply pins are on M6 outside the
reserved bands, where the top's M7 drops land on them.

The static drop limit is 3% per rail at 1.25 times each workload's peak
current. Static drop is linear in current, so we hold the drop at the
measured current to 3% / 1.25 = 2.4%. The two levels' drops add, so we share
it out as 1.6% for the top and 0.8% for the bank group. The bank group is
fed from above at strap pitch and carries its current only a few tens of um,
while the top's share covers the bumps, the mesh, the M7 drops and the spine.

* The functional workload is the throughput run, with eight writes and ten
  reads a cycle on random data. The macros take 2.5 mW (64x64) and 3.0 mW
  (128x64) when active, 26 mW for all ten and 5.0 mW for one bank group
  (estimate).
* The shift workload shifts random data through every chain, so about half
  the flops toggle, with every clock gate enabled. The macros take 0.1 mW
  each, 1.0 mW in all (estimate).

Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, as for
a block whose chip balances its clock with its neighbours. The top's
insertion delay therefore does not enter them. Inputs are driven by
``BUFx4_ASAP7_75t_R``, so the flow loads the RVT library, and outputs drive
10 fF.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - outside the block
     - left inside at 1.111 ns less 33 ps
   * - ``wb_*``
     - input delay 610 ps (30 ps least)
     - 468 ps to the west input registers
   * - ``rq_*``
     - input delay 555 ps (30 ps least)
     - 523 ps to the west input registers
   * - ``op_*``
     - output delay 500 ps (0 least)
     - 578 ps from the east output registers
   * - ``cr_free``, ``cr_ready``
     - output delay 445 ps (0 least)
     - 633 ps from the credit and ready registers
   * - AHB-Lite ``h*``
     - 1.0 ns each way (30 ps and 0 least)
     - 940 ps of the 2.0 ns ``hclk`` period, less 60 ps
   * - scan, test and TAP ports, and every port in shift mode
     - 40% of the period of the port's clock each way (0 least)
     - 2.0 ns of a 5.0 ns shift phase, 8.0 ns of ``tck``

.. list-table:: Bank-group ports, against the mean arrival at its own registers
   :header-rows: 1

   * - ports
     - outside the block
     - left inside
   * - ``wb_*``, ``rd_en``, ``rd_index``, ``rst_n``, ``bist_start``,
       ``group_id``
     - arrive 0.55 ns into the cycle
     - 528 ps, and for ``rd_*`` to the macro read port 473 ps after its
       55 ps derated setup (estimate)
   * - ``rd_data``, ``cr_free``, ``err_drop``, ``bist_busy``,
       ``bist_done``, ``bist_fail``
     - leave 0.65 ns before the cycle ends
     - 428 ps from the clock to the pin
   * - ``scan_in`` in shift
     - launched 1 ns after the block's edge
     - 4 ns setup window, 1 ns hold margin
   * - ``scan_out`` in shift
     - captured 4 ns after the block's edge
     - 4 ns setup window, 1 ns hold margin

Least delays at the bank-group ports come from the nearest instance, the west
groups for inputs from the west strip and the east groups for outputs to the
east strip. The top's side of these paths is the rest of the cycle. The
result broadcast to the east groups and the read data from the west ones each
cross about 380 um of spine in it.

``group_id`` is tied at the top, but the bank group is signed off alone, so
it is timed like the other inputs. It ends in a register inside the group,
and the bank compare starts from that register with a full cycle.

Every timing exception has a comment in the SDC. Crossings keep a maximum
delay bound and lose only their hold check.

Size
====

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - macros
   * - bank group, ``WQ_DEPTH`` 20
     - 19,197 each, 76,788 for four (plan about 19,000 each)
     - two 64x64
   * - top's own
     - 18,727 (plan about 17,000)
     - two 128x64
   * - total
     - about 95,500 (plan about 93,000)
     - ten

SLVT cells are at most 32% of the cells, and hold buffers take under 8% of
the cell area.

The write-queue depth moves the size most. One entry of one bank holds 71
flops for data, index and valid, so each step of ``WQ_DEPTH`` adds 142 flops
to a bank group, with their share of the write select and the forwarding
select. The first synthesis ran every depth below on the same RTL. The
current RTL adds only the two flops of the registered group number, yet
gives 19,197 cells at 20 and 22,182 at 21, so the count moves by up to 3,300
cells between runs of the mapper, and the cost of a step is known only
roughly, about 650 cells.

.. list-table:: ``WQ_DEPTH``
   :header-rows: 1

   * - ``WQ_DEPTH``
     - bank-group cells, first synthesis
     - bank-group cells, current RTL
     - credit bound, 6-cycle lead
     - longest lead at full rate
   * - 12
     - not synthesized
     -
     - 1.00
     - 6 cycles
   * - 16 (planned)
     - 15,433
     -
     - 1.33
     - 10 cycles
   * - 20 (used)
     - 18,703
     - 19,197
     - 1.67
     - 14 cycles
   * - 21
     - 18,923
     - 22,182
     - 1.75
     - 15 cycles
   * - 22
     - 19,455
     -
     - 1.83
     - 16 cycles
   * - 24
     - 20,691
     -
     - 2.00
     - 18 cycles

We accept 12 to 24. Below 12 the credits hold an integer bank under its drain
rate at a 6-cycle lead. Above 24 the area grows by about 3% per entry for a
lead that the scheduler does not need. We use 20, which keeps the full rate
up to a 14-cycle lead and stays within 1% of the plan's cell estimate.
``WQ_DEPTH`` is a parameter of ``wbx_bank_group`` with default 20, never
overridden at instantiation, and is changed only as that default.

Protocol models
===============

Our protocol models, what they check and what they leave out, are given in
the document "Protocol models".
