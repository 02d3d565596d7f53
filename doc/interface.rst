=====================
Squilla-WBX interface
=====================

This document gives what is seen at the ports of ``squilla_wbx`` and
``wbx_bank_group``, at the AHB-Lite registers and at the TAP. The testbench
checks against it. Wherever two requests can meet on one register, bank,
address or resource, it gives the outcome, or says that the order is free.

Conventions
===========

* Core-clock cycles are numbered. An input is presented in cycle c when it is
  at the pin for the rising edge that ends cycle c. An output is in cycle c
  when it is at the pin for that edge. Edge E starts cycle E.
* F0 is the first rising edge of ``core_clk`` that samples ``core_rst_n``
  low, and E0 the first one that samples it high again.
* Integer tag ``{bank[2:0], index[5:0]}``, FP tag
  ``{1'b0, bank_sel, index[6:0]}``. Bank 8 has ``bank_sel`` 0 and bank 9 has
  ``bank_sel`` 1. An FP tag with bit 8 set is malformed. Integer bank b sits in
  bank group b/2 as its bank b%2.
* D is the queue depth of a bank, ``WQ_DEPTH`` for banks 0 to 7 (20 unless
  the default is changed) and 4 for banks 8 and 9.
* The scheduler reserves a writeback slot when it issues the producer, at
  least 6 cycles before the result is presented, and replays a request
  answered with ``op_retry`` exactly 6 cycles after it presented it.

Top ports
=========

.. list-table:: ``squilla_wbx``
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - meaning
   * - ``wb_valid[7:0]``
     - in
     - west
     - ``core_clk``
     - bus i carries a result
   * - ``wb_class[7:0]``
     - in
     - west
     - ``core_clk``
     - class of bus i, 0 integer, 1 FP
   * - ``wb_tag[71:0]``
     - in
     - west
     - ``core_clk``
     - tag of bus i in ``wb_tag[9*i+:9]``
   * - ``wb_data[511:0]``
     - in
     - west
     - ``core_clk``
     - data of bus i in ``wb_data[64*i+:64]``
   * - ``rq_valid[11:0]``
     - in
     - west
     - ``core_clk``
     - port p presents a request (ports 0 to 7 integer, 8 to 11 FP)
   * - ``rq_replay[11:0]``
     - in
     - west
     - ``core_clk``
     - the request replays one that port p presented 6 cycles earlier
   * - ``rq_tag[107:0]``
     - in
     - west
     - ``core_clk``
     - tag of port p in ``rq_tag[9*p+:9]``
   * - ``op_valid[11:0]``
     - out
     - east
     - ``core_clk``
     - port p answers with data
   * - ``op_retry[11:0]``
     - out
     - east
     - ``core_clk``
     - port p answers with a retry
   * - ``op_data[767:0]``
     - out
     - east
     - ``core_clk``
     - data of port p in ``op_data[64*p+:64]``, zero while ``op_valid[p]``
       is low
   * - ``cr_free[9:0]``
     - out
     - east
     - ``core_clk``
     - one-cycle pulse per queue entry of bank b that drained
   * - ``cr_ready``
     - out
     - east
     - ``core_clk``
     - the block takes results and requests
   * - ``core_clk``
     - in
     - south
     -
     - core clock, 1.111 ns
   * - ``core_rst_n``
     - in
     - south
     - ``core_clk``
     - core-domain reset, active low, synchronized inside, held low for at
       least 2 cycles
   * - ``hclk``
     - in
     - south
     -
     - AHB-Lite clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - south
     - ``hclk``
     - AHB-domain reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - south
     - ``hclk``
     - AHB-Lite slave inputs, of which ``hsize``, ``hburst``, ``hprot``
       and ``haddr[1:0]`` are ignored
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - south
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - south
     -
     - 1 GHz shift clock, used only in shift mode and for the parking pulse
       (see Scan shift)
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - static within a mode
     - mode select, both 0 in func and mbist
   * - ``scan_in[15:0]``
     - in
     - south
     - ``shift_clk4``
     - chain inputs, to bank group 3's segment
   * - ``scan_out[15:0]``
     - out
     - south
     - ``shift_clk0``
     - chain outputs, from the top's own segment
   * - ``tck``
     - in
     - south
     -
     - TAP clock, 20 ns, asynchronous
   * - ``trst_n``
     - in
     - south
     - asynchronous
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - south
     - ``tck`` rising
     - TAP inputs
   * - ``tdo``
     - out
     - south
     - ``tck`` falling
     - TAP output, 0 outside Shift-IR and Shift-DR

Bank-group ports
================

Every pin of ``wbx_bank_group`` is on its spine edge. Cycles are those of
the result (r), request (t), drain (d) and BIST start (s) at the top.

.. list-table:: ``wbx_bank_group``
   :header-rows: 1

   * - port
     - dir
     - cycle
     - meaning
   * - ``clk``
     - in
     -
     - ``core_clk`` in func, capture and mbist, ``shift_clk{g+1}`` in shift
   * - ``rst_n``
     - in
     -
     - synchronous reset, the top's registered copy of its synchronized
       ``core_rst_n``, which releases the group at E0+3. An edge that
       samples it low clears ``cr_free``, ``err_drop``, ``bist_busy``,
       ``bist_done`` and ``bist_fail``.
   * - ``group_id[1:0]``
     - in
     - static
     - tied to g at the top, for banks 2g and 2g+1. The group registers it
       before the bank compare, so it is timed as an ordinary input.
   * - ``wb_valid[7:0]``, ``wb_class[7:0]``, ``wb_tag[71:0]``,
       ``wb_data[511:0]``
     - in
     - r+1
     - the top's registered copy of the result buses, valid only for
       results presented while the top took them
   * - ``rd_en[1:0]``
     - in
     - t+2
     - bank k of the group reads, sampled by the macro at the end of t+2
   * - ``rd_index[11:0]``
     - in
     - t+2
     - index for bank k in ``rd_index[6*k+:6]``
   * - ``rd_data[127:0]``
     - out
     - t+4
     - bank k's read register in ``rd_data[64*k+:64]``, free in a cycle
       that follows no read
   * - ``cr_free[1:0]``
     - out
     - d+1
     - one-cycle pulse per drained entry of bank k
   * - ``err_drop[1:0]``
     - out
     - r+3
     - one-cycle pulse when bank k dropped one or more results presented
       in cycle r
   * - ``bist_start``
     - in
     - s+2
     - one-cycle pulse that starts the group's engine
   * - ``bist_busy``
     - out
     - s+3 to s+1284
     - high for 20 x 64 + 2 = 1,282 cycles, while it switches the macros to
       the engine and pauses draining
   * - ``bist_done``
     - out
     - s+1285
     - one-cycle pulse in the first cycle with ``bist_busy`` low again
   * - ``bist_fail[1:0]``
     - out
     -
     - bit k set when bank k's macro failed, valid from ``bist_done``
       until the next ``bist_start``
   * - ``test_mode``, ``scan_en``
     - in
     - static, or shift
     - as at the top, and ``scan_en`` high holds the macro enables low
   * - ``scan_in[15:0]``
     - in
     - shift
     - chain inputs from bank group g+1, or from the top for group 3
   * - ``scan_out[15:0]``
     - out
     - shift
     - chain outputs to bank group g-1, or to ``scan_out`` for group 0

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to zero. The chains
are stitched after synthesis. The parameter ``WQ_DEPTH`` of
``wbx_bank_group`` is never overridden at instantiation.

Results
=======

A result is taken when it is presented in a cycle with ``cr_ready`` high or
in a BIST window. A taken result on bus i is a candidate for bank b when
``wb_valid[i]`` is high and either

* b < 8, ``wb_class[i]`` is 0 and ``wb_tag[9*i+6 +: 3]`` is b, or
* b = 8 + s, ``wb_class[i]`` is 1, ``wb_tag[9*i+8]`` is 0 and
  ``wb_tag[9*i+7]`` is s.

Acceptance. The candidates for bank b in cycle c are counted in bus order from
0. Candidate k is accepted when

* k < 2, and
* A(c) + k < D + F(c).

A(c) is the number of results for b accepted in earlier cycles since
``cr_ready`` last rose after a core reset. F(c) is the number of
``cr_free[b]`` pulses at the port since then, in cycles up to c+2 for integer
banks and up to c+1 for FP banks. Every other candidate is dropped. So the
highest-numbered bus is dropped first, and a scheduler that honours its
credits with a lead of 6 cycles or more never sees a drop.

Value. A request for register R presented in cycle t and answered with data
returns the data of the last accepted result for R presented in a cycle up to
and including t. Among results for R accepted in one cycle the
highest-numbered bus is the last. The distance from write to read is thus 0
cycles at the pins, for both classes.

A register's value is undefined in four cases:

* It was never written since power-up.
* The ``cr_free`` pulse of its last accepted result had not come by F0 of a
  later core reset. A core reset loses the queues' contents, while the macros
  keep theirs.
* Its last accepted result was presented before cycle s of a later BIST
  window, since the run destroys the macro contents. Results presented from s
  on are kept.
* A scan test (shift or capture) came after its last write.

An undefined value stays the same until the register is written, or until a
later BIST run or scan test.

Requests
========

A request is taken when ``rq_valid[p]`` is high in a cycle with ``cr_ready``
high or in a BIST window. A request taken in cycle t is answered in cycle t+5
on port p by exactly one of ``op_valid[p]``, with ``op_data``, and
``op_retry[p]``. With no request taken in t, both are low in t+5.

* In a BIST window every request is answered with ``op_retry``, without
  arbitration.
* A malformed request (port 8 to 11, tag bit 8 set) is answered with
  ``op_retry``, without arbitration.
* Every other request is a candidate for its bank, which is bank
  ``rq_tag[9*p+6 +: 3]`` for an integer port and bank 8 + ``rq_tag[9*p+7]``
  for an FP port.

Age. A request presented with ``rq_replay[p]`` low has age 0. A request
presented with ``rq_replay[p]`` high in cycle c has the age of the request
that port p presented in cycle c-6, plus 1 if that one was presented with
``cr_ready`` high and answered with ``op_retry`` (a conflict or a malformed
tag), at most 7. A request answered with ``op_retry`` because it was
presented in a BIST window passes its age on unchanged. If port p presented
nothing in c-6 the age is 0. The tag need not match, and the age is then only
a priority.

Arbitration. In each bank and cycle the candidate with the highest age wins,
and ties go to the lowest port. Every candidate with the winner's tag is
answered with data from one bank read. Every other candidate is answered with
``op_retry``. The retry bound that follows is stated and proved in the
specification, section "Ready and replay".

Credits
=======

Every accepted result returns exactly one ``cr_free[b]`` pulse. A dropped or
ignored result returns none. Outside BIST windows the timing is exact.

* The accepted results of a bank drain one a cycle in the order in which they
  were accepted (cycle, then bus number).
* The k-th drains in cycle d(k) = max(r(k) + 3, d(k-1) + 1), where r(k) is
  the cycle in which it was presented.
* Its pulse is at the port in d(k) + 2 for integer banks and d(k) + 1 for FP
  banks. A result presented in r to an empty queue returns its credit in r+5
  (integer) or r+4 (FP).

A BIST run pauses draining while its engines own the macros. The timing of
pulses during a window and up to the drain of the queued entries after it is
free, but the order and the count keep the rules above. When the block is
idle, every credit has returned.

The scheduler counts every ``cr_free`` pulse, also while ``cr_ready`` is low
in a BIST window and after it rises again. It restarts its credits at D only
when ``cr_ready`` rises after a core reset. A scheduler that restarted them
at the end of a window would count the pulses of the results queued through
the run twice.

Ready and reset windows
=======================

Core reset
----------

``core_rst_n`` is held low for at least 2 cycles. A shorter pulse can be lost
in its synchronizer.

.. list-table::
   :header-rows: 1

   * - cycles
     - outcome
   * - requests presented in F0-9 to F0+1 (the 8 cycles before
       ``core_rst_n`` is presented low, and the synchronizer's delay)
     - answer undefined, and it may be missing
   * - results presented in F0-9 to F0+1
     - may or may not be written, and no credit is owed
   * - F0 and F0+1
     - the reset has not yet acted, and ``cr_ready`` follows the usual rules
   * - from F0+2 to E0+7
     - results and requests are ignored, with no write, credit, answer or
       count
   * - from F0+2 until ``cr_ready`` rises
     - ``cr_ready``, ``op_valid``, ``op_retry`` and ``cr_free`` are low
   * - E0+8
     - ``cr_ready`` is high, and stays high until the next core reset or
       BIST window. A result and a request presented in this cycle are
       taken.
   * - from E0+8
     - the scheduler's credits restart at D, with A and F counted from here

The counters and ``ERR_FLAGS`` read 0 after a core reset. The macros keep
their contents.

AHB reset
---------

* While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY and no
  transfer is taken.
* The AHB-domain registers take their reset values (below). A pending
  transfer is abandoned, and the handshakes of both sides return to idle.
* A transfer whose address phase is in the first ``hclk`` cycle after
  ``hresetn`` rises is taken. An access to ``ERR_FLAGS`` or a counter then
  waits until the link to the core domain is up again (see Transfers).
* The core domain is not affected. Traffic, counters and flags go on. A BIST
  run that AHB started goes on to its end, but AHB does not show its result.
  A start that AHB had waiting for the next run is withdrawn.

TAP reset
---------

* ``trst_n`` low puts the TAP in Test-Logic-Reset at once and loads IDCODE.
* In Test-Logic-Reset, entered by ``trst_n`` or by ``tms``, the TAP's BIST
  status reads 0 (busy, done and every fail bit), its start request is
  dropped, and its link to the core domain is down.
* After ``trst_n`` rises the TAP follows ``tms`` from the next rising edge of
  ``tck``. After the TAP leaves Test-Logic-Reset its link comes up within a
  few ``tck`` cycles, and a start taken before that waits for it.
* The core domain is not affected. A BIST run that the TAP started goes on to
  its end, but the TAP does not show its result. A start that the TAP had
  waiting for the next run is withdrawn.

Core reset seen from AHB and the TAP
------------------------------------

The core domain sends a core-reset flag to each of the two domains. The flag
is set from edge F0+2, and the core domain clears it only after it has left
reset and the receiving domain has acknowledged the flag by taking its link
down. The flag thus stays set a few cycles past the reset, and a reset of any
length is seen. AHB shows the flag as ``STATUS`` bit 0. Once a domain sees the
flag clear, its link to the core domain comes up again within a few cycles of
both clocks.

.. list-table::
   :header-rows: 1

   * - domain
     - flag seen set
     - flag seen cleared
   * - AHB
     - at most 3 ``hclk`` cycles after edge F0+2
     - at most 6 ``hclk`` cycles after ``cr_ready`` rises
   * - TAP
     - at most 3 ``tck`` cycles after the later of edge F0+2 and ``tck``
       running again
     - at most 6 ``tck`` cycles after the later of ``cr_ready`` rising and
       ``tck`` running again

A domain whose link is already down when the core reset comes may see the
flag for only a cycle or two, and the TAP, with its slower clock, may not see
it at all. Its link then comes up only after this reset. A TAP in
Test-Logic-Reset holds no start then.

While a domain sees the flag set, accesses from it behave as follows. Between
the bounds above, either outcome may occur.

* An AHB read or write of ``ERR_FLAGS`` or a counter gets ERROR, and a write
  is ignored.
* Every AHB write to ``BIST_CTRL`` gets ERROR, whatever its data, and no run
  starts.
* A TAP Update-DR with a start starts no run but clears done and the fail
  bits, so the next Capture-DR shows busy 0, done 0 and no fail bit.
* A start that the domain still holds, waiting or running, is dropped with
  busy 0 and done 0, and it never starts a run after the reset.

BIST window
===========

Let s be the first cycle in which ``cr_ready`` is low because of a BIST
start, and e the first cycle in which it is high again.

* Requests presented from s to e-1 are answered with ``op_retry`` five
  cycles later and counted in ``CNT_RETRY``, not in ``CNT_CONFLICT``.
* Requests presented in s-1 or earlier, and from e on, are answered as
  usual.
* Results presented in the window are accepted under the acceptance rule
  above, and their credits return once the engines have given the macros
  back.

Without a core reset, a run takes fixed cycles. Each engine is busy for
20 x 2^A + 2 cycles, where A is the macro's address width (6 for the
integer banks, 7 for the FP banks).

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - s+2
     - ``bist_start`` to all five engines
   * - s+3
     - every engine takes its macros, and draining stops
   * - s+1285
     - the bank-group engines are done and give their macros back, and the
       integer banks drain again
   * - s+2565
     - the FP engine is done and gives its macros back
   * - e = s+2566
     - ``cr_ready`` is high

With the link up and no run busy, cycle s of an AHB start begins at most 8
core cycles after the ``hclk`` edge that ends the write's address phase (9 in
the chip). The TAP sends its start on the second rising ``tck`` edge after
the one that enters Update-DR, so ``tck`` must run for those two cycles, and
s begins within 4 core cycles of that edge (5 in the chip). A start that
reaches the core domain during a run waits for the next run, which begins as
soon as the current one ends. ``cr_ready`` is then high for exactly one
cycle, e, the next window begins in e+1, and results and requests presented
in e are taken as usual.

