=============================
Squilla-WBX integration notes
=============================

Squilla-WBX is the physical register file and writeback crossbar of one core.
It takes eight results a cycle from the execution pipes on its west edge and
gives twelve operands a cycle to the bypass network on its east edge. AHB-Lite,
test, clocks and resets enter on the south edge. It is built in ASAP7 for
900 MHz at SS (0.63 V, 100 C) as the top level ``squilla_wbx``, which holds
four instances of the hardened partition ``wbx_bank_group`` and the two FP
register files.

These notes give what the chip needs to place, supply, clock, constrain and
test the block. The behaviour at the ports is defined in "Squilla-WBX
interface", and the plan behind it in "Squilla-WBX specification". The block
is signed off as release 1.2: release 1.1 with ECO 1 (a write to a counter
clears it), whose changes are given at the end.

Outline and pins
================

The top is a 2:1 rectangle of 505.44 x 252.72 um (127,733 um2). Each bank
group is 61.02 x 122.04 um. The four stand against the west and east edges
with their pin edges towards the central spine, and the FP register files sit
in the middle of the spine.

==================  ====================  ===========
instance            lower-left corner     orientation
==================  ====================  ===========
``u_bank_group0``   2.160, 2.112 um       R0
``u_bank_group1``   2.160, 128.640 um     R0
``u_bank_group2``   442.260, 2.112 um     MY
``u_bank_group3``   442.260, 128.640 um   MY
==================  ====================  ===========

.. list-table:: Top-level pins
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - count
     - span
   * - west
     - M6
     - ``wb_*`` of buses 0 to 3, ``rq_*`` of ports 0 to 11, ``wb_*`` of
       buses 4 to 7, from south to north
     - 732
     - y = 12.368 to 240.400 um
   * - east
     - M6
     - ``op_*`` of ports 0 to 5, ``cr_free`` and ``cr_ready``, ``op_*`` of
       ports 6 to 11, from south to north
     - 803
     - y = 12.368 to 240.400 um
   * - south
     - M5
     - ``scan_out``, ``test_mode``, ``scan_en``, AHB-Lite, ``hclk``,
       ``core_clk``, ``scan_clk``, ``core_rst_n``, TAP, ``scan_in``, from
       west to east
     - 137
     - x = 209.340 to 261.564 um, every 0.384 um

West and east pins sit on the top's M6 tracks that lie inside the reserved
bands of the bank groups, 1,264 tracks a side, so that every bus runs straight
across a bank group. Pins are 0.256 x 0.032 um on M6 and 0.024 x 0.256 um on
M5. ``core_clk`` sits at the middle of the south edge, below the clock roots.
The north edge has no pins, and the supply pins are the M9 straps (see Power).

The bank group has all 789 pins on its spine edge (east in R0). Its 600
result-bus pins are on M4 along the whole edge, each bank's 73 read, credit
and drop pins on M6 in front of its half, and ``clk`` with the control and
scan pins on M6 in the middle.

Layers over the block
=====================

The block uses every metal layer from M1 to M9.

* The bank group routes signals on M2 to M6. It keeps a third of its M6
  tracks (4 x 159 tracks of 64 nm) free of wires and straps, in four
  horizontal bands for the top's buses. In the group's own frame they lie at
  y = 10.176 to 20.352, 40.704 to 50.880, 71.168 to 81.344 and 101.696 to
  111.872 um. Its abstract obstructs M1 to M6 over the whole outline, except
  at the pins and in the M6 bands.
* The top routes signals on M2 to M7. Its east-west buses cross the bank
  groups on the M6 bands alone. M7 is vertical and adds no east-west capacity
  there. Over the bank groups it carries 0.544 um supply straps, each rail
  every 10.8 um, down to the groups' M6 supply pins, and short north-south
  signal hops between them.
* M8 and M9 carry only the block's supply mesh.

No routing of the chip over the block is planned. The chip's signals meet the
block at its edge pins and its supply meets the M9 straps.

Power
=====

The supply pins are the top's M9 straps, which run the full height of the die
(y = 2.15 to 250.57 um). Each rail has 49 straps of 2.0 um, one every 10 um.
``VDD`` straps are centred at x = 14.66 + 10k um and ``VSS`` straps 5 um east
of them (k = 0 to 48). M8 crosses them in the same pattern, and M7 joins the
mesh to the M5 and M6 straps and the M1 and M2 rails.

