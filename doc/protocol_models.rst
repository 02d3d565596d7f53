===============
Protocol models
===============

We check the write queue's ordering and the credit, ready and replay rules
with two Murphi models in ``model/``. Rumur turns each model into a C
verifier, which we compile with ``-O2 -mcx16`` and run on four threads.
``make model`` runs every configuration listed under Results. It fails when a
verifier reports an error, when a cover point is never reached, when a run
takes more than five minutes, or when a size setting matches no constant of
the model. The target lives in ``model/model.mk``, which the top Makefile
includes, and its outputs go to ``build/model/``.

Both models step one core cycle at a time and choose every input freely in
each cycle, within what the specification allows the scheduler. Fields that
are idle are undefined, so that they do not multiply the states.

Message model
=============

``model/wbx_protocol.m`` follows the messages between the scheduler and one
bank.

* The scheduler reserves up to two writeback slots a cycle against its
  credits while ``cr_ready`` is high, and presents the results 6 cycles
  later. It counts every ``cr_free`` pulse.
* The bank takes results through its two input registers, accepts them at
  the write select against its shadow count, queues them and drains one a
  cycle while the BIST engine is not busy. Each drain returns a credit
  through the credit registers, 2 cycles for an integer bank and 1 for an FP
  bank.
* A core reset empties every queue and pipeline, and ``cr_ready`` rises after
  it. A BIST start lowers ``cr_ready`` in cycle s. The engine is busy from s+3
  for any number of cycles, and ``cr_ready`` rises one cycle after the engine
  is done.
* Ports present new requests and replays. The arbiter keeps the age of each
  port's last request, picks the highest age with ties to the lowest port,
  serves every request for the winner's register from one read and answers
  the rest with ``op_retry``. In a BIST window every request gets
  ``op_retry``.
* The scheduler may present a result beyond its credits. From then until the
  next core reset its results are free input, up to three a cycle, and only
  the bank's own checks apply.

A message that its receiver does not expect stops the run. These are a credit
pulse with no credit outstanding, an answer without a request, a request
without exactly one answer, a replay whose request was not retried, and a
reserved result presented while the block is in reset.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - credits conserved
     - Scheduler credits, reserved slots, results in the input registers,
       queue entries and credit pulses on their way add up to the depth in
       every state.
   * - shadow count
     - Shadow count, queue entries and the credit pulse leaving the bank add
       up to the depth.
   * - no overflow
     - At every queue write the entries plus the accepted results fit in the
       depth, also under over-issue.
   * - no drop
     - A scheduler that honours its credits never sees a drop.
   * - retry bound
     - With P ports, a request gets data after at most P-1 ``op_retry``
       answers given while ``cr_ready`` is high, counted from its last retry
       in a BIST window.
   * - macro ownership
     - No request presented with ``cr_ready`` high is read by the macro while
       the engine is busy. Requests are assumed in every cycle.
   * - no deadlock
     - From every state, without a further core reset, a state is reachable
       with ``cr_ready`` high, an empty queue, every credit home and no
       replay due.

Cover points make sure that the runs reach a drop, a full queue while the
engine is busy, results accepted and credits returned in a BIST window, one
read serving two ports, and a replay served after exactly P-1 retries.

Time is abstracted on the request side. Losers come back exactly 6 cycles
later, so a request only ever meets requests of its own phase of that
distance, and two phases never share a bank read. One step of the request
side is therefore one round of one phase, 6 cycles long. A BIST window then
covers a run of consecutive rounds.

Write-queue model
=================

``model/wbx_write_queue.m`` follows one bank's write queue cycle by cycle with
its tables: the queue entries in age order, the entry drained in the previous
cycle, the shadow count and its credit register, the macro, and the compare
register with the macro's read data. A reference memory holds the last
accepted value of each register. It is a check variable with no hardware
behind it.

* Two result buses write up to two entries a cycle, the lower bus older, as
  far as the shadow count allows. The oldest entry drains into the macro each
  cycle unless the BIST engine is busy.
* One read a cycle is sampled at the macro read port, which returns the old
  value when the drain writes the same entry on that edge. In the next cycle
  the forwarding select takes the youngest matching queue entry, then the
  kept entry, then the macro data.
* BIST and core reset follow the message model. A run writes unknown values
  into the macro, and entries queued through it stay valid. A core reset
  empties the queue and keeps the macro.

