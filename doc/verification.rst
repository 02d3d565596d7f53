=========================
Squilla-WBX verification
=========================

Top-level testbench
===================

``squilla_wbx_tb`` drives ``squilla_wbx`` at its pins and checks every answer,
credit and register against a transaction-level reference model, the package
``wbx_reference_model``. We wrote both from the documents "Squilla-WBX
interface" and "Squilla-WBX specification" without reading the RTL, and they
follow the interface document wherever it gives a rule.

Structure
---------

* Clocks. ``core_clk`` takes its period from ``+period_ns``, ``hclk`` runs at
  2.0 ns with a 0.37 ns offset so that it drifts against the core clock, and
  ``tck`` at 20 ns. We hold ``scan_clk``, ``test_mode``, ``scan_en`` and
  ``scan_in`` at 0, because scan is simulated on the netlists.
* Timing. All inputs are driven, and all outputs sampled, on the falling edge
  of their own clock, so the same bench runs on zero-delay netlists.
* Scheduler model. It reserves a writeback slot ``lead`` cycles (6, or 9 in
  one run) before the result, only with a credit and only while ``cr_ready``
  is high. Credits start at ``WQ_DEPTH`` (4 for FP) when ``cr_ready`` rises
  after a core reset, and each ``cr_free`` pulse returns one from the next
  cycle on, also during and after BIST windows. A bank never gets more than
  two results a cycle, except in the cases that test drops. It replays every
  ``op_retry`` exactly 6 cycles later with ``rq_replay``, drops everything in
  flight at a core reset, and gives up on malformed requests.
* Reference model. It applies the acceptance rule with A(c) and F(c) to the
  pulses seen at the port. It keeps the drain order of every bank and
  predicts each ``cr_free`` pulse to the cycle. It keeps the value of each
  register with the cycle and bus that wrote it, arbitrates with ages
  (window retries keep the age, ties go to the lowest port) and copies, and
  counts the five counters and three flags. It opens and closes the ready and
  BIST windows from what it sees on ``cr_ready``.
* Scoreboard. In every cycle after reset has acted it checks:

  * every taken request is answered in t+5 by exactly one of ``op_valid`` and
    ``op_retry``, with nothing in cycles without a request
  * ``op_data`` is zero while ``op_valid`` is low
  * the data is the value of the last accepted result up to t, wherever the
    value is defined
  * every ``cr_free`` pulse falls in the predicted cycle, and inside a BIST
    window it comes in order and count, with no pulse for a drain while the
    engines own the macros
  * ``cr_ready`` timing, E0+8 after a reset, 2566-cycle windows, and a start
    held during a run beginning its run in the cycle after the current one
  * the outputs are low from F0+2 during a core reset
  * the retry bound, 7 retries given with ``cr_ready`` high for integer
    requests and 3 for FP requests
  * a credit balance at idle
  * the counters and ``ERR_FLAGS`` read over AHB against the model
* Queue coverage. The model counts, for each bank, the reads forwarded from
  each queue position and the cycles in which two results met a shadow count
  of 1. ``queues`` fails unless every bank reached its deepest draining
  occupancy, was read from every position below it, took a pair on one
  credit, and held its full depth in a BIST window.
* Masters. The AHB master makes single transfers with random ``hsize``,
  ``hburst`` and ``hprot`` where the run asks for it. It checks the two-cycle
  ERROR response and the wait states of each register's domain (none for the
  AHB domain and for counter writes, 1 to 12 for core-domain accesses, 1 to 11
  up to release 1.2). The
  TAP master walks the IEEE 1149.1 states and checks that ``tdo`` is 0
  outside the shift states.
* Core-reset flag. Around a core reset ``resets`` reads ``STATUS`` back to
  back, one read an ``hclk`` cycle. Bit 0 must be clear before edge F0+2, set
  in the first read whose address phase is 3 ``hclk`` cycles after F0+2 or
  later, set in every read up to E0+2, and clear from 6 ``hclk`` cycles after
  ``cr_ready`` rises. It must be seen set in one run of at least three
  reads. The core clears the flag only after the AHB side's link down has
  crossed two core edges, and the clear takes two ``hclk`` edges back, so a
  2-cycle reset still shows it that long.
* Every run seeds ``$urandom`` from its name, ends with ``BENCH PASS`` or
  ``BENCH FAIL``, and stops on a watchdog at 40 us. ``+trace=N`` prints the
  pins of the first N cycles.

Runs
----