AHB-Lite registers
==================

Every register is 32 bits wide and word aligned.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - AHB
     - RO
     - 0x5742_0001
     - constant
   * - 0x004
     - ``STATUS``
     - AHB
     - RO
     - bit 0 as the flag, others 0
     - bit 0 core-reset flag as the AHB side sees it (see Core reset seen
       from AHB and the TAP), bit 1 busy, bit 2 done, bit 3 pass (done and
       no fail bit), of the last AHB start
   * - 0x008
     - ``BIST_CTRL``
     - AHB
     - WO, reads 0
     -
     - writing 1 to bit 0 starts a run
   * - 0x00C
     - ``BIST_FAIL``
     - AHB
     - RO
     - 0
     - bit b set when bank b's macro failed in the last completed run that
       AHB started
   * - 0x010
     - ``ERR_FLAGS``
     - core
     - read, write 1 to clear
     - 0
     - sticky, bit 0 drop, bit 1 malformed result, bit 2 malformed request
   * - 0x020
     - ``CNT_CONFLICT``
     - core
     - RO, a write clears (from release 1.2)
     - 0
     - requests answered with ``op_retry`` because another register of the
       same bank won
   * - 0x024
     - ``CNT_RETRY``
     - core
     - RO, a write clears (from release 1.2)
     - 0
     - every ``op_retry`` answer, for conflicts, malformed requests and
       BIST windows
   * - 0x028
     - ``CNT_DROP``
     - core
     - RO, a write clears (from release 1.2)
     - 0
     - bank-cycles in which a bank dropped at least one well-formed result
   * - 0x02C
     - ``CNT_MALFORMED``
     - core
     - RO, a write clears (from release 1.2)
     - 0
     - malformed results plus malformed requests
   * - 0x030
     - ``CNT_COPY``
     - core
     - RO, a write clears (from release 1.2)
     - 0
     - for each bank read that serves k ports with data, k-1