Our drop analysis takes VDD and VSS bumps of 16 um at 50 um pitch per rail,
interleaved, 50 a rail. ``VDD`` bumps are centred at (14.66 + 50i,
14.66 + 50j) um and ``VSS`` bumps at (39.66 + 50i, 39.66 + 50j) um, with
i = 0 to 9 and j = 0 to 4. The drop figures below hold for this bump map.

The static drop limit is 3% per rail at 1.25 times each workload's power,
shared as 1.6% for the top and 0.8% for the bank group at the measured power
("Squilla-WBX specification", section "Power grid and IR drop"). The
functional workload is the throughput run, with eight writes and ten reads a
cycle on random data. The shift workload shifts random data through every
chain with every clock gate enabled.

===============  ==========  =======  =========  =========  ==============  =====
level            workload    power    current    x 1.25     drop VDD, VSS   run
===============  ==========  =======  =========  =========  ==============  =====
top, whole       functional  129 mW   184 mA     230 mA     1.503%, 1.486%  T16
top, whole       shift       28.2 mW  40.3 mA    50.4 mA    0.380%, 0.375%  T16
one bank group   functional  24.7 mW  35.2 mA    44.0 mA    0.749%, 0.619%  R21
one bank group   shift       6.27 mW  9.0 mA     11.2 mA    0.191%, 0.199%  R21
===============  ==========  =======  =========  =========  ==============  =====

These come from our own drop analysis (``make ir-top`` and ``make
ir-bank-group``) at the TT libraries and 0.70 V, as recorded in "Closure
after S3 and S5" (section "Own checks on the final databases") and "Bank
group: first full sign-off run" (section "S6 and S7: R21, after the closure").
The current per rail is the power divided by 0.70 V, and the same current
flows in ``VDD`` and ``VSS``. The top's figures include its four bank groups
at their own run's power. Each register file counts once, at the larger of
its Liberty power and the specification's figure. All of them are estimates.
The bank group's drop is taken with the feed points of the top's M7 straps.
With the bank group's own drop on top, the functional sums are 2.252% on
``VDD`` and 2.105% on ``VSS`` against 2.4%, and 2.814% and 2.631% at 1.25
times the workload against 3%.

Sign-off's own power check runs the functional workload only, with its
activity from the bench's throughput run and the register files at
Liberty's figure. It reads 100.5 mW for the top (S13), where it finds
the top's drop at 1.117% on VDD and 1.109% on VSS, and 16.29 mW for a
bank group (S10), where it finds 0.640% on VDD and 0.408% on VSS. After a new build
the figures are measured again with ``make ir-bank-group`` and then ``make
ir-top``, since the top takes the bank group's power from its own run.

Clocks
======

=======================  ========================  =====================  ====================
clock                    source                    period                 modes
=======================  ========================  =====================  ====================
``core_clk``             port, the core clock      1.111 ns (900 MHz)     func, capture, mbist
``hclk``                 port, the fabric clock    2.0 ns, asynchronous   func, capture, mbist
``tck``                  port                      20 ns, asynchronous    all
``scan_clk``             port                      1.0 ns (1 GHz)         shift, parking pulse
``shift_clk0`` to 4      ``wbx_shift_clocks``      5.0 ns (200 MHz)       shift
=======================  ========================  =====================  ====================

``core_clk`` clocks the core-domain flops of both levels, the register files
and the BIST engines, and ``hclk`` the AHB-Lite slave. ``hclk`` is stopped in
shift. ``scan_clk`` drives only the divider, whose five clock gates give
phases that rise 0 to 4 ns after a common ``scan_clk`` edge and stay high for
0.5 ns. ``shift_clk0`` clocks the top's core and AHB flops and
``shift_clk{g+1}`` bank group g. ``tck`` clocks the TAP, which is not scanned.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing uses
5% OCV, and 10% on the register files, whose only Liberty is typical. A plain
clock mux at the top selects the shift phase for each bank group, for the
top's core-domain flops and for its AHB-domain flops, with
``test_mode & scan_en`` as select.