The nine runs take about 3.5 s together on Verilator, after a build of about a
minute.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - run
     - what it covers
     - review findings
     - cycles
   * - ``throughput``
     - Fills every register, then eight results a cycle (7.5 integer in
       rename order, 0.5 FP alternating between banks 8 and 9) and twelve
       requests naming ten distinct registers. Measures a 2,500-cycle window
       and fails on any credit stall or drop in it. Prints
       ``FIGURE results_per_cycle``, ``reads_per_cycle``,
       ``read_latency_cycles`` (a lone request) and ``write_to_read_cycles``
       (the least distance from a result to a read that returned it). Gives
       the activity for power.
     - O3
     - 3,100
   * - ``lead9``
     - The same mix with a 9-cycle lead. No drop, no queue beyond its depth,
       credits balanced.
     - O3
     - 1,700
   * - ``conflicts``
     - Duplicates on eight and four ports, two-register conflicts with a
       replay against a new request, the retry bound at full size (port p
       served at its presentation p+1), the phase-locked case (ports 0 and 1
       stream bank 3, port 2 asks another bank-3 register), the same with
       fixed registers and port 2 served in exactly t0+17, and random heavy
       conflicts with counter reads checked against the model under traffic.
     - O1, O2
     - 2,200
   * - ``hazards``
     - A result in r with requests in r-1, r and r+1, a register written
       twice behind a queue backlog, two results for one register in one
       cycle, reads around the drain edge into an empty queue, and three and
       four results for one bank in a cycle (one drop counted per
       bank-cycle). All in both classes, then mixed traffic. In every
       integer bank, a register written twice with six entries between
       (see Mutants).
     - O4
     - 1,700
   * - ``resets``
     - Core reset in mid-traffic with a counter read waiting. STATUS bit 0,
       ERROR on counters, ``ERR_FLAGS`` and every ``BIST_CTRL`` write, ID
       still answering, and a TAP start during the reset that starts nothing.
       A result and a request in E0+7 are ignored, E0+8 is checked, and a
       result and requests in the first ``cr_ready`` cycle are taken. AHB
       reset in mid-traffic with a read and a write in the first ``hclk``
       cycle after it, and TAP reset in the middle of a scan with IDCODE
       from the first ``tck`` edge after it. Core resets of 2 and 12 cycles
       in mid-traffic with ``STATUS`` read in every ``hclk`` cycle (see
       below).
     - L1, L2, L3
     - 3,500
   * - ``ahb_tap``
     - Every register's reset value, writes to read-only and unused
       addresses, IDLE and BUSY transfers, the three flags with write 1 to
       clear, counter reads with ``HREADYOUT`` low under traffic, and AHB
       reset during a pending counter read with a read in the first cycle
       after it. TAP Capture-IR, IDCODE, BYPASS and an unused code. A TAP
       run with an AHB start during it that waits for the next run, traffic
       in the single ready cycle between them, and Test-Logic-Reset during a
       TAP run.
     - L1, L3, S3
     - 13,100
   * - ``bist``
     - Run A from AHB under full traffic, with a ``STATUS`` read in the data
       phase of the start, requests in the window, and traffic in the first
       cycle after it. Ages kept through a window. Run B back to back with
       every 64x64 macro stuck at 1 in bit 0 of entry 63, failing all eight
       integer banks. A TAP start during run B that begins run C in the cycle
       after it. An AHB run abandoned by a core reset. The directed case
       "bound across a window" of the document "Protocol models". A TAP run
       with ``tck`` stopped and a 10-cycle core reset, after which no run
       may start.
     - O2, L4, S2, S3, S6
     - 14,300
   * - ``errors``
     - A scheduler that ignores the credits of bank 3, then of bank 9. Drops
       exactly as the acceptance rule gives, ``CNT_DROP`` per bank-cycle, no
       credit for a dropped result, and every register of bank 3 read back.
       Malformed FP results (no write to either FP bank) and malformed
       requests beside well-formed ones of the same index.
     - L6, L7
     - 1,200
   * - ``queues``
     - Every bank, four at a time, takes a pair of results every cycle
       beyond its credits, so its queue runs as deep as draining allows
       (18 integer, 3 FP entries) and the last pairs meet a shadow count of
       exactly 1. Three passes read each bank once a cycle: every queued
       register before it drains, the deepest queued entry, and the entry
       draining on the edge the read is sampled. Every register is read
       again after the drain. Then three BIST windows fill every queue while
       draining pauses: pairs to the full depth, one and then pairs with the
       last pair on one credit, and singles to D-1 with one more result in
       the cycle in which draining resumes. Every register written in a
       window is read after it.
     - L4, L6
     - 9,700

The directed tests of the document "Protocol models" run as follows. "Bound
across a window", "rotating pointer" and "retry bound at full size" are run
with their exact cycles. "Drained entry not kept" and "oldest entry
forwarded, youngest drained" are the drain-edge and two-results cases of
``hazards``. "Queue smaller than the credits" is the over-issue of ``errors``
at the depth we use. "Credits restarted after a run", "engine waits for an
empty queue" and "engine takes the macro early" are covered by the general
checks of run A in ``bist``, which has requests in s-1 and s and results in
s+5, but not by their own stimulus.

The bench was seen to fail on the RTL before the documents were brought to
it: on ``WQ_DEPTH`` 21 against 16 (over-issue drops and credits), on a start
made during the other side's run, on wait states for counter writes, and on
the ages of window retries. It also passes from random and all-ones initial
states of the design and of its own variables.

Mutants
-------

The mutant check of ``squilla_wbx`` catches 28 of the 30 mutants drawn over
all modules and 19 of the 20 in control logic. ``queues`` catches the
placement, shift and load mutants of single queue entries and the two-credit
limit of a single bank, and the short core reset of ``resets`` catches a
core-reset flag that clears before the AHB side has answered it. The bank
group's own sign-off runs draw their mutants from the bank group's modules
and judge them through the top's bench (runs S6, S7 and S10 on the routed
database of R21). All passed the mutant bars. S10 ran after the stronger
``hazards`` and caught 30 of the 30 mutants over all the bank group's
modules (29 in S7) and 19 of the 20 in its control logic.