Every other address reads 0 and ignores writes, with OKAY and no wait state.
Unused bits read 0. The counters are 32 bits, count every event of a cycle
(seven losers in one cycle add 7), wrap modulo 2^32 and are cleared only by
core reset up to release 1.1 (from release 1.2 also by a write, see Counter
clear (ECO 1)). A count belongs to the cycle in which the answer or the drop is
decided.

Transfers
---------

* A transfer starts in an address phase with ``hsel``, ``hready`` and
  ``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY get OKAY with no wait
  state.
* AHB-domain registers and unused addresses answer with no wait state and
  OKAY. A write to a read-only register is ignored, except a counter's
  from release 1.2 (see Counter clear (ECO 1)).
* ``ERR_FLAGS`` and the counters are in the core domain. While the AHB side
  sees the core-reset flag clear, a read of either and a write of
  ``ERR_FLAGS`` are passed to the core clock, and ``hreadyout`` stays low
  until the acknowledge arrives. The response is OKAY. A read returns the
  value that the core side copied into the holding register for this access.
* A write to a counter answers OKAY with no wait state and has no effect
  (up to release 1.1; from release 1.2 see Counter clear (ECO 1) below).
* While the AHB side sees the flag set, every access to these registers gets
  the two-cycle ERROR response and a write is ignored.