Results and requests enter the model at the write select and at the macro
read port. Both get there exactly two cycles after the pins, so a result and
a request presented in one cycle meet there in one cycle. The pin rule (a
request presented in the cycle of a result or later reads the new value, one
presented a cycle earlier the old value) thus becomes a rule between the
write select and the read sample, and the model checks it in that form.

.. list-table:: Checks of the write-queue model
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - data
     - Every read returns the reference value, unless that value is
       undefined.
   * - order
     - For every register the youngest queue entry, or else the macro, holds
       the reference value, so the queue drains to what later reads expect.
   * - shadow count, no overflow
     - As in the message model.
   * - macro ownership
     - No read is sampled while the engine is busy.
   * - no deadlock
     - From every state, without a further core reset, the queue can drain
       with every credit home. Rumur's stuttering check also runs.

Cover points make sure that the run reaches a read served by the kept entry,
a read served by the younger of two queued entries for one register, a read
one cycle ahead of a new value that returns the old one, a read in the cycle
of a new value that returns it, a dropped result, a full queue, and results
still queued when a BIST run ends.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - write-queue model
   * - queue depth
     - 3 and 20 (integer), 4 (FP)
     - 3
   * - credit delay after drain
     - 2 (integer), 1 (FP)
     - 2
   * - reservation lead
     - 6 cycles
     - none
   * - request ports
     - 3 or 4 without results, 2 with results
     - one read a cycle
   * - registers
     - as many as ports
     - 2, with 1-bit data
   * - results a cycle
     - 2, and 3 under over-issue
     - 2

What the models leave out
=========================

Message model:

* Data values, which the write-queue model checks.
* Other banks. Banks share only the ports, and a port that asks another bank
  looks idle to this one.
* Eight integer ports. We check 3 ports and 4 ports, the FP bank at full
  size. The bound is P-1 retries for P ports, because every lost round serves
  one of at most P-1 requests ranked above, and a request that arrives later
  stays below as long as no age saturates. With 3-bit ages this holds up to 8
  ports, which gives the 7 retries of the integer banks. At 5 ports the
  request side alone explored 50 million states in five minutes without
  finishing.
* Replays at distances other than 6 cycles, malformed tags, counters and
  error flags, the AHB and TAP start paths, and the exact cycle counts from
  reset to ``cr_ready``.
* Results and requests together beyond 2 ports. The two sides share only the
  ready and BIST state, which every run drives freely, so separate runs see
  every interleaving of that state. The joint run at 2 ports confirms it.

Write-queue model:

* Input registers, crossbar and output registers, which are plain delays.
* Copies to several ports and the arbitration, which the message model
  checks.
* A third result in a cycle. The select takes at most two, and the message
  model covers the drop.
* Wider data and more registers. The queue moves data without looking at it,
  so one bit tells old from new, and two registers give a match and a miss
  on every compare.
* Depths above 3. With two writes and one drain a cycle a queue of 3 fills,
  and no rule depends on the depth.
* The queue's pointer scheme. The model keeps the entries in age order in an
  array, and the testbench checks the RTL against the same rules.
* The BIST patterns. A run writes unknown values into the macro.

Decisions
=========

* Requests run in rounds of one replay phase, as above.
* Over-issue turns the scheduler into free input until the next core reset.
* The scheduler may spend a credit in the cycle its pulse arrives, which is
  the tightest schedule. The lead does not matter for drops. A run with a
  1-cycle lead passes as well, so the 6-cycle lead is a throughput figure
  only.
* A core reset is one step that clears every queue and pipeline. The cycles
  before it, in which the interface document leaves the outcome open, are
  not modelled.
* The BIST window follows the interface document: ``cr_ready`` low from s,
  engine busy from s+3 for at least one cycle, and one cycle with the engine
  done before e. The engine could take the macros one cycle earlier, at s+2,
  without a read meeting it. At s+1 it meets the read of a request presented
  in s-1.
* A retry given in a BIST window keeps the request's age, and the retry
  bound counts only the retries given while ``cr_ready`` is high, over the
  whole life of a request (see Findings).
* After a core reset the reference value of a register with a queued entry
  is unknown, and otherwise it is the macro's value. This is stricter than the
  interface document, which also leaves a register undefined when its credit
  had not come back.