Five mutants survived these draws, three of the top and two of the bank
group. We rebuilt each by hand in a copy of the RTL, each switched on by its
own plusarg so that one Verilator build serves all five, and ran the nine
runs with each. The copy also printed every output of ``squilla_wbx`` at
every edge of its clock and counted the cycles in which each mutant could
act, so that a mutant that no check caught could be compared with the
unmutated design. The mutant check itself was not run again. Sign-off's
bench check passed all nine runs with the longer ``hazards``.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - mutant
     - where it shows
     - result
   * - ``younger[k+1] | candidate[k+1]`` in the write queue's age chain
       (``g_bank[1]``'s queue of the bank group, ``younger[6]`` stuck at 0
       where ``younger[5]`` is formed)
     - A read of a register that is queued twice returns both values ORed
       together when the older write is at place 4 or below (or has just
       drained), the younger is at place 6 or above, and place 5 holds
       another register. The backlog case of ``hazards`` writes the
       register in adjacent places and never reaches this.
     - Caught by ``hazards``. It now fills each integer bank's queue from
       empty with a pair a cycle for 8 cycles, with the register as entries
       8 and 15 and complementary values, and reads it in every cycle. With
       the mutant, port 1 read all ones in cycle 616. The model counts reads
       that find the register at place 0 or 1 with its second write six or
       more places above, and the run fails for a bank with none (seen to
       fail with the writes as entries 13 and 15).
   * - ``~running`` in the logic of ``bist_done`` of the March BIST
       (``u_bist.running`` stuck at 0 there)
     - The bank groups' engines pulse ``bist_done`` from the first cycles of
       a run (the mutated term differs in 2,741 cycles of each engine over
       ``bist`` and in 1,923 over ``ahb_tap``). At the top these
       pulses only feed the collected done flags, and a run ends on the FP
       engine's done, which comes 1,280 cycles after the bank groups' own.
       The top's outputs were identical with and without the mutant in all
       nine runs.
     - No run of the top can catch it. The bank group's unit bench catches
       it at the group's own ``bist_done`` (642 done pulses in each run,
       Icarus), but sign-off does not run that bench.
   * - control state ``ISSUE`` merged with ``RUN`` for the collected engine
       done flags
     - Only when an engine reports done while the control is in ``ISSUE``.
       The flags are cleared in ``IDLE``, the start pulse follows ``ISSUE``,
       and engines report done once, at the end of their run, which ends
       only when all five have reported. No cycle in ``ISSUE`` had an engine
       done in any of the nine runs or in the control unit bench, and the
       top's outputs were identical in all nine runs.
     - Equivalent at the ports. No test.
   * - reset of the FP banks' input valid register lost
     - The register differs at the first edge of a core reset only, and with
       a reset of 2 cycles or more the FP banks are still in reset on the
       next edge, when its result would be written. Only a one-cycle pulse
       on ``core_rst_n`` shows it. The FP banks are then out of reset on
       that next edge, write a result presented as the reset began, and
       return a ``cr_free`` pulse on both FP banks while ``cr_ready`` is
       still low.
       The top's outputs were identical in all nine runs.
     - Not caught. A trial run with a one-cycle pulse saw the FP pulses with
       the mutant, but it also failed without it (below), and the interface
       gives no outcome for such a pulse, so the trial was not kept.
   * - ``test_mode & scan_en`` of the shift divider with ``scan_en``
       inverted
     - The ring then runs in capture mode and stays parked in shift mode, so
       in shift every ``scan_clk`` pulse goes to ``shift_clk0`` and none to
       the bank groups. ``test_mode`` was never high in any run. In shift the
       RTL's flops take their functional inputs while the stitched netlist,
       which the gate-level runs drive with the same bench, shifts its
       chains, ``scan_out`` is tied to zero in the RTL, and the state after a
       shift is undefined until a core reset has acted. No outcome at the
       ports holds for both.
     - Not reachable by the bench. The divider's unit bench catches it
       (the setup pulse does not park the ring, and the first load pulse
       reaches all five phases, Icarus). The scan shift simulation covers
       the divider on the netlists.

The trial pulsed ``core_rst_n`` low for one cycle in mid-traffic, with results
on every bus in that cycle and the next. On the unmutated RTL, integer banks
0 and 3 to 6 returned ``cr_free`` pulses while the outputs had to be low
(cycle 2464). The top's credit register is then reset on one edge only, and
on the next it loads the bank groups' credit flags, which their own reset,
one edge later, has not cleared yet. The interface asks for a pulse of at
least 2 cycles, so this is no fault of the design, but a one-cycle pulse that
passes the synchronizer resets the block only in part.

Neither ``make`` nor sign-off runs the unit benches under ``tb/unit``. We ran
three of them with Icarus on the RTL and on the copy. The bank group's bench
held a queue depth of 16 and failed on the RTL's 20 with 133 errors. At 20 it
passes, and it also catches the age-chain mutant above. The divider's and the
control's benches pass on the RTL as they stand.

Known weaknesses
----------------

* The model and the bench share one reading of the interface document. A
  misreading common to both goes unseen.
* ``WQ_DEPTH`` is a constant of the model, since the bench may not look at
  parameters. It must be changed by hand with the RTL's default.
* Values that the interface leaves undefined are not checked until the
  register is written again. These are registers never written, registers
  whose last credit had not come back by F0 of a core reset, and registers
  written before a BIST window. After each fill this leaves few, but the BIST
  run leaves about a sixth of its reads unchecked.
* Within a BIST window and until the queue is empty after it, ``cr_free`` is
  checked for order, count and the engines' ownership, not for its cycle.
* Counter reads under traffic are checked against bounds. Exact values are
  compared only after traffic has drained.
* The AHB master makes no pipelined transfers other than a ``STATUS`` read in
  the data phase of a start and the back-to-back ``STATUS`` reads around a
  core reset, and no SEQ bursts. ``HREADY`` is the slave's
  own ``HREADYOUT``. Wait states of core-domain accesses are checked against
  the maximum of 11, not against each case of the interface's table.
* Where the interface allows either outcome, the bench accepts either: a
  counter read as the core enters reset, and the flag's bounds on AHB and
  the TAP.
* Not run: AHB and TAP starts in the same core cycle, an AHB reset while its
  start waits for the next run, a start that reaches the core in the same
  cycle as the end of a run, Pause-IR and Pause-DR, and faults in the FP
  macros.
* Queue positions above D-3 (integer positions 18 and 19, FP position 3)
  fill only while a BIST run pauses draining, and requests are then answered
  with ``op_retry``. Their entries are checked after they drain, not through
  forwarding.
* The result that ``queues`` presents for the first drain cycle after the
  engines give the macros back rests on the window table of the interface.
  If draining resumed a cycle later the checks would still hold, but the
  case of a write beside a drain at D-1 entries would not be reached, and
  nothing at the ports shows which.