Port budgets count from the mean clock arrival at the block's port registers,
as for a block whose clock the chip balances with its neighbours. The chip
therefore delivers ``core_clk`` and ``hclk`` early by the block's own
insertion delay. On T16's final database sign-off reads a mean arrival of
555 ps at SS and 314 ps at FF at the core port registers, and 539 ps at SS
and 290 ps at FF at the AHB registers (S13). A new clock tree changes these
figures.

========  =============  ===========  ===========================================
mode      ``test_mode``  ``scan_en``  clocks in use
========  =============  ===========  ===========================================
func      0              0            ``core_clk``, ``hclk``, ``tck``
shift     1              1            ``scan_clk`` and its five phases, ``tck``
capture   1              0            ``core_clk``, ``hclk``, ``tck``
mbist     0              0            ``core_clk``, ``hclk``, ``tck``
========  =============  ===========  ===========================================

``test_mode`` and ``scan_en`` are static within a mode and change only while
the tester holds the clocks low. Every sign-off mode holds them by case
analysis.

Resets
======

Each clock domain has its own active-low reset. Resets act synchronously,
except at the TAP, and the shift-clock divider has no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - applied
     - inside the block
   * - ``core_rst_n``
     - core
     - any time, low for at least 2 ``core_clk`` cycles
     - Two synchronizing flops. The top's core flops leave reset 2 edges
       after the first edge that samples it high (E0), the bank groups
       3 edges after it, and ``cr_ready`` rises in cycle E0+8.
   * - ``hresetn``
     - AHB
     - released in step with ``hclk``, as AHB-Lite requires
     - Resets the AHB-domain flops directly. A transfer in the first
       ``hclk`` cycle after release is taken.
   * - ``trst_n``
     - TAP
     - asynchronous, release timed against ``tck``
     - Puts the TAP in Test-Logic-Reset at once and loads IDCODE.

The documents set no order between the three resets, and each may be applied
alone. While the core domain is in reset, results and requests are ignored
and every AHB access to a core-domain register gets ERROR, so software waits
for ``STATUS`` bit 0 to read 0 before it reads a counter or starts BIST. The
scheduler restarts its credits when ``cr_ready`` rises. The exact cycles are
in "Squilla-WBX interface", section "Ready and reset windows".

Port budgets
============

Delays are given outside the block, maximum then minimum, against the mean
clock arrival at the port registers of the named clock. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. What is left inside at each
port is derived in "Squilla-WBX specification", section "Timing budgets".

=============================  ==================================  ============================
``squilla_wbx`` ports          func, capture, mbist                shift
=============================  ==================================  ============================
``wb_*``                       in 610 ps, 30 ps, ``core_clk``      in 2.0 ns, 0, ``shift_clk0``
``rq_*``                       in 555 ps, 30 ps, ``core_clk``      in 2.0 ns, 0, ``shift_clk0``
``op_*``                       out 500 ps, 0, ``core_clk``         out 2.0 ns, 0, ``shift_clk0``
``cr_free``, ``cr_ready``      out 445 ps, 0, ``core_clk``         out 2.0 ns, 0, ``shift_clk0``
``core_rst_n``                 in 444 ps, 0, ``core_clk``          in 2.0 ns, 0, ``shift_clk0``
AHB-Lite inputs, ``hresetn``   in 1.0 ns, 30 ps, ``hclk``          in 2.0 ns, 0, ``shift_clk0``
AHB-Lite outputs               out 1.0 ns, 0, ``hclk``             out 2.0 ns, 0, ``shift_clk0``
``scan_in``                    in 444 ps, 0, ``core_clk``          in 2.0 ns, 0, ``shift_clk4``
``scan_out``                   out 444 ps, 0, ``core_clk``         out 2.0 ns, 0, ``shift_clk0``
``tms``, ``tdi``, ``trst_n``   in 8.0 ns, 0, ``tck``               the same
``tdo``                        out 8.0 ns, 0, ``tck``              the same
``test_mode``, ``scan_en``     constant                            constant
``scan_clk``                   held low                            clock
=============================  ==================================  ============================

The reset, test and TAP ports, and every port in shift, have 40% of their
clock's period each way. ``scan_in`` feeds bank group 3 directly, whose registers the top
cannot see, so in shift its budget counts from ``shift_clk4`` at the clock pin
of ``u_bank_group3``.

The bank group's budgets count from the mean clock arrival at its own
registers.