Results
=======

Rumur 2025.02.02 and GCC 12.4 on four threads. ``make model`` took 2 min
38 s of wall time on the last run, generation and compilation included, with
the arbiter keeping a request's age on a BIST-window retry and the integer
queue at the design's depth of 20. The times below are the verifiers' own and
vary by about a tenth between runs.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``protocol_integer_results``
     - results only, depth 3, credit delay 2
     - 5,922
     - 50,519
     - 0.7 s
     - pass
   * - ``protocol_integer_results_20``
     - results only, depth 20 (``WQ_DEPTH``), credit delay 2
     - 663,094
     - 5,544,783
     - 103 s
     - pass
   * - ``protocol_fp_results``
     - results only, depth 4, credit delay 1
     - 8,506
     - 59,833
     - 0.9 s
     - pass
   * - ``protocol_requests_3``
     - requests only, 3 ports, 3 registers
     - 11,814
     - 20,847
     - 0.3 s
     - pass
   * - ``protocol_requests_4``
     - requests only, 4 ports, 4 registers
     - 345,470
     - 580,121
     - 9 s
     - pass
   * - ``protocol_joint_2``
     - results and requests, depth 3, 2 ports
     - 206,126
     - 987,635
     - 13 s
     - pass
   * - ``write_queue``
     - depth 3, 2 registers
     - 10,930
     - 2,358,113
     - 24 s
     - pass

Broken variants
===============

We ran every check once against a variant broken on purpose and saw it fail.
The variants are edits made for that run and are not kept. Rumur stops at the
first error, so the state count depends on the thread schedule.

.. list-table::
   :header-rows: 1

   * - variant
     - check that failed
     - states
   * - plain rotating pointer, left anywhere by other phases
     - retry bound
     - 367
   * - bound counted across a BIST window, stated age rule (3 ports)
     - retry bound
     - 104,069
   * - same, 4 ports
     - retry bound
     - 3,912,651
   * - scheduler restarts its credits when ``cr_ready`` rises after a run
     - credits conserved
     - 3,080
   * - results refused at the write select during a BIST window
     - no drop
     - 1,347
   * - queue one entry smaller than the credits
     - no overflow
     - 449
   * - shadow count takes the pulse from the pin register
     - shadow count
     - 369
   * - engine hands the macro back only when the queue is empty
     - no deadlock (liveness in the message model, stuttering in the
       write-queue model)
     - 5,888 and 2,190
   * - drained entry not kept
     - data
     - 1,311
   * - oldest matching entry forwarded
     - data
     - 626
   * - youngest entry drained first
     - order
     - 1,087
   * - engine busy from s+1
     - macro ownership
     - 108

A failing model also fails the make target. We checked this with the
no-kept-entry variant in place of the write-queue model.

Findings
========

Ages in a BIST window. Every ``op_retry`` adds 1 to the age of the replay,
including those given in a BIST window. A run lasts far more than 7 rounds,
so every waiting request leaves it at age 7, and the order among them falls
back to the port number. A request that had lost rounds before the window can
then lose P-1 more after it. The smallest case needs 3 ports. Port 2 loses two
rounds, a window of six rounds follows, and after it port 0 (age 7) wins over
port 2 (age 7), so port 2 sees a third conflict retry. The specification's
bound leaves out windows and is not contradicted, but it gives a request that
met one no bound. Two ways out pass the model:

* Keep the rule and state that a request that met a BIST window gets data
  within 8 presentations (FP 4) after its last retry in the window.
* Keep the age unchanged on a retry given in a BIST window. The bound then
  holds across windows, counting only retries given while ``cr_ready`` is
  high (3 ports 11,814 states, 4 ports 345,470 states in 10 s, both pass).
  The age pipeline already holds the next age, so this costs no flop.

We took the second, because it gives one bound for every request. The
arbiter and the message model both keep the age on a window retry, and the
specification states the bound in that form.

Credits after a BIST run. The pulses of results queued through a run arrive
while ``cr_ready`` is low and after it rises again. A scheduler that restarts
its count at every rise of ``cr_ready`` counts them twice, and the next
reservations overrun the queue. The interface document's acceptance rule
counts from the last rise after a core reset, which implies the right
behaviour. The Credits section should also say it in words.