* A bank group's ``bist_done`` reaches the top's outputs only through the
  collected done flags, where the FP engine's later done hides it. Its
  timing is checked only by the bank group's unit bench.
* Scan, shift and capture modes, the clock muxes and ``scan_clk`` are not
  exercised. The interface gives no outcome at the ports during shift that
  holds both for the RTL, whose flops take their functional inputs on the
  shift phases, and for the stitched netlist, which the gate-level runs drive
  with the same bench and whose flops shift the chains. After a shift the
  state is undefined until a core reset has acted, and the macros are not
  promised to keep their contents through the first core edges. The shift
  phases are therefore left to the scan shift simulation of the stitched
  netlists (below). ``design.json`` gives ``scan_clk`` no period, because no
  run toggles it.
* Each run uses one seed, and the random phases last a few hundred to a few
  thousand cycles. The coverage lines that runs print are the bench's own
  counts, not functional coverage.
* The figures come from one 2,500-cycle window. ``write_to_read_cycles`` is
  the least distance observed, so it rests on the workload reading registers
  in the cycle of their result, which the run asserts happens.
* The directed case "bound across a window" depends on the start reaching
  the core 9 cycles after the AHB write, as measured in run A. It fails as a
  bench error if the window misses its round.

Own checks
==========

These run outside the sign-off command, each from ``make``. Each stops with
an error on a missing file, an unparsed report or an unknown value.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``bg-check``
     - the placed bank group against the floorplan and scan targets: outline,
       utilization, keep-outs, pin sides and layers, the reserved M6 bands,
       scan flops; and its abstract, written from the placed block, covers
       the outline on M1 to M5 and on M6 outside the bands with obstructions
       and pins, leaving every signal pin open. In CI.
     - an abstract with one M3 rectangle removed (7,447 um2 open)
   * - ``check-views``
     - each level's hand-off views against its database: pin names, sides
       and layers, outline, Liberty of SS, TT and FF with every signal pin,
       SPEF per corner, SDC per mode, the netlist's ports; the top's copy of
       the bank group abstract against the master it placed
     - a top LEF with one pin moved to the other edge, a bank group LEF
       without its clock pin, a missing SDC
   * - ``scan-sim-bank-group``, ``scan-sim-top``
     - Icarus on the netlists written from the databases, with the kit's cell
       models. From an unknown divider state and one parking pulse, two loads
       back to back and a flush. Every ``scan_out`` bit and every flop of the
       chain files, with one inversion a stage, and the timing of the first
       flop of each segment against its phase.
     - a reversed chain, two swapped neighbours, a bypassed stage, a missing
       parking pulse, a load that starts off phase 0, a bank group on its
       neighbour's phase
   * - ``four-state``
     - Icarus on the RTL with every flop unknown. No control output (credits,
       ``op_valid``, ``op_retry``, ``hreadyout``, ``hresp``, ``tdo``, and
       each bank group's drop and BIST outputs) is unknown from the first
       cycle after each reset ends, also with each reset alone in mid-traffic.
       In CI.
     - a removed reset of the settle counter (``cr_ready`` unknown)
   * - ``bist-netlist``
     - March C- through the AHB registers on both netlists for all ten
       macros, with good models, with the fault package in each macro size,
       and with one faulty macro of each size; each run must set exactly the
       faulty macros' bits.
     - an engine that ignores one bit of one macro
   * - ``targets-bank-group``, ``targets-top``
     - utilization and starting utilization, SLVT share (at most 32% of
       cells), hold-buffer area (``hold*`` cells of the hold repair, under 8%
       of cell area), macro count
     - a copy with 40% of its cells swapped to SLVT
   * - ``ir-bank-group``, ``ir-top``
     - static drop of the functional and the shift workloads per rail, at the
       workload's power against the level's share (the shares already carry
       the factor of 1.25). Each macro takes the larger of its Liberty power
       at the workload's activity and the specification's figure. The bank
       group is fed where the top's M7 straps cross its M6 pins, the top at
       its bumps.
     - a lowered limit, a removed M9 strap, cells on no supply net
   * - ``flat-timing``
     - sta with both levels' final netlists and each copy's extracted
       parasitics, one session for each mode and corner, under the top's
       constraints; every driver with a load must carry parasitics (drivers
       with no load, such as the tree builder's dummy loads, are listed and
       passed over); the port budgets count from the top's own registers, as
       in sign-off, and the report names the register from which each clock's
       budgets count
     - parasitics of the wrong design (13,421 unannotated drivers; with the
       load filter, a report whose list and count disagree); a small netlist
       whose submodule clock comes from a port, where no leaf pin can stand
       in for a hierarchical reference pin
   * - ``link-waits``, ``link-waits-chip``, ``link-waits-drift``
     - Icarus on the top's RTL (release sources): the wait states of the
       first access after ``hresetn`` and of the access right after
       ``STATUS`` bit 0 falls, against the interface's table ("Transfers"),
       in simulation and, with synchronizers that take one edge more, at
       most in the chip, also with ``hclk`` periods a few ps off 2 ns
       (below). ``link-waits`` in CI.
     - release 1.2's RTL (``link-waits-release-1.2``: 8 to 11 wait states
       after ``hresetn``, 12 expected)

The gate-level benches run without delays, and their cell models give flops 10
ps from clock to output so that a zero-delay clock tree cannot race the data.
The top-level bench (a half period of 1.111 / 2 ns), the four-state bench and
the BIST bench (0.5555 ns) run at a precision of 1 ps, where that half period
rounds to 556 ps, in Icarus and in Verilator alike: their core clock runs at
1.112 ns, and the phases of ``hclk`` that their cases name drift by 8 ps every
10 ns. They are left so; the link-wait bench runs the core clock at 1.111 ns.
Hold within a segment is left to timing. The kit ships RVT models only, so the
LVT and SLVT names are copies of them. The fault package faults every macro of
a size, so the single-macro runs set a bit of one model's memory from the
bench instead. In the chain-order check a swap of two flops an even distance
apart is missed with a chance of one in four a load.