.. list-table::
   :header-rows: 1

   * - ``wbx_bank_group`` ports
     - func, capture, mbist
     - shift
   * - ``wb_*``, ``rd_en``, ``rd_index``, ``rst_n``, ``group_id``,
       ``bist_start``
     - in 550 ps, 30 ps
     - in 2.0 ns, 1.0 ns
   * - ``test_mode``, ``scan_en``
     - in 550 ps, 30 ps
     - in 2.0 ns, 0
   * - ``scan_in``
     - in 550 ps, 30 ps
     - in 2.5 ns, 0
   * - ``rd_data``, ``cr_free``, ``err_drop``, ``bist_*``
     - out 650 ps, 0
     - out 2.0 ns, 0
   * - ``scan_out``
     - out 650 ps, 0
     - out 1.0 ns, 0

In shift every functional input of a bank group comes from the top's segment
on ``shift_clk0``, at least one phase ahead of the group's own edge, hence
the 1.0 ns minimum. The ``scan_in`` budget covers bank group 3, fed from the
ports, as well as the others, fed from the group upstream. It leaves the top
0.5 ns for its route from the port to bank group 3.

Scan
====

There are 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each chain
runs through bank groups 3, 2, 1 and 0 and then through the top's own
segment.

=====  =======================================  ==============  ================================
order  segment                                  shift clock     flops in chain k
=====  =======================================  ==============  ================================
1      bank group 3                             ``shift_clk4``  235 (236 in chains 7 and 15)
2      bank group 2                             ``shift_clk3``  as bank group 3
3      bank group 1                             ``shift_clk2``  as bank group 3
4      bank group 0                             ``shift_clk1``  as bank group 3
5      the top's own, core flops before AHB     ``shift_clk0``  242 to 252 (T16's stitch)
=====  =======================================  ==============  ================================

The bank-group lengths are those of the stitched bank group (R16 and R18
alike), as its stitch lists them in ``build/bank_group/scan_chains.txt``. The
four groups are one netlist, so all four have them. The top's segment sits
between bank group 0 and the ``scan_out`` ports, and the top's stitch writes
its lengths to ``build/top/scan_chains.txt``. The longest chain has 1,192
stages. These figures follow the stitch and move by a few flops when the top
is placed again. The TAP and the divider ring are not scanned. Every stage takes the
previous stage's QN on its scan input, so the data is inverted at every stage,
and the pattern files must follow this.

The tester follows these steps.

#. After power-up, and before the first load, it gives one ``scan_clk`` pulse
   with ``test_mode & scan_en`` low. This parks the divider, so that the next
   pulse goes to ``shift_clk0``. Only such an edge sets the divider.
#. With ``scan_clk``, ``core_clk`` and ``hclk`` low, it sets ``test_mode``
   and ``scan_en`` high. ``hclk`` stays stopped during shift.
#. It shifts at 1 GHz in whole rounds of five ``scan_clk`` pulses. Each round
   moves every chain by one bit, with the phases in the order top
   (``shift_clk0``), bank group 0, 1, 2 and 3, 1 ns apart, so a load of N
   bits takes 5N pulses. Any other count leaves the divider off phase 0 until
   the next parking pulse, and the next load shifts in the wrong order.
#. ``scan_out`` changes after the first pulse of a round, and bank group 3
   samples ``scan_in`` on the fifth. Both are timed within 40% of the 5.0 ns
   phase period, as in the budget table.
#. For capture it lowers ``scan_en`` while the clocks are low, keeps
   ``test_mode`` high, and pulses the capture clocks ``core_clk`` and
   ``hclk``.

At every boundary between segments the downstream segment shifts 1 ns before
the upstream one, so no lockup latch is needed. Each boundary has a 4 ns setup
window and a hold margin of 1 ns less the skew between the two trees. The
macros' read and write enables are held low while ``scan_en`` is high. The
full rules are in "Squilla-WBX specification", section "Scan", and
"Squilla-WBX interface", section "Scan shift". The scan shift simulation
(``make scan-sim-top``) shifts two loads through every chain of the netlists
from an unknown divider state. It passes on the final netlists of T16 and R21
(38,294 ``scan_out`` bits, 56,814 stage values).

Memory BIST
===========