* If the core domain enters reset while such an access waits, the access ends
  with ERROR, or with OKAY where the core took it just before its reset
  acted. A read then returns the value copied before the reset.

There is no time-out. An access to the core domain waits for the
acknowledge, so it needs a running core clock. It also waits while the link
to the core domain comes up, in the first cycles after ``hresetn`` and just
after ``STATUS`` bit 0 falls, and while the acknowledge of the previous core
access falls. The AHB side holds link down for at least 4 ``hclk`` cycles,
counted from the edge that raises it, or from the release of ``hresetn``
where the reset raised it, so that the core side's answer has crossed before
it falls; this hold sets the last three rows of the table. The table gives
the wait states with the clocks of this document. In simulation every
synchronizer takes exactly two edges of its clock. In the chip a
synchronizer can take one edge more.

.. list-table:: Wait states of an access to ``ERR_FLAGS`` or a counter
   :header-rows: 1

   * - case
     - in simulation
     - at most, in the chip
   * - link up, 3 or more ``hclk`` cycles from the end of the previous core
       access's data phase to the start of this address phase
     - 5
     - 7
   * - link up, 0 to 2 such cycles
     - 5 to 6
     - 10
   * - address phase in the data phase of another core access
     - 7
     - 11
   * - address phase in the first cycle after ``hresetn`` rises, no core
       reset near
     - 12
     - 17
   * - address phase right after ``STATUS`` bit 0 has read 0 following a
       core reset that found the link up, with no AHB reset before bit 0
       read 0
     - up to 8
     - 13
   * - the same, following a core reset that came while the link was still
       coming up after an AHB reset or an earlier core reset, or with an
       AHB reset before bit 0 read 0
     - up to 11
     - 16