Wait states while the link comes up
-----------------------------------

``squilla_wbx_link_waits_tb`` measures two kinds of row of the interface's
wait-state table. Unlike the top-level bench it was written with the RTL
read: it reads the AHB side's synchronized flag, and for the chip it takes
over the first stage of the three synchronizers between AHB and the core
domain (``u_ahb_regs.u_core_sync``, ``u_bist_control.u_ahb_sync``,
``u_conflict_counters.u_request_sync``). No traffic runs, so every counter
and ``ERR_FLAGS`` read 0, and the bench checks that each OKAY access returns
0. The cases, with the clocks of the interface (``core_clk`` 1.111 ns,
``hclk`` 2.0 ns, 0.37 ns offset; 5 ``hclk`` cycles are 1 ps longer than 9
core cycles, so the edges' alignment drifts by 1 ps every 10 ns; a case's
phase is the count of cycles modulo 5 or 9 at which it starts):

* ``hresetn`` of 1 to 8 cycles with the link up, from each of the five
  phases of ``hclk`` against ``core_clk``, and an access in the first cycle
  after it;
* ``STATUS`` read back to back from a reset on; after the first read of bit
  0 as 0 that follows a read of 1, an access whose address phase is in that
  read's data phase, or with ``+gap=N`` N idle cycles after it. Three
  groups: a core reset of 1 to 8 cycles that finds the link up (nine
  phases); a core reset of 1, 2 or 4 cycles from 16 core cycles before to 12
  after the release of an ``hresetn`` of 1, 2, 4 or 6 cycles (five phases);
  a core reset of 1 or 2 cycles 1 to 24 core cycles after the release of one
  of 1 or 4 cycles (nine phases). In simulation the bench also checks that
  no OKAY access waits fewer than 5, the least that the interface gives. An
  access that ends with ERROR because the AHB side sees a later reset's flag
  is counted and not measured, and an ``hresetn`` case whose flag was seen
  only while ``hresetn`` was low has no such access.

``+chip=MASK`` lets each selected synchronizer bit (the AHB side's flag,
link ready and acknowledge, the core side's link down and access request)
take one more edge for every change of its input; ``link-waits-chip`` runs
each of the 31 combinations and 24 runs in which each change of any of the
five bits takes its extra edge or not at random. The model delays every
change, also one far from the capturing edge, so it is no milder than the
chip. The chip figures of the three rows are bounds argued from the RTL.
From the edge at which link down falls, the link's answer and the access's
request and acknowledge cross four synchronizers: 8 ``hclk`` edges to
``hreadyout`` in simulation, at most 12 with one more edge each (with no
acknowledge of an earlier access still falling). After ``hresetn``, link
down falls 4 edges after the access's address phase (at most 5 in the
chip). After ``STATUS`` bit 0 falls, link down falls at most 5 edges after
it last rose (6 in the chip), and the access's address phase comes at least
2 edges after that rise, or at least 5 where the core reset found the link
up. That gives 12 (17), 11 (16) and 8 (13). The runs' figures are in the
run records.

``link-waits-drift`` runs the bench with ``hclk`` at 2000, 1997, 2003 and
2011 ps (``+hclk_period_ps``), so that each case starts at another alignment
of the edges, with the access in the ``STATUS`` read's data phase and one
and two idle cycles after it (``+gap=1``, ``+gap=2``), as simulated and, for
the three periods off 2000, with the chip model's random extra edges on all
five bits: 21 runs. With a gap, the flag of a later core reset can come and
go between the read and the access, unseen by ``STATUS``; the access then
follows a reset that no read showed, which no row of the table describes, so
the bench counts it apart and checks it against the least and most of any
OKAY access (5 to 12, 17 in the chip).

Known weaknesses: the cases are those listed, at the document's clocks and
at ``hclk`` periods up to 11 ps longer or 3 ps shorter, and without traffic;
the alignments are sampled by the drift, not swept one by one; the random
runs sample the combinations of extra edges in 24 seeds and do not cover them
all; the chip bounds are argued by hand from the RTL, not proven by a tool.

The BIST runs come from the list ``tests/cases/bist_planted_faults.txt``,
which ``bist-rtl`` and ``bist-netlist`` pass to the bench as ``+faults=``.
Each line is one run, taken in order: a name, where the fault goes
(``none``, ``every-64x64``, ``every-128x64`` or ``bank-N``), the stuck entry
(``-`` without a fault) and the expected ``BIST_FAIL`` in hex. Lines starting
with ``#`` are comments. The bench prints ``BIST FAIL`` without the plusarg,
on a list it cannot open, a line it cannot parse or a list without runs. On
RTL it was seen to fail on a copy of the list with one expected mask wrong
and on one with a line missing its mask.

ECO 1 bench
===========

ECO 1 (a write to a counter clears it, from release 1.2) changes the bench by
patches in ``eco/eco1/``, which ``make eco1-sources`` applies to a copy with
the RTL patch. The release's bench stays as it is and keeps its own
expectation that a counter write answers with no wait state and no effect.
The patched bench was written from the specification's and the interface
document's ECO text and the findings of the ECO review, without reading the
RTL patch. ``make eco1-bench`` runs the sign-off command's lock, design and
bench checks on the copy, and CI runs it beside the release's bench.

* The model tracks clears. A clear may act in any core cycle from the one
  after the write's address phase to the one before ``hreadyout`` rises,
  widened by two cycles on each side. The interface document now gives each
  counter's decision cycle (Counter clear (ECO 1)), but the model has not
  been tightened to it and keeps this slack. Counter reads are exact where
  that window held no event, and within the interface's bounds otherwise.