March C- runs at speed on ``core_clk`` over all ten register files, with solid
and checkerboard backgrounds. A run holds ``cr_ready`` low for a window of
2,566 core cycles. Requests in the window are answered with ``op_retry``,
results already reserved are still queued, and no credit is lost. A run
destroys the macro contents. It can start in func mode, and the tester uses
the mbist mode, which has the port values of func.

From AHB:

#. Read ``STATUS`` (0x004) until bit 0, the core-reset flag, is 0.
#. Write 1 to bit 0 of ``BIST_CTRL`` (0x008). ``STATUS`` shows busy (bit 1)
   at once, with done (bit 2) and pass (bit 3) cleared.
#. Poll ``STATUS`` until done is set. Pass is set when no macro failed, and
   ``BIST_FAIL`` (0x00C) has bit b set for each failing bank b.

From the TAP:

#. Load the 4-bit instruction register with BIST (4'b1000).
#. Shift the 12-bit data register with bit 0 set, and pass Update-DR to start
   the run.
#. Capture and shift the data register until done is set. Bit 0 is busy,
   bit 1 done and bit 2+b the fail bit of bank b.

IDCODE (4'b0001) reads 32'h1A57_E001, and every other code selects BYPASS.
Registers shift least significant bit first, and ``tdo`` changes on the
falling edge of ``tck``. AHB and TAP starts that meet share a run or wait for
the next one, and each side reads a run that began after its own start. The
netlist BIST simulation (``make bist-netlist``) passes on the final netlists
of T16 and R21 with the planted faults of
``tests/cases/bist_planted_faults.txt``, a stuck bit in every macro of each
size and in one macro of each size alone.

Views
=====

``make views`` builds the hand-off set of each level in
``build/views/<design>/``, for ``squilla_wbx`` and ``wbx_bank_group``, from
the final databases, and ``make check-views`` holds each view to its
database: pin names, sides and layers, outline, the three corners, SPEF, the
SDC of each mode and the netlist's ports.

=======  =================================================  ===========================
view     contents                                           corners or modes
=======  =================================================  ===========================
GDS      routed layout, the top's with the bank group's     one
LEF      abstract: outline, pins and obstructions           one
Liberty  timing model from the extracted parasitics         SS, TT, FF, one a session
netlist  Verilog of the final database                      one
SPEF     extracted parasitics                               SS, TT, FF
SDC      constraints as in the budget tables                func, shift, capture, mbist
=======  =================================================  ===========================

The register files have no GDS in the kit and stay empty outlines, which DRC
and LVS treat as black boxes. Each Liberty corner is written in its own
session, because with several corners loaded every view takes the slow
clock-to-output. The register files' only Liberty is typical, so every corner
rests on it with a 10% derate, and its figures are estimates.

The bank group's LEF and Liberty are the ones the top was built on. The
top's abstract obstructs M1 to M9 over its outline except its pins, and
carries VDD and VSS as M9 pins. Its timing model is written in the func mode
from the port clocks, so the top's own clock insertion delay lies inside its
arcs (hold on ``wb_data[5]`` is about 465 ps at SS). The SDC files of each
mode are written out resolved. The sources in ``sdc/`` select their mode
from ``SIGNOFF_MODE`` and take the budget reference (``at_mean_arrival``)
from the sign-off command's Tcl helper, so they do not load in a tool
without it.

Sign-off status
===============

Release 1.3 (ECO 2 below) is signed off: its bank group gives SIGNOFF PASS
with ``--record`` (S27) and ``--release`` (S28), and its top, T20 after its
routed ECO (T21), with ``--record`` (S31) and ``--release`` (S32), at commit
f13751f. Its hand-off views come from ``make views`` on those two databases.
It was built step by step in the working build rather than by one ``make
signoff`` from a clean clone (runs/release.rst, "Release 1.3").

Release 1.2 (commit 313155f, runs/release.rst, "Release 1.2") is signed off:
one ``make signoff`` from a clean clone rebuilt release 1.1's two levels,
applied ECO 1 to the rebuilt top, and gave SIGNOFF PASS with ``--record`` on
the bank group (S22), the rebuilt top (S23) and the ECO (S24), and with
``--release`` on the bank group (S25) and the ECO (S26). Every own check on
the ECO's netlist passes (scan shift, four-state, BIST, physical targets,
static drop, flat timing in every mode). Its hand-off views are the ECO's
(see ECO 1 below). No item is pending.