Every OKAY access to ``ERR_FLAGS`` or a counter waits 5 to 12 cycles in
simulation, and at most 17 in the chip.

Counter clear (ECO 1)
---------------------

Release 1.2 changes one case by ECO 1 on release 1.1's layout. Release 1.1
and earlier behave as the rest of this document says, and there a write to a
counter answers OKAY with no wait state and has no effect. From release 1.2
the following holds.

* A write to ``CNT_CONFLICT``, ``CNT_RETRY``, ``CNT_DROP``,
  ``CNT_MALFORMED`` or ``CNT_COPY`` clears that counter, whatever its data,
  ``hsize`` or ``haddr[1:0]``. No other counter and no flag changes.
* The write is passed to the core clock as a write of ``ERR_FLAGS`` is, with
  the same wait states (table above), and answers OKAY when the acknowledge
  arrives.
* While the AHB side sees the core-reset flag, the write gets the two-cycle
  ERROR response and clears nothing, as a write of ``ERR_FLAGS`` does.
* The core domain registers each cycle's event counts once before its
  counters add them. At the edge at which it takes the write (the edge that
  raises its acknowledge), the cleared counter loads that register instead
  of adding it. The register holds the events decided in the cycle before
  the one that this edge ends, and that cycle is the clear's cycle C.