* Every counter write waits 1 to 12 states (1 to 11 up to release 1.2). The ``CNT_COPY`` write of
  ``ahb_tap`` is now a tracked clear.
* ``+test=counter_clear``: each counter written with 0, all ones, a random
  value and as a byte write at the counter's address plus 1, each clear
  waiting exactly 5 states, with every counter and ``ERR_FLAGS`` compared
  after it. Writes to 0x034, 0x01C and 0x420 take no wait state and change
  nothing. Single conflicts aimed at each core cycle from four before to
  four after the clear's address phase; in a run of the ECO bench on
  this bench's current patch they reached 7 of those 9 offsets (the run
  prints how many), with two cycles never hit. Ten clears under heavy conflicts, each with a
  read of the same counter in its data phase (exactly 7 states). Seven
  losers a cycle across clears of ``CNT_CONFLICT`` and ``CNT_RETRY``, whose
  reads must be non-zero multiples of 7. After a clear of ``CNT_MALFORMED``,
  malformed requests on every non-empty set of the four FP ports, one set a
  cycle, and then twelve malformed tags decided in one cycle (results on all
  eight buses, requests on all four FP ports a cycle earlier), with
  ``CNT_MALFORMED`` read exactly after each.
* ``+test=clear_resets``: a clear in the first cycle after ``hresetn`` of 1
  and 4 cycles (8 to 11 states, exactly 8 after 4 cycles). ``hresetn`` after
  0 to 7 ``hclk`` cycles of a waiting write, 1 and 4 cycles long, under
  traffic, alternating a counter write with an ``ERR_FLAGS`` write of 0x1
  while all three flags are set. A read of the same register in the first
  cycle after the reset must show the write acted fully or not at all, and
  the other counters and flags must be unchanged. ``core_rst_n`` 0 to 11
  core cycles into a waiting clear, with OKAY or ERROR accepted and every
  counter and flag 0 afterwards. After a core reset, counter writes get
  ERROR while ``STATUS`` bit 0 shows the flag, and the first write after it
  reads 0 waits at most 7 states and clears.
* ``+test=bist`` reads ``BIST_FAIL`` right after the AHB start of a run
  that follows a passing run and of one that follows a failing run, and
  expects the previous run's mask (0x000 and 0x0FF).
* ``tb/wbx_counter_clear_checks.sv`` binds two checkers into the RTL. On
  the counters, at the edge that raises the acknowledge of a counter write
  the counter's new value must equal the increment registered before that
  edge, and at every other edge each counter adds its increment. The
  address, write bit and data must not change while the core sees the
  request without having acknowledged it (ECO 2 narrows this to the cycle in
  which the core takes the request, see ECO 2 bench). On the AHB slave, they
  must not change across an ``hclk`` edge with the request high. The sign-off
  command's bench does not take a file that binds, so ``make
  eco1-assertions`` builds every run under Verilator with the checker and
  requires BENCH PASS and no assertion error.
* The control unit bench follows clears, and a new part clears each counter
  under traffic with exact compares afterwards.

On the released RTL (the copy with the RTL patch reversed) ``ahb_tap``,
``counter_clear`` and ``clear_resets`` fail, for example "clear of
CNT_CONFLICT took 0 wait states, 5 to 5 expected", and the field checker
fails with "access fields changed from 09 to 00 across an hclk edge with the
request high". The counter checker cannot fire there, since that RTL never
passes a counter write to the core. In a scratch build that forced
``CNT_CONFLICT`` to 0 just after each clear edge, a clear that loses its
cycle's events, the counter checker failed three times while every pin-level
check passed, which is the review's point that the pins cannot show this
fault.

Known weaknesses of the ECO bench:

* The single-conflict sweep of ``+test=counter_clear`` does not reach every
  offset it aims at (7 of 9), and it covers ``CNT_CONFLICT`` only.

* Events up to two cycles outside the clear's bounds, at either end, are
  accepted either way. The interface document gives each counter's decision
  cycle, but the model has not been tightened to it.
* Each offset of the ``hresetn`` sweep hits one counter in rotation, not
  every counter. Resets of 2 and 3 cycles and a reset during the address
  phase itself are not tried.
* Only one write a run meets the core-reset flag.
* Wait states are checked exactly against the interface's table (5, 7 and
  12) only in the two new runs. The older runs check 1 to 12.
* The unit bench's AHB master takes an address phase twice where it is not
  presented right after an ``hclk`` edge. The new part aligns to ``hclk``
  before each write, and the older calls are unchanged.
* Icarus cannot compile the checkers' ``bind``, and under Verilator the
  counter checker also flags the unit bench's wrap test, which forces
  ``copy_count``. The checkers serve the top bench only.