Release 1.1 (commit 3122fb7, runs/release.rst) is signed off at both levels.
Its ``make signoff`` rebuilt both layouts from an empty build folder: the bank
group repeats R21 exactly, and the top, T18, repeats T17 through its ECO
(the same 233 top-up buffers, routing passes and 38 threshold swaps) with the
bank group's tap master in place of its own. The whole runs with
``--record`` give SIGNOFF PASS, the bank group in S16 and the top in S17
(setup +37.2 ps, hold +6.2 ps), and ``signoff run --release`` passes on both
(S18 and S19). The top's lvs ``wells`` item, open in release 1.0, passes,
since the top places the bank group's tap cell and so counts the groups' own
taps. No item is pending.

The own checks of the same ``make signoff`` pass on both final databases:
scan shift, four-state and BIST on the final netlists, physical targets, the
static drop of both workloads and flat timing in every mode at SS and FF
(hold +6.2 ps at FF, +7.2 ps in shift).

ECO 1 (release 1.2)
-------------------

For software: a write to ``CNT_CONFLICT``, ``CNT_RETRY``, ``CNT_DROP``,
``CNT_MALFORMED`` or ``CNT_COPY`` clears that counter, whatever its data,
with the wait states of an ``ERR_FLAGS`` write and ERROR while ``STATUS``
shows the core-reset flag ("Squilla-WBX interface", "Counter clear (ECO 1)").
Up to release 1.1 such a write answers OKAY at once and changes nothing, so
software that must run on both can tell them apart by writing a counter that
holds a count and reading it back. No other register, address or response
changes.

For the chip: ECO 1 changes cells and wires inside the top's core only. The
ports, pin shapes and their order, the outline, the clock tree, the scan
chains, the bank groups and every placed cell but the 557 removed are those
of the release 1.1 database under it, as the ECO's sign-off run holds
(S24, frozen). The hand-off views of release 1.2 come from the ECO's
database (``make eco1-views``, in ``build/views_eco1/``): the LEF and pins
are release 1.1's, and the top's Liberty, SPEF, netlist and GDS are new.

Release 1.2 was made by one ``make signoff`` at commit 313155f
(runs/release.rst, "Release 1.2"), which rebuilt release 1.1 from its files.
The top's placement stage does not repeat itself, and the rebuilt top under
the ECO (T19) is not the top handed off as release 1.1 (T18): it has 230
hold top-up buffers from global route instead of 233 and other routing,
with the same floorplan, ports, pins, macros and bank groups. Integration that moves from release 1.1 to 1.2 therefore takes
the whole top's views of release 1.2, not only the changed cells. Its
sign-off reads setup +39.6 ps at SS and hold +6.0 ps at FF (release 1.1:
+37.2 and +6.2 ps), 100.52 mW and static drop 1.117% VDD (release 1.1:
100.54 mW and 1.117%), SIGNOFF PASS with ``--record`` (S24) and with
``--release`` (S26); the bank group is release 1.1's, SIGNOFF PASS (S22,
S25).

ECO 2 (release 1.3)
-------------------

For software: nothing changes in the register map or the responses. Two
cases around a core reset now behave as the interface document says.

* Back-to-back reads of ``ERR_FLAGS`` or a counter after two core resets
  close together, or after ``hresetn`` followed closely by a core reset,
  each return their own register. Release 1.2 could answer every later
  access with the value of the access before it, until the bus was idle.
* A core reset just as a BIST run ends leaves done with that run's fail
  bits, or done 0. Release 1.2 could show a failing run as done and passing.

The AHB side now keeps its link to the core domain down for at least 4
``hclk`` cycles, and the TAP for 3 ``tck`` cycles. An access to
``ERR_FLAGS`` or a counter therefore waits longer while the link comes up,
after ``hresetn`` and after ``STATUS`` bit 0 falls, than release 1.2 stated;
the wait-state table of the interface ("Squilla-WBX interface",
"Transfers") gives release 1.3's figures.

For the chip: the top is laid out again from release 1.1's RTL with the
patches of ECO 1 and ECO 2, with the same floorplan, ports, pins, macros
and bank groups, but other placement, scan stitching and routing.
Integration will take the whole top's views of release 1.3. The bank group
is release 1.1's.