* C begins after the ``hclk`` edge that ends the write's address phase and
  ends before ``hreadyout`` rises at the end of its data phase. Where it
  falls within these bounds is free, as for a read.
* The counter after the clear counts the events decided in C and in every
  later cycle, and none decided before C. An event decided in C is counted
  after the clear, as a flag raised in the cycle of an ``ERR_FLAGS`` clear
  stays set. Every event of a cycle still counts, so seven losers in C add 7
  after the clear.
* A read of the counter whose address phase follows the write, even one in
  the write's data phase, waits as usual. It returns the events decided from
  C up to the cycle in which the core side copies it, and never a count that
  holds an event decided before the write's address phase.
* An AHB reset while the write waits abandons it. The counter is cleared in
  one cycle C, or not at all, and never in part. If it is cleared, C lies
  after the write's address phase and ends at most 1 core cycle after the
  first ``hclk`` edge that samples ``hresetn`` low (2 in the chip), so before
  the first access after the reset is taken.
  No other counter and no flag changes. The address, the write bit and the
  data of a waiting access are not reset by ``hresetn``, so the core never
  sees them change while it can still see the request.
* If the core domain enters reset while the write waits, the write ends
  with ERROR, or with OKAY where the core took it just before its reset
  acted. Every counter reads 0 after the reset in both cases.
* A write whose address phase is in the first ``hclk`` cycle after
  ``hresetn`` rises is taken and waits until the link is up (table above),
  then clears as above. A write while ``STATUS`` bit 0 still shows the flag
  after a core reset gets ERROR. The first write after the flag is seen clear
  waits for the link (table above), and then clears as above.
* The same rules hold for an ``ERR_FLAGS`` write from release 1.2. One that
  an AHB reset abandons clears the bits of its data in one cycle, or none,
  and no other bit.

The table below places the clear's cycle C against the pins. An event is
decided in the cycle that ends at the edge that loads it into the event
register, and the counter adds it at the next edge. The arbiter and the bank
register their events before the counters take them, so a request's events
are decided one cycle after its arbitration (in t+1) and a drop one cycle
after the write select (in r+2).

.. list-table:: Decision cycle of each counter's events
   :header-rows: 1
   :widths: 17 25 34 8 8 8

   * - counter
     - event
     - pins, presented in cycle t (requests) or r (results)
     - decided in
     - event register from edge
     - counter from edge
   * - ``CNT_CONFLICT``
     - a request that loses to another register of its bank
     - ``rq_valid[p]``, ``rq_tag`` and ``rq_replay`` with ``cr_ready``
       high. The age comes from port p's request of t-6.
     - t+2
     - t+3
     - t+4
   * - ``CNT_RETRY``
     - an answer with ``op_retry``
     - as for ``CNT_CONFLICT``, or a malformed request, or ``rq_valid[p]``
       with ``cr_ready`` low in a BIST window
     - t+2
     - t+3
     - t+4
   * - ``CNT_DROP``
     - a bank that drops at least one well-formed result
     - ``wb_valid``, ``wb_class`` and the bank bits of ``wb_tag``, with
       ``cr_ready`` high or in a BIST window. The credits come from the
       results accepted before r and the ``cr_free`` pulses up to r+2
       (integer banks) or r+1 (FP banks), as in the acceptance rule.
     - r+3
     - r+4
     - r+5
   * - ``CNT_MALFORMED``
     - a malformed result
     - ``wb_valid[i]`` with ``wb_class[i]`` and ``wb_tag[9*i+8]`` set, with
       ``cr_ready`` high or in a BIST window
     - r+1
     - r+2
     - r+3
   * - ``CNT_MALFORMED``
     - a malformed request
     - ``rq_valid[p]`` on port 8 to 11 with ``rq_tag[9*p+8]`` set
     - t+2
     - t+3
     - t+4
   * - ``CNT_COPY``
     - each port beyond the first that one bank read serves
     - ``rq_valid[p]`` and ``rq_tag`` equal to the winner's tag, with
       ``cr_ready`` high
     - t+2
     - t+3
     - t+4