* One mutant of the changed modules (seed 6 number 91) survives every bench
  run and is taken as equivalent on the argument below, not by proof (the
  sign-off command's own analysis left it undecided). Seed 4 number 99 is
  caught by the ECO 2 bench.

Mutants of the changed modules. Besides its default draw, the sign-off
command's mutants check ran on the ECO's configuration with seeds 1 to 6
(``signoff run signoff/squilla_wbx_eco1.toml --only mutants --seed N``), as a
review of ``wbx_ahb_regs`` and ``wbx_conflict_counters``. The default draw
and the six seeds put 3 to 10 mutants each in the two modules, 35 in all. Four survived on the first
bench; two of them are now caught by the tests above (seed 1 number 26, a
popcount input of malformed requests on ports 8 and 9 together, caught by
``+test=counter_clear``; seed 6 number 6, ``BIST_FAIL`` bit 0 set by a start,
caught by ``+test=bist``), and a third mutant of another module (seed 4
number 109) is caught as a side effect. Two were left after the ECO 1
bench:

* seed 4 number 99, ``ahb_link_ready & request_armed`` stuck at 1 in the
  counters' ``access_now``, is not equivalent. The synchronized request
  resets high, so with the mutant the core loads the holding register during
  a core reset, whatever the state of its link. A counter read that the core
  acknowledged just before its reset acted then returns the count after the
  reset, 0, in place of the one copied for it. The earlier argument held that
  such an extra load is overwritten before the AHB side samples it, which
  fails for this read. ``--seed 4`` on the mended copy (without
  ``clear_resets``, see ECO 2 bench) found it caught by ``core_resets`` in
  its part ``cut``, "core reset 5 cycles into a read of
  CNT_COPY: 0, outside the counts 24 to 26 before the reset".
* seed 6 number 91, the ``ERROR_FIRST`` arm's ``hreadyout`` in the AHB slave:
  that state is entered with ``hreadyout`` low, so an AHB-Lite master's
  ``hready`` is low and no transfer can start in it; the default arm then
  gives the same 1. ``state`` and ``hresp`` are unchanged.

Seed 5's draw fails the bar over all modules (six survivors in other modules
than the two changed ones); the default draw is the one that sign-off judges.

ECO 2 bench
===========

ECO 2 mends two faults of release 1.2 around a core reset. A core reset that
acts while a link to the core domain comes up could put the access handshake
of the core registers out of step, so that each AHB access was answered with
the data copied for the one before it. A core reset just after a BIST run
ended could show the run as done with no fail bit. The bench changes are the
patches ``eco/eco2/tb.patch`` and ``eco/eco2/design.patch``, which ``make
sources`` applies after those of ECO 1. We wrote them from the specification,
section "Resets", and the interface document, sections "Transfers", "Core
reset seen from AHB and the TAP", "BIST control from AHB" and "TAP", without
reading the RTL patch.

The new run ``+test=core_resets`` has five parts, and ``+part=NAME`` runs one
of them. It simulates about 310 us, more than all other runs together, and
takes about 7 s under Verilator. Its watchdog stands at 600 us.

* ``pair`` (54 cases). Under random traffic, two core resets of 2 cycles with
  6 to 8 cycles between them, so F0' is F0+8 to F0+10, each pair started from
  one of nine phases of ``hclk`` against the core clock. ``STATUS`` is read in
  about F0'+4. From F0'+7 to F0'+10 on, the five counters and ``ERR_FLAGS``
  are read back to back, each address phase in the data phase of the one
  before, followed by a clear of ``CNT_CONFLICT`` and a read of it in the
  clear's data phase. After the second reset only results run, and the first
  ``cr_ready`` cycle carries a burst of conflicts, copies, malformed tags and
  drops that leaves the counters at 3, 7, 2, 12 and 2 and ``ERR_FLAGS`` at
  0x7. Each differs from the one read before it, so a read answered with the
  copy made for the register before it shows in its value. Seven losers a cycle run from the
  ``CNT_RETRY`` read on, so a clear that acts after its answer, or twice,
  shows when the counters are compared after the traffic drains.
* ``hresetn`` (45 cases). ``hresetn`` low for 1 to 3 cycles, and a core reset
  of 2 cycles presented in the first, second or third core cycle after its
  release, from five phases. The same reads follow.
* ``cut`` (35 cases). Two counter reads back to back under traffic, with a
  core reset presented 1 to 7 core cycles after the first address phase, from
  five phases. The first read ends with ERROR, or with OKAY after 5 wait
  states and a count from before the reset. The second ends with ERROR or
  with a count from after the reset. This part is meant to run with the bound
  checkers.
