==============================
Top level: first placement
==============================

These runs took ``squilla_wbx`` through synthesis, floorplan, power grid and
placement at the 1.111 ns core clock, with the bank groups as abstracts of the
placed bank group (LEF with the reserved M6 bands open, and Liberty views
written one corner a session). Those views carry no clock tree or routing, so
every figure that crosses a bank group is an estimate. 4 threads throughout.

T1: synthesis
=============

ORFS synthesis at the WC corner with LVT, RVT and SLVT, an empty adder map and
DFFHQx4 in the dont-use list. The bank group is a black box. Two faults of the
first attempts:

* ``rtl/wbx_regfile_64x64.sv:12:3: error: unknown module 'fakeregfile_64x64'``.
  The front end elaborates the black-boxed bank group too, so its macro needs
  a Liberty view in the top's synthesis.
* ``[ERROR STA-0171] build/top/synth.v line 117426, syntax error``. The
  black-box instances carried the partition's parameters, loop indices
  included. ``flow/top/synth_canonicalize.tcl`` drops them.

ABC had also merged the six clock muxes and their select into shared gates.
``keep_hierarchy`` on ``wbx_clock_mux`` keeps each one a mux of its own. The
top's own logic came to 18,727 cells (plan 17,000, +10%), 3,972 of them flops
and 4,090 (21.8%) SLVT.

T2: first placement, constraint faults
======================================

The first placement ended at::

    worst slack max -135.5   tns max -2331.0   (23 endpoints)

None of the failing paths was functional:

* ``scan_en (input port clocked by core_clk) -> u_bank_group3`` at -135.5 ps,
  and clock-gating checks at the clock muxes. The flow mode timed the test
  controls at the functional budget. They now take the shift budget, 40% of
  5 ns, against ``shift_clk4``, because they change only while the tester
  holds the clocks.
* ``u_bist_control.tap_bist_fail[4] -> u_tap.fail[4]  max_delay  -117.7``. The
  crossing bound read the period of a generated clock before the timer had
  set it, and got 0. The bounds now come from the SDC's own period table.

Global placement also ran more than twelve routability iterations at 13.8%
overflowed tiles without gain. The overflow sits where the buses cross the
bank groups on the reserved M6 bands, which global placement cannot relieve,
so the routability-driven mode is off. Routing over the bands is judged at
global route.

T3: placement
=============

Bank group views from the placed bank group at WQ_DEPTH 21 (63.45 x 126.9 um).
Die 524.88 x 262.44 um, gap between stacked groups 4.32 um, margin 2.16 um,
1,320 crossing tracks a side (a third of M6). Placement took 25.6 min, of
which global placement 434 s and ``repair_design`` (7,092 buffers on 1,297
long nets) most of the rest.

.. list-table:: Before and after
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF, ideal clocks)
   * - T2 after repair
     - -135.5 ps
     - -2,331 ps
     - -496 ps
   * - T3 global placement
     - -18.3 ps
     - -28.9 ps
     - -8.3 ps
   * - T3 after repair
     - +20.7 ps
     - 0
     - -8.3 ps
   * - T3 detailed placement
     - +24.7 ps
     - 0
     - -8.4 ps

The worst setup path is between shift phases (``u_bank_group3`` on
``shift_clk3`` to the drop counter on ``shift_clk4``, +24.7 ps), which exists
only while the flow leaves ``scan_en`` free. The worst core-clock path runs
from a bank group's ``err_drop`` through the drop popcount and adder, +146.9 ps,
with 324 ps of clock-to-output in the placed view and 190 ps of wire to the
south centre. Hold at FF is left to the clock tree stage, where it is repaired
with propagated clocks. After placement the top holds 23,422 cells (6,509
buffers, 15.2% SLVT) and 9,193 taps, with the spine at about 4% density.

``signoff run --early`` on the placed database passed lock, taps, exceptions,
constrained (20 of 20) and sdc (41 of 41).

Not run here: clock tree, routing and the full sign-off. The bank-group views
in these runs are from its placement, at WQ_DEPTH 21. The bank group has
since moved to WQ_DEPTH 20 and is smaller, so the top's outline shrinks at
the next run.

T4: global route of the T3 placement
====================================

A scratch session on the T3 database ran ``global_route -allow_congestion``
to judge the bus crossings over the bank groups before any routing stage
exists. With the stock layer adjustment of 0.25 on M2 to M7 it was still in
extra iterations after 50 minutes. Five iterations (2 min 20 s) gave::

    M4  15039  M6  3646  M2  2334  M7  1035   Total overflow 22110

The overflow sat over the bank groups, two thirds of it in gcells of zero
capacity, and at the spine's east edge, on ``op_data``, ``wb_data`` and
``wb_tag``. Every west and east pin lies on a reserved band (1,535 of 1,535
clear of the M6 obstructions), so the router had pushed the buses out of the
bands. A band derated by a quarter leaves about 990 tracks a side for 732 west
and 803 east signals, 74% and 81%. The bands carry only straight crossings, so
M6 now has no adjustment and the other layers keep 0.25.

.. list-table:: Global-route overflow of the T3 placement
   :header-rows: 1

   * - setting
     - iterations
     - M6
     - M7
     - total overflow
     - runtime
   * - adjustment 0.25
     - 5
     - 3,646
     - 1,035
     - 22,110
     - 2 min 20 s
   * - M6 at 0
     - 5
     - 268
     - 1,281
     - 5,952
     - 2 min 20 s
   * - M6 at 0
     - 30
     - 128
     - 832
     - 1,031
     - 24 min 46 s

What is left is mostly vertical jogs of ``op_data`` on M7 over the east bank
groups, where the 5.4 um supply straps cut M7's capacity, and 24 crossings
through the gap between the west groups, at most 2 a gcell. Detailed routing
was not tried on it.

T5 and T6: placement on the bank group's clock-tree views
=========================================================

With views taken from the bank group's clock-tree database, every arc of the
view carries the group's own 199 ps of tree (SS), which placement read as
skew (-194 ps). Until the top's tree exists, placement credits the groups'
clock pins with that insertion delay, read from the bank group's database; the
SDC is unchanged and sign-off reads the built tree. The die is now
505.44 x 252.72 um with 1,264 reserved M6 tracks a side. A clean rerun (T6,
21.2 min) gave setup +24.8 ps at SS with TNS 0 and hold -7.8 ps at FF before
the clock tree (the FP register files' write data against their 50 ps hold),
23,518 cells with 6,605 buffers and 15.2% SLVT. ``signoff run --early`` on the
placed database passed lock, taps, exceptions, constrained (33 of 33) and sdc
(41 of 41), now with paths through the bank groups' views judged.