The events of cycle C thus come from requests presented in C-2, from
results presented in C-3 for drops, and from malformed results presented in
C-1. A malformed result presented in r and a malformed request presented in
r-1 are decided in the same cycle. A request whose events are decided in C
is answered at the east edge in C+3. The bits of ``ERR_FLAGS`` are set from
the same register, so an ``ERR_FLAGS`` clear places its cycle in the same
way (bit 0 as ``CNT_DROP``, bit 1 as malformed results, bit 2 as malformed
requests).

BIST control from AHB
---------------------

While the AHB side sees the core-reset flag, every write to ``BIST_CTRL``
gets ERROR and starts nothing. Otherwise a write with bit 0 clear does
nothing, and a write of 1 to bit 0 while ``STATUS`` busy is set is ignored,
both with OKAY. Any other write of 1 to bit 0 is a start. It answers OKAY
with no wait state and sets busy and clears done and pass at once, so a
``STATUS`` read whose address phase follows it, even one in the write's data
phase, shows busy 1, done 0 and pass 0. ``BIST_FAIL`` keeps its value.

The start goes to the core domain once the link is up. If the core domain is
busy with a run that the TAP started, the start waits for the next run. Busy
then falls in one of two ways.

* When a run that began after the core domain took the start ends, done is
  set, ``BIST_FAIL`` is loaded, and pass is set if no fail bit is. Done shows
  within 4 ``hclk`` cycles after the start of e (5 in the chip).
* When the AHB side sees the core-reset flag, done and pass stay 0 and
  ``BIST_FAIL`` keeps its value.

A core reset that comes just as the run ends can give either outcome, and
done always comes with that run's fail bits.

The start stays raised until the core domain returns the done of its run,
and the core domain holds that done until it sees the start fall. A new start
is sent only after the previous done has fallen, so a done never counts for
a later start.

TAP
===

The TAP follows IEEE 1149.1. ``tdi`` and ``tms`` are sampled on the rising
edge of ``tck`` and ``tdo`` changes on the falling edge. Registers shift least
significant bit first. The instruction register has 4 bits and captures
4'b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 4'b0001
     - 32 bits
     - 32'h1A57_E001
     - none
   * - BIST
     - 4'b1000
     - 12 bits
     - bit 0 busy, bit 1 done, bit 2+b set when bank b's macro failed, of
       the last run that the TAP started
     - bit 0 set starts a run, other bits are ignored
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit
     - 0
     - none

An Update-DR of the BIST register with bit 0 set, while the TAP is not busy,
clears done and the fail bits. Unless the TAP sees the core-reset flag it is
also a start and sets busy. An Update-DR start while busy is ignored. The
start goes to the core domain once the link is up, and if the core domain is
busy with a run that AHB started it waits for the next run. Busy falls in one
of three ways.

* When a run that began after the core domain took the start ends, done is
  set and the fail bits are loaded. Done shows within 4 ``tck`` cycles after
  the start of e (5 in the chip).
* When the TAP sees the core-reset flag, done stays 0.
* When the TAP enters Test-Logic-Reset, busy, done and the fail bits clear.

As on AHB, a core reset that comes just as the run ends can give done with
that run's fail bits, or done 0.

Scan shift
==========

Shift mode has ``test_mode`` and ``scan_en`` high. The divider that makes the
five shift phases from ``scan_clk`` moves on the falling edge of
``scan_clk``. On every falling edge with ``test_mode & scan_en`` low it parks,
so that the next pulse goes to ``shift_clk0``. The tester follows these
rules.

* After power-up, and before the first load, it gives one ``scan_clk`` pulse
  with ``test_mode & scan_en`` low. The divider has no reset, and only that
  edge parks it.
* Every load and unload is a multiple of five ``scan_clk`` pulses. Each round
  of five passes one pulse to each phase, from ``shift_clk0`` (the top) to
  ``shift_clk4`` (bank group 3), and moves every chain by one bit. A burst of
  another length leaves the divider off phase 0 until the next parking
  pulse.
* ``test_mode`` and ``scan_en`` change only while ``scan_clk`` is low, and
  ``core_clk`` and ``hclk`` are held low while ``scan_en`` changes. ``hclk``
  is stopped during shift.