* ``tap`` (25 cases). Two core resets 74, 76, 78, 88 and 89 cycles apart,
  and a TAP start whose Update-DR edge comes 37 to 41 core cycles after F0'.
  A run that the start began must end with done and no fail bit, because the
  core takes no start before the TAP has answered the reset's flag (the
  specification, "Resets", links). A start that ends without a run must have
  been made before the TAP must see the flag clear, busy must fall within 16
  status reads, and no other run may begin. We chose these spacings from a
  wider sweep on release 1.2 (resets 7 to 103 cycles apart, Update-DR 4 to 60
  cycles after F0', not every combination reached), in which only this band
  failed.
* ``bist_end`` (47 runs). Runs with bit 0 of entry 63 stuck in every 64x64
  macro, each ended by a core reset with F0 in one core cycle from e-2 to two
  periods of the starting side's clock after e, that is e-2 to e+4 from AHB
  and e-2 to e+37 from the TAP. Seven ``hclk`` or ``tck`` cycles after
  ``cr_ready`` rises, the side must show done with the fail bits of banks 0
  to 7 (``BIST_FAIL`` 0x0FF, pass 0), or busy and done 0 with ``BIST_FAIL``
  unchanged.

In the parts with AHB accesses, ERROR is accepted only from edge F0+2 of the
first reset to 6 ``hclk`` cycles after ``cr_ready`` rises. An access whose
address phase lies in the data phase of an OKAY core access made after the
last reset acted must wait exactly 7 states, as the interface's wait-state
table gives. The table has no figure for an access while the link still comes
up, or for one behind an access that ended with ERROR, so there the bench
checks 1 to 12 and prints the count. Each value must lie within the model's
bounds. The model now keeps its counts from before a core reset, for a read
that the core took just before the reset acted.

The field check of ``tb/wbx_counter_clear_checks.sv`` now tests the
condition under which the core takes a request, the counters'
``access_now``. It binds ``ahb_link_ready`` and ``request_armed`` as well and
requires the address, write bit and data to equal those of the cycle before
whenever link ready, armed and the synchronized request are high and the
acknowledge is low. The former check also fired in cycles in which the core
saw the request but could not take it, for example just after a core reset,
when the AHB side may load the next access's fields. The mended check was seen
to fail on a scratch copy of the counters that inverts bit 0 of the select in
the cycle of ``access_now`` ("access fields changed from 1/0/000 to 0/0/000
in the cycle in which the core takes the request", in
``+test=counter_clear``).

Release 1.2
-----------

We ran the bench on a copy with every patch but the RTL patch of ECO 2. The
sign-off command's bench check fails ``core_resets`` and passes the other
eleven runs. Under Verilator, with the errors of a run counted past the
first:

* ``pair`` fails in 16 of 54 cases, each answering with 5, 2, 2, 2, 2, 2, 2
  and 2 wait states. The first message is "core resets 8 cycles apart: read
  of CNT_RETRY in the data phase of another core access took 2 wait states,
  7 expected". The values follow, for example "read of CNT_DROP: 7, outside 2
  to 2" and "read of ERR_FLAGS: 0x2, flags 0x7 to 0x7 expected".
* ``hresetn`` fails in 2 of 45 cases, both with ``hresetn`` of 1 cycle and
  the core reset in the second cycle after it, with the same messages.
* ``cut`` passes at the pins. With the field check of ECO 1 it fails in 5 of
  35 cases, "access fields changed from 2/0/000 to 3/0/000 while the core
  could take the request", on this RTL and on the mended RTL alike. The
  mended check is silent on both.
* ``tap`` fails in 14 of 25 cases, for example "TAP start 38 cycles after F0'
  of core resets 74 cycles apart: TAP BIST status 000000000000 after its
  run, done without fail bits expected".
* ``bist_end`` fails for AHB runs with F0 from e-1 to e+1, "STATUS 0xc and
  BIST_FAIL 0x000 after a core reset with F0 in e+0 of a failing run, 0x4
  with 0x0ff or 0x0 with 0x000 expected", and for TAP runs from e+1 to e+36,
  "TAP BIST status 000000000010 after a core reset with F0 in e+1 of a
  failing run, 001111111110 or 0 expected". A run of this part alone, which
  meets another phase of ``hclk``, failed from e+0 to e+2 on the AHB side.

With the RTL patch
------------------

ECO 2 keeps the AHB side's link down for at least 4 ``hclk`` cycles, which
lengthens the wait states while the link comes up; the interface's table
gives the figures, and ``link-waits`` (Own checks) measures them. The
top-level bench checks the first access after ``hresetn`` against 12 for
every reset length, the first clear after ``STATUS`` bit 0 falls against 9
(the table's row for a core reset that found the link up says up to 8), and
any OKAY access against 12. With release 1.2's bounds ``clear_resets``
failed on the mended RTL with "clear of CNT_DROP in the first cycle after a
1-cycle hresetn took 12 wait states, 8 to 11 expected". With the new bounds
all twelve runs pass under ``make assertions``, bound checkers included.

The wait states printed for the cases that the table leaves open were these.

* First access after two core resets, or after ``hresetn`` and a core reset,
  ending OKAY: 8 (38 of 99 cases) or 11 (10 cases). The other 51 ended with
  ERROR. Where the ``STATUS`` read just before had shown bit 0 clear, the
  access still waited 8 or 11, above the table's "up to 7" for an access
  right after ``STATUS`` bit 0 has read 0, because that read did not yet show
  the second reset.
* Access in the data phase of one that ended with ERROR: 7 (37 cases) or 10
  (14 cases).
* Access in the data phase of an OKAY core access: 7 in every case.
* ``cut``: the first read ended OKAY after 5 states (15 cases) or with ERROR
  after 4 to 6 (20 cases), and the second always with ERROR.

Known weaknesses of the ECO 2 bench:

* ``pair`` covers nine phases of ``hclk``, and ``hresetn`` and ``cut`` five.
  ``tap`` covers a narrow band of spacings found on release 1.2, and no other
  phase of ``tck``. A fault that needs another spacing goes unseen.
* The TAP's own reset followed by a core reset is not tried with a start.
  Test-Logic-Reset loads IDCODE, so a start can follow only after an
  instruction scan, when the link is long up.
* ``bist_end`` reads each side once, 7 cycles of its clock after ``cr_ready``
  rises.
* Wait states without a figure in the table are checked against 12 only.
* The mended field check compares the fields with the cycle before the take
  only.
* Under Verilator a run stops at its first error, so the sign-off command's
  bench check reports only the first message. The counts above come from runs
  with ``+verilator+error+limit``.

Mutants on the mended copy
--------------------------

The sign-off command's mutants check could not judge the mended
configuration, because ``clear_resets`` fails with no mutant on. We ran the
check on a scratch configuration without that run. The default draw caught 28
of 30 mutants over all modules and 18 of 20 in control logic (two replaced as
proved equivalent). Of its ten mutants in ``wbx_ahb_regs``, ``wbx_tap``,
``wbx_bist_control`` and ``wbx_conflict_counters`` eight were caught, all by
older runs that come first, and two survived.

* Number 90 starts the AHB slave's count of link-down cycles at 1, so link
  down falls after three cycles instead of four. It is caught by
  ``clear_resets``, which then waits 11 states after a 4-cycle ``hresetn``
  where it expects 8, but that run fails without the mutant as well.
* Number 105 never takes the arm ``run_state <= RUN`` for the collected done
  flags of the BIST control, which is the merged ``ISSUE`` state that
  "Mutants" above gives as equivalent at the ports.

The survivors in other modules are the two of the release (the shift
divider's ``scan_en`` and the FP banks' input valid register). ``--seed 4``
on the same scratch configuration caught every mutant over all modules (two
set aside by rule) and 18 of 20 in control logic. Its two survivors lie in
``wbx_march_bist`` and ``wbx_bank``, and number 99 is caught (below).