Directed tests
==============

Every counterexample above becomes a test. Cycles are at the pins. A register
holds a value when it was written long before and has drained. Integer tags
are ``{bank, index}``, and FP results are class 1.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - from
     - stimulus
     - expected
   * - bound across a window
     - Bank 0, ports 0 to 7, registers 0 to 7 (tags ``9'h000`` to
       ``9'h007``), all requests in cycles t0+6k. In t0 every port asks for
       its register. Each loser replays 6 cycles later. Ports 0 to 2 present
       a new request for their register in every round after their data. A
       BIST run lowers ``cr_ready`` in a cycle s with t0+12 < s <= t0+18 and
       raises it at e.
     - Rounds t0, t0+6 and t0+12 serve ports 0, 1 and 2. With the stated
       rule, port 7 gets data at its 8th round after e at the latest. With
       the proposed rule, port 3 gets data in the first round after e, port
       7 in the fifth, and no request has more than 7 ``op_retry`` answers
       given while ``cr_ready`` is high.
   * - rotating pointer
     - Bank 3. From t0 on, ports 0 and 1 ask for registers ``9'h0C0`` and
       ``9'h0C1`` in every cycle, replaying each loser 6 cycles later. Port 2
       asks for ``9'h0C2`` in t0 and replays on ``op_retry``.
     - ``op_retry[2]`` in t0+5 and t0+11, ``op_valid[2]`` with the value of
       ``9'h0C2`` in t0+17.
   * - retry bound at full size
     - Bank 5, ports 0 to 7 ask for eight different registers in t0, and
       every loser replays 6 cycles later. The same for FP bank 8 on ports 8
       to 11.
     - Port p gets data in t0+6p+5 after exactly p retries, port 7 in t0+47.
       Port 8+p gets data in t0+6p+5, port 11 in t0+23.
   * - credits restarted after a run, results refused in a window
     - Bank 0 holds R0 and R1 (tags ``9'h010``, ``9'h011``). Two slots are
       reserved in s-1, and results for R0 and R1 come on buses 0 and 1 in
       s+5, with the engine busy.
     - No drop, ``CNT_DROP`` unchanged. Exactly two ``cr_free[0]`` pulses,
       none before the engines have finished. Requests for R0 and R1 from e
       on return the new values. The testbench's scheduler ends with 16
       credits for bank 0 and never holds more.
   * - engine waits for an empty queue
     - The previous stimulus.
     - ``cr_ready`` rises after the run while the two entries are still
       queued, and the entries drain after it.
   * - queue smaller than the credits, shadow count late
     - Bank 0 empty, ``WQ_DEPTH`` 16. From r on, results on buses 0 and 1 in
       every cycle for registers that hold known values, with no credit
       spent by the testbench. The same for FP bank 8 on buses 6 and 7.
     - Bank 0 accepts both results in r to r+12. From r+13 on it accepts bus
       0 and drops bus 1 in every cycle (``CNT_DROP`` plus 1 a cycle,
       ``ERR_FLAGS`` bit 0). ``cr_free[0]`` pulses in every cycle from r+5.
       Bank 8 accepts both in r and r+1, drops both in r+2, and from r+3
       accepts bus 6 and drops bus 7. ``cr_free[8]`` pulses in every cycle
       from r+4. Every accepted value reads back, and a dropped result leaves
       its register unchanged.
   * - drained entry not kept
     - Bank 0 empty, register ``9'h005`` holds B. Result A for it on bus 0 in
       r. Requests for it on port 0 in r-1, r, r+1 and r+2.
     - ``op_data[0]`` is B in r+4 and A in r+5, r+6 and r+7. The request of
       r+1 is read on the edge at which A drains.
   * - oldest entry forwarded, youngest drained
     - Bank 0 empty, register ``9'h005`` holds B. Results for it on bus 0
       (A) and bus 1 (C) in r. Requests for it on port 0 in r-1, r, r+1 and
       r+10.
     - B in r+4, then C in r+5, r+6 and r+15.
   * - engine takes the macro early
     - Register ``9'h005`` holds B. Requests for it on port 0 in s-1, s and
       e, and a result D for it in s+5.
     - ``op_valid[0]`` with B in s+4, ``op_retry[0]`` in s+5, ``op_valid[0]``
       with D in e+5.