While ``scan_en`` is high the macros' read and write enables are held low.
After a scan test a core reset and an AHB reset must act before the block is
used, since every scanned flop then holds chain data.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two results for one bank in one cycle
     - Both are accepted if the credits allow, and the lower-numbered bus is
       the older write. With one credit left, the lower-numbered bus is
       accepted and the other is dropped.
   * - more than two results for one bank in one cycle
     - The two lowest-numbered candidates are accepted, credits allowing,
       and the rest are dropped. ``err_drop`` pulses once, ``CNT_DROP`` adds
       1 and ``ERR_FLAGS`` bit 0 is set.
   * - two accepted results for one register in one cycle
     - Requests from that cycle on read the higher-numbered bus's value.
   * - result in cycle r and request for the same register in r-1
     - The request reads the old value, for both classes.
   * - result in cycle r and request for the same register in r
     - The request reads the new value, for both classes.
   * - register written in r1 and again in r2 while the first value is
       still queued
     - Requests from r1 to r2-1 read the first value and requests from r2
       on the second. Both drain in order, and the macro ends with the
       second.
   * - queue entry drained on the edge at which a read is sampled
     - The read returns the drained value, and nothing of it shows at the
       port.
   * - duplicate requests (one register, several ports, one cycle)
     - If their register wins, one bank read answers them all with data and
       ``CNT_COPY`` adds k-1. If another register of the bank wins, all of
       them get ``op_retry``.
   * - conflicting requests (different registers, one bank, one cycle)
     - The highest age wins, and ties go to the lowest port. Each other
       request gets ``op_retry`` and adds 1 to ``CNT_CONFLICT`` and to
       ``CNT_RETRY``.
   * - replay against new requests
     - A replay of a request that lost arbitration has age 1 or more and
       wins over every new request of its bank. The retry bound of the
       specification holds.
   * - replay of a request retried in a BIST window
     - It has the age of that request, unchanged by the window. A request
       that was new there keeps age 0 and ranks with new requests by port.
   * - ``rq_replay`` set without a retry 6 cycles earlier
     - The age rule applies as written, and the retry bound does not hold
       for such a request.
   * - ``rq_replay`` set with ``rq_valid`` low
     - Ignored.
   * - over-issue
     - The acceptance rule decides, and dropped results return no credit.
   * - ``cr_free`` pulse of a bank near results for it
     - A pulse in cycle p counts for results presented from p-2 on (integer)
       or from p-1 on (FP).
   * - malformed result (class 1, tag bit 8 set)
     - Dropped with no credit. ``CNT_MALFORMED`` adds 1 and ``ERR_FLAGS``
       bit 1 is set. ``CNT_DROP`` does not count it.
   * - malformed request (port 8 to 11, tag bit 8 set)
     - Answered with ``op_retry`` without arbitration. ``CNT_MALFORMED`` and
       ``CNT_RETRY`` add 1 and ``ERR_FLAGS`` bit 2 is set.
   * - malformed request or result in a BIST window
     - As outside the window. A request gets one ``op_retry`` and adds 1 to
       ``CNT_RETRY``.
   * - result or request while ``cr_ready`` is low after a core reset
     - Ignored and not counted.
   * - request or result in the BIST window
     - See BIST window.
   * - core reset during a BIST run
     - The run is abandoned. Both sides show busy 0 and done 0, and the
       macro contents are undefined.
   * - AHB access to a core-domain register during core reset
     - ERROR, and a write is ignored.
   * - AHB access in the first ``hclk`` cycle after ``hresetn`` rises
     - Taken. An access to ``ERR_FLAGS`` or a counter waits until the link
       is up, and then as usual (see Transfers).
   * - ``STATUS`` read in the data phase of a ``BIST_CTRL`` start
     - Busy 1, done 0 and pass 0.
   * - write to a counter
     - Up to release 1.1: OKAY with no wait state and no effect, or ERROR
       while the AHB side sees the core-reset flag. From release 1.2: see
       Counter clear (ECO 1).
   * - AHB reset during a pending counter read
     - The read is abandoned. The next counter read after the reset returns
       a value that the core side copied for that read.
   * - core reset during a pending counter read
     - ERROR, or OKAY with the count copied before the reset (see
       Transfers).
   * - counter read during traffic
     - The value is never torn. It lies between the count before the
       address phase and the count after the data phase, and the exact
       cycle is free.
   * - ``ERR_FLAGS`` clear and a new event of that flag in one core cycle
     - The flag stays set.
   * - AHB start while AHB is busy, or TAP start while the TAP is busy
     - Ignored, with OKAY on AHB.
   * - BIST start while a run that the other side started is busy
     - The start waits, and a second run begins in the cycle after the first
       ends. Each side sees done and the fail bits of its own run.
   * - AHB and TAP starts together
     - Starts that the core domain holds in the cycle a run begins share
       that run, and both sides see its done and fail bits. A start that
       reaches it one cycle later waits for the next run.
   * - Test-Logic-Reset during a run that the TAP started
     - The TAP's busy, done and fail bits clear at once. The run goes on to
       its end, and AHB sees it only if it shares it.
   * - core reset between ``tck`` edges, or while ``tck`` is stopped
     - The TAP sees the flag when ``tck`` runs and drops a start it holds.
       An old start never begins a run after the reset.
