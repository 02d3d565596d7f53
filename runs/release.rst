================
Release rebuilds
================

Each release comes from ``make signoff`` in a clean clone with an empty
``build/``, run as a new user would with a fresh home folder.

Release 1.3
===========

Release 1.3 is release 1.1's RTL with the patches of ECO 1 and ECO 2, and its
top is laid out anew from the patched sources. Its bank group (R21 rebuilt)
and its top (T20 through the routed ECO of commit f13751f, T21) give SIGNOFF
PASS with ``--record`` (S27, S31) and with ``--release`` (S28, S32). Unlike
releases 1.1 and 1.2 it was not made by one ``make signoff`` from a clean
clone, but step by step in the working build, while the flow's scripts were
mended: make reran each stage whose inputs changed, and the stages from the
routed ECO on ran by hand or by single make targets, as below.

Steps
-----

* The bank group (``make bg-gds bg-views bg-image``, 23:04 to 23:52 UTC on
  2026-12-23) repeats R21 exactly. ``signoff run --record`` (S27) and
  ``--release`` (S28) give SIGNOFF PASS with 28 and 29 checks, setup +10.7
  ps and hold +9.9 ps, as S22 and S25.
* The top from the patched sources, T20. The first start, at commit c443b26,
  stopped at global route on DPL-0033: the setup repair had added five
  buffers and nothing legalised them, since earlier tops had needed none
  there. With the repair legalised and routed (commit 132de6f), the stage
  ended with no overflow, no hold top-up buffer and one setup miss, -9.1 ps
  at SS, a shift-mode path from bank group 3's ``err_drop`` to
  ``u_conflict_counters.drop_increment[2]``. Detailed routing took 93 minutes
  on 12 threads (11,928, 1,750, 1,191, 46, 16, 16, 2, 2 and 0 violations).
  Placement mirrored 5,722 instances.
* The routed ECO read setup +26.7 ps at SS and hold -7.8 ps at FF in the
  flow's merged mode, with 20 pins over a slew or capacitance limit. Its
  threshold swaps took hold to -1.9 ps and the pins to 18: 99 swaps, among
  them the setup swap that the stage gained for the shift-mode path and the
  driver swap for over-limit loads. The 18 pins are the far loads of one
  BUFx10 net with 48 loads; the driver's SL flavor took them from 321 to 334
  ps down to 321 to 328 ps. The hold miss is the ``core_rst_n`` input to its
  synchronizer's first flop, whose input buffer has no slower flavor that
  setup allows.
* The top's first whole sign-off run (S29) stopped after its crossings check
  failed: stitching by place ended two of T20's chains on
  ``u_ahb_regs.access_select[1]`` and ``u_ahb_regs.hrdata[0]``, and the
  qualified entry of the access fields took the first of them before the
  scan_out entry could. With the scan_out entry first, a crossings-only run
  passed 19 of 19, and S30 ran whole.

The steps that ran as make targets, in ``build/signoff_steps/summary.txt``
(the layouts before them ran by hand, as above; the bank group's two
sign-off runs ran from 23:56 to 00:15 before the file was begun, and their
lines were written into it by hand; the first ``signoff-top``, S29, was
stopped and left no line)::

    steps at commit 97f028f plus working changes, from 2026-12-24 02:42 UTC
    signoff-bank-group   ok          7 min
    release-bank-group   ok          8 min
    scan-sim-bank-group  ok          0 min
    targets-bank-group   ok          0 min
    ir-bank-group        ok          2 min
    views                ok         11 min
    scan-sim-top         ok          8 min
    four-state-netlist   ok          2 min
    bist-netlist         ok          3 min
    targets-top          ok          0 min
    flat-timing          FAILED      3 min
    signoff-top          FAILED     40 min

S30 verdict and failures::

    S27 SIGNOFF PASS wbx_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    S28 SIGNOFF PASS wbx_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S30 SIGNOFF FAIL squilla_wbx (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 18 pins over; worst _23756_/A2 0.3283 ns (at most 0.32), _23803_/B1 0.3282 ns (at most 0.32)
    fail slew/func/FF: 19 pins over; worst _23756_/A2 0.3351 ns (at most 0.32), _23803_/B1 0.3349 ns (at most 0.32)
    fail hold/func/FF: -0.00076 ns (at least 0), core_rst_n to u_reset_sync.stage1$_DFF_P_/D; 1 of 10572 endpoints miss, by 0.00076 ns in all
    fail port_skew/func/SS/core_clk: 0.066253 ns (at most 0.05555), cr_free[2]$_SDFF_PN0_/CLK at 0.6206, mean 0.5544; 4 of 1544 port registers over

The slew and hold items fail alike in every mode, and port skew in func,
capture and mbist at SS and TT. S30 read setup +9.8 ps at SS and 100.37 mW,
and its mutants check caught 28 of 30 mutants and 19 of 20 in control logic
(2 more equivalent); routing, DRC, LVS, power, static drop, crossings, equiv,
bench, coverage and gate simulation pass. No ``--release`` run was made on
T20, since its recorded run fails.

Own checks on T20 and R21, from the same build: the hand-off views (17 and
18 items), scan shift (16 chains, longest 1,191 stages, 38,243 scan-out
bits), four-state (6,309 cycles, 0 unknown samples), BIST with the five
planted-fault runs and the physical targets (SLVT 11.1%, hold buffers 7.12%)
pass. Flat timing stops at its first miss, hold -0.8 ps at FF in func on the
same ``core_rst_n`` path. The top's static drop with the functional workload
passes (1.503% VDD and 1.486% VSS, 1.879% and 1.857% at 1.25 times), and so
does the shift workload's (0.380% and 0.375%); ``ir-top`` ended after the
summary above was copied, ok in 21 minutes. ``--record`` wrote S30's figures
for the top into ``runs/signoff.csv`` though the run failed; S31's have
replaced them since, and S32 compared them. The bank group's are S27's,
equal to S22's.

T20 did not pass, so its routed database went through the routed ECO again,
with delay buffers (``TOP_ECO_BUFFERS=1``, now the default) and two steps
that the stage gained at commit f13751f, started by hand at 05:19 UTC on
2026-12-24 with nothing else running (12 threads):

* Port register clocks. Sign-off's port skew compares each register on a
  port path with the mean clock arrival of all the core clock's 3,821
  registers. The stage computes both from the netlist (1,544 port registers,
  as sign-off counts) and holds them to 5% of the period less 8 ps, 47.6 ps.
  ``clkbuf_leaf_139_clk_regs``, 100 um from the buffer that drove it, took
  ``cr_free[1]`` to ``[3]`` to 68 ps after the mean; it was moved to the
  nearest net of the same depth below the same clock mux,
  ``clknet_5_1_0_clk_regs``, 50.6 um away. The leaves of ``g_result[6]``,
  ``g_result[7]`` and ``g_fp_result[7]``, up to 62 ps before the mean, took
  the R flavor, 14 swaps, each timed on the routed parasitics read again.
* Far loads. The 23 loads of ``net13059`` over 90% of the slew limit went
  behind one BUFx6f at their centre.

With 99 further threshold swaps and 53 hold buffers, 89 nets were routed
again: 437, 318, 308 and 0 violations, 45 minutes of detailed routing (35.8
GB at its peak), 55 minutes for the stage. The flow then read setup +27.6
ps, hold +4.7 ps at SS and +4.5 ps at FF, no pin over a slew or capacitance
limit and a largest port-register offset of 47.6 ps
(``build/top/reports/6_final_summary.rpt``)::

    threshold swaps 113
    eco buffers     yes
    nets rerouted   89
    setup wns slow  26.7 ps routed, 27.6 ps final
    hold wns slow   -4.4 ps routed, 4.7 ps final
    setup wns fast  231.0 ps routed, 231.5 ps final
    hold wns fast   -7.8 ps routed, 4.5 ps final
    port clock      largest offset 47.6 ps, target 47.6 ps, 0 late and 2 early leaves
    leaves moved    1
    far buffers     1
    electrical      20 before, 0 after
    drc violations  0
    cells           28823
    cell area       3904.1 um2
    hold buffers    282.3 um2 (7.23 % of cell area)
    cells R         13874 (48.1 %)
    cells L         11741 (40.7 %)
    cells SL        3208 (11.1 %)

``make top-gds top-image`` streamed the GDS and drew the picture, and ``make
readme-picture`` copied it to runs/top20_routed.png.

The steps after it, each a make target started by hand in the working build
(the make targets were run with ``-o build/sources/src/.patched``, since the
patched copy's time stamp was newer than its unchanged files')::

    from 06:27 UTC, two lanes side by side
    signoff-top          ok         36 min   S31
    flat-timing          ok          9 min   after S31
    release-top          ok         32 min   S32, after flat-timing
    views                ok          8 min
    scan-sim-top         ok          9 min
    four-state-netlist   ok          2 min
    bist-netlist         ok          2 min
    targets-top          ok          0 min
    ir-top               ok         18 min

S31 and S32::

    S31 SIGNOFF PASS squilla_wbx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    S32 SIGNOFF PASS squilla_wbx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S31 read setup +8.3 ps at SS (func, ``wb_valid[7]`` to ``g_result[7]``'s
clock gate) and hold +5.8 ps at FF in func (+5.2 ps in shift), port skew
45.9 ps at SS against 55.55 (``g_result[6].data_q[48]``, 0 of 1,544 port
registers over), a worst slew of 0.3149 ns against 0.32 and 100.37 mW; its
mutants check caught 28 of 30 and 19 of 20 in control logic, and lines and
branches were covered to 98.3% and 92.4%. 29,043 cells were placed, 3,913.7
um2.

Own checks on T21 and R21: the hand-off views (17 and 18 items), scan shift
(16 chains, longest 1,191 stages, 38,243 scan-out bits, 0 errors),
four-state (6,309 cycles, 0 unknown samples), BIST with the five
planted-fault runs, the physical targets (SLVT 11.0%, hold buffers 7.21%)
and the static drop (functional 1.503% VDD and 1.486% VSS, 1.879% and 1.857%
at 1.25 times; shift 0.380% and 0.375%) pass. Flat timing across both levels
on S31's and S27's parasitics passes in every mode: func, capture and mbist
setup +8.4 ps and hold +24.3 ps at SS, hold +5.8 ps at FF; shift setup +60.9
ps, hold +20.5 ps at SS and +5.8 ps at FF.

Wait states while the link comes up
-----------------------------------

Runs of the link-wait bench (verification notes, "Wait states while the link
comes up") at commit 05cb994, on the release RTL (release 1.1's RTL with the
patches of ECO 1 and ECO 2) unless named otherwise. None of them changes the
layout: they measure the interface's wait-state table, whose rows for the
first access after ``hresetn`` and for the access right after ``STATUS`` bit
0 falls now give these figures.

W1, ``make link-waits`` (one thread, 2 min 43 s)::

    first access after hresetn: 12 to 12 wait states (most: hresetn of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0,        core reset alone: 72 cases, 7 to 8 wait states (most: core reset of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0, core reset near hresetn: 1389 cases, 7 to 11 wait states (most: hresetn of 1 cycles, core reset of 1 cycles 2 core cycles after its release, phase 1, mask 0)
    access right after STATUS bit 0 reads 0,         two core resets: 864 cases, 6 to 10 wait states (most: core reset of 1 cycles, then one of 1 cycles 9 core cycles after its release, phase 0, mask 0)
    accesses answered ERROR on the flag of a later reset, not measured: 160
    hresetn cases whose flag was seen only while hresetn was low, not measured: 351
    LINK WAITS PASS

W2, ``make link-waits-chip LINK_WAITS_JOBS=13`` (55 runs, 13 min)::

    all runs, hresetn: 12 to 16 wait states (most: hresetn of 4 cycles, phase 0, mask 30)
    all runs, core reset alone: 7 to 12 wait states (most: core reset of 4 cycles, phase 1, mask 31)
    all runs, core reset near hresetn: 7 to 15 wait states (most: hresetn of 6 cycles, core reset of 2 cycles 3 core cycles after its release, phase 1, mask 31)
    all runs, two core resets: 6 to 14 wait states (most: core reset of 1 cycles, then one of 1 cycles 9 core cycles after its release, phase 3, mask 14)
    LINK WAITS CHIP PASS: 55 of 55 runs pass

W3, ``make link-waits-release-1.2``, release 1.2's RTL (release 1.1's RTL
with ECO 1's patch only), where the bench must fail; 40 errors, all on the
first access after ``hresetn`` (8 wait states after 4 to 8 cycles, 9, 10 and
11 after 3, 2 and 1 cycles)::

    first access after hresetn: 8 to 11 wait states (most: hresetn of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0,        core reset alone: 72 cases, 7 to 7 wait states (most: core reset of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0, core reset near hresetn: 1393 cases, 5 to 9 wait states (most: hresetn of 1 cycles, core reset of 1 cycles 3 core cycles after its release, phase 1, mask 0)
    access right after STATUS bit 0 reads 0,         two core resets: 864 cases, 6 to 9 wait states (most: core reset of 1 cycles, then one of 1 cycles 10 core cycles after its release, phase 4, mask 0)
    LINK WAITS FAIL: 40 errors

Against release 1.2's stated figures (8 to 11 after ``hresetn``, up to 7
right after ``STATUS`` bit 0 has read 0, 11 in the chip), release 1.3 waits
12 after ``hresetn``, 8 after a core reset that found the link up, and up to
11 where the core reset came close to another reset. Release 1.2's RTL
itself waited up to 9 in those last cases. The first release 1.3 interface
gave "up to 9" (14 in the chip) for the ``STATUS`` row, which W1 and W2 show
to be short. The row was split in two, with W1's 7 or 8 (13) for a core reset
that found the link up and up to 11 (16) for one close to another reset; the
first line now gives up to 8 (W4 to W8 below).

A trace of one 11-wait case (``hresetn`` of 1 cycle, a core reset of 1
cycle 2 core cycles after the release), made with a copy of the bench that
printed the link's signals every cycle and not kept, showed why: link down
fell once the hold after the
release had ended, one cycle before the AHB side saw the core reset's flag;
the flag raised it again, so the hold started anew, and the access that
followed ``STATUS`` bit 0's fall waited 3 edges for it. The core side's
short link-ready pulse that answered the brief fall reached the AHB side
while link down was held again, and was not taken for the link coming up,
as ECO 2 intends.

Runs W4 to W8 are at commit 8d07c3d. Up to that commit the bench ran
``core_clk`` at 1.112 ns, not 1.111: its half period of 0.5555 ns rounds to
556 ps at the bench's 1 ps precision, so 9 core cycles took 10.008 ns against
5 ``hclk`` cycles of 10 ns, and W1 to W3 met the edges at alignments that
drifted by 8 ps every 10 ns, not at nine fixed ones. From 8d07c3d the core
clock is 555 ps high and 556 ps low, and the alignment drifts by 1 ps every
10 ns. The commit also adds ``+hclk_period_ps`` (so that every case starts
at another alignment), ``+gap=N`` (the access N idle cycles after the
``STATUS`` read that shows bit 0 as 0, rather than in its data phase) and a
check that no OKAY access waits fewer than 5 in simulation.

W4, ``make link-waits`` (one thread, about 3 min)::

    first access after hresetn: 12 to 12 wait states (most: hresetn of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0,        core reset alone: 72 cases, 7 to 8 wait states (most: core reset of 1 cycles, phase 0, mask 0)
    access right after STATUS bit 0 reads 0, core reset near hresetn: 1391 cases, 7 to 11 wait states (most: hresetn of 1 cycles, core reset of 1 cycles 2 core cycles after its release, phase 4, mask 0)
    access right after STATUS bit 0 reads 0,         two core resets: 864 cases, 6 to 10 wait states (most: core reset of 1 cycles, then one of 1 cycles 9 core cycles after its release, phase 1, mask 0)
    LINK WAITS PASS

W5, ``make link-waits-drift`` (14 runs, 8 side by side, 7 min; ``hclk``
2000, 1997, 2003 and 2011 ps; ``gap0`` the access in the ``STATUS`` read's
data phase, ``gap1`` one idle cycle after it; ``chip`` runs with
``+chip=31 +random=PERIOD``)::

    sim_2000_gap0: hresetn 12 to 12; core reset alone 7 to 8; core reset near hresetn 7 to 11; two core resets 6 to 10
    sim_2000_gap1: hresetn 12 to 12; core reset alone 6 to 7; core reset near hresetn 6 to 10; two core resets 5 to 9
    sim_1997_gap0: hresetn 12 to 12; core reset alone 7 to 8; core reset near hresetn 7 to 11; two core resets 6 to 10
    sim_1997_gap1: hresetn 12 to 12; core reset alone 6 to 7; core reset near hresetn 6 to 10; two core resets 5 to 9
    sim_2003_gap0: hresetn 12 to 12; core reset alone 7 to 8; core reset near hresetn 7 to 11; two core resets 6 to 10
    sim_2003_gap1: hresetn 12 to 12; core reset alone 6 to 7; core reset near hresetn 6 to 10; two core resets 5 to 9
    sim_2011_gap0: hresetn 12 to 12; core reset alone 7 to 8; core reset near hresetn 7 to 11; two core resets 6 to 10
    sim_2011_gap1: hresetn 12 to 12; core reset alone 6 to 7; core reset near hresetn 6 to 10; two core resets 5 to 9
    chip_1997_gap0: hresetn 12 to 15; core reset alone 7 to 11; core reset near hresetn 7 to 14; two core resets 7 to 14
    chip_1997_gap1: hresetn 12 to 15; core reset alone 6 to 10; core reset near hresetn 6 to 13; two core resets 5 to 14
    chip_2003_gap0: hresetn 12 to 15; core reset alone 7 to 11; core reset near hresetn 7 to 15; two core resets 6 to 14
    chip_2003_gap1: hresetn 12 to 15; core reset alone 6 to 10; core reset near hresetn 6 to 14; two core resets 5 to 13
    chip_2011_gap0: hresetn 12 to 16; core reset alone 7 to 11; core reset near hresetn 7 to 16; two core resets 7 to 14
    chip_2011_gap1: hresetn 12 to 16; core reset alone 6 to 10; core reset near hresetn 6 to 15; two core resets 6 to 15
    LINK WAITS DRIFT PASS: 14 of 14 runs pass

W6, ``make link-waits-chip LINK_WAITS_JOBS=12`` (55 runs, 17 min)::

    all runs, hresetn: 12 to 16 wait states (most: hresetn of 1 cycles, phase 2, mask 14)
    all runs, core reset alone: 7 to 12 wait states (most: core reset of 4 cycles, phase 1, mask 31)
    all runs, core reset near hresetn: 7 to 15 wait states (most: hresetn of 2 cycles, core reset of 1 cycles 4 core cycles after its release, phase 2, mask 31)
    all runs, two core resets: 6 to 15 wait states (most: core reset of 4 cycles, then one of 1 cycles 6 core cycles after its release, phase 8, mask 30)
    LINK WAITS CHIP PASS: 55 of 55 runs pass

W7, ``make link-waits-release-1.2`` (one thread, 4 min): as W3, 40 errors,
all on the first access after ``hresetn`` (8 after 4 to 8 cycles, 9, 10 and
11 after 3, 2 and 1 cycles); a core reset alone 7, near ``hresetn`` 5 to 9,
two core resets 6 to 9.

W8, the new lower bound seen to fail: a copy of the bench with the least
set to 6 instead of 5 (made with ``sed`` in
``build/link_waits/least``, not kept), run with ``+gap=1``, ended ``LINK
WAITS FAIL: 48 errors``, each a case of two core resets 8 or 9 core cycles
apart that waited 5, "at least 6 expected".

With the access in the data phase of the ``STATUS`` read that shows bit 0 as
0, a core reset that found the link up waited 7 or 8 at every ``hclk``
period; with the access one idle cycle later, 6 or 7. The row of the
interface's table gives "up to 8" (13 in the chip), which holds for both;
the least of any OKAY access is the 5 of the sentence under the table, which
W5 reached with two core resets and the access a cycle after the read. The
chip model stayed within 13 for that row (at most 12 in W6, 11 in W5) and
reached 16, the chip figure, close to an ``hresetn`` (W5, 2011 ps).

No run waited 6 for a core reset alone with the access in the read's data
phase. Two runs of W5's settings with ``+verbose`` (2003 and 2011 ps, gap 0,
logs not kept) gave per reset length: 1 to 5 cycles 8, 6 cycles 7 or 8 (7 in 4
of 9 cases at 2003 ps, 5 of 9 at 2011 ps), 7 and 8 cycles 7. From the RTL:
after a reset of 7 or 8 cycles the 4-cycle hold has ended when ``STATUS`` bit
0 falls, so link down falls at the edge that takes the address phase of the
first ``STATUS`` read that shows 0, one edge before the access's address
phase. From there each crossing into the core domain and the core's answer
take three core edges, 2.2 to 3.3 ns, which at these clocks always end between
the same two ``hclk`` edges, and each crossing back takes two ``hclk`` edges,
so the access waits 7 at every alignment. A shorter reset can leave the hold
running past bit 0's fall, and then the access waits 8.

W9, a probe at commit 0676927, not a make target: the bench as built by
``link-waits-drift`` run alone with ``+hclk_period_ps=2003 +gap=2
+verbose`` (log in ``/tmp``, not kept). It ended ``LINK WAITS FAIL: 18
errors``, each a case of two core resets (1 and 1, or 4 and 1 cycles, the
second 6 to 10 core cycles after the first's release) that waited 12, "at
most 11 expected". A trace of one of them (a copy of the bench that printed
the AHB side's link signals each cycle, not kept) showed the second reset's
flag seen for one cycle in the gap, after the ``STATUS`` read that showed
bit 0 as 0 and before the access's address phase: link down rose again at
that address phase, so the access waited as the first access after
``hresetn`` does. Such an access follows a reset that no read showed, which
no row of the table describes; the under-table figure, 12 at most for any
OKAY access, holds. Commit 17dd510 makes the bench count these accesses
apart and check them against 5 to 12 (17 in the chip), and adds ``+gap=2``
to ``link-waits-drift``. The same can happen at ``+gap=1``, where W5 measured
such accesses in their groups; W10 counts them apart, at most 8 in
simulation and 15 with the chip model.

W10, ``make link-waits-drift`` at commit 17dd510 (21 runs, 8 side by side,
11 min). The runs with ``gap0`` and ``gap1`` gave W5's figures, except that
``chip_1997_gap1`` and ``chip_2011_gap1`` now give two core resets 5 to 13
and 6 to 13 (14 and 15 in W5, now counted apart). The runs with ``gap2``
and the totals::

    sim_2000_gap2: hresetn 12 to 12; core reset alone 5 to 6; core reset near hresetn 5 to 9; two core resets 5 to 8
    sim_1997_gap2: hresetn 12 to 12; core reset alone 5 to 6; core reset near hresetn 5 to 9; two core resets 5 to 8
    sim_2003_gap2: hresetn 12 to 12; core reset alone 5 to 6; core reset near hresetn 5 to 9; two core resets 5 to 8
    sim_2011_gap2: hresetn 12 to 12; core reset alone 5 to 6; core reset near hresetn 5 to 9; two core resets 5 to 8
    chip_1997_gap2: hresetn 12 to 15; core reset alone 5 to 9; core reset near hresetn 5 to 12; two core resets 5 to 12
    chip_2003_gap2: hresetn 12 to 15; core reset alone 5 to 9; core reset near hresetn 5 to 13; two core resets 5 to 11
    chip_2011_gap2: hresetn 12 to 16; core reset alone 5 to 9; core reset near hresetn 5 to 14; two core resets 5 to 11
    all runs, hresetn: 12 to 16 wait states (most: hresetn of 2 cycles, phase 2, mask 31)
    all runs, core reset alone: 5 to 11 wait states (most: core reset of 2 cycles, phase 1, mask 31)
    all runs, core reset near hresetn: 5 to 16 wait states (most: hresetn of 1 cycles, core reset of 1 cycles 4 core cycles after its release, phase 2, mask 31)
    all runs, two core resets: 5 to 14 wait states (most: core reset of 1 cycles, then one of 1 cycles 13 core cycles after its release, phase 0, mask 31)
    LINK WAITS DRIFT PASS: 21 of 21 runs pass

Accesses after a later reset's flag that no ``STATUS`` read showed, per run
(count, and most wait states)::

    sim_1997_gap1: 8, at most 8 wait states
    sim_1997_gap2: 66, at most 12 wait states
    sim_2000_gap1: 12, at most 8 wait states
    sim_2000_gap2: 71, at most 12 wait states
    sim_2003_gap1: 15, at most 8 wait states
    sim_2003_gap2: 82, at most 12 wait states
    sim_2011_gap1: 12, at most 8 wait states
    sim_2011_gap2: 65, at most 12 wait states
    chip_1997_gap1: 3, at most 14 wait states
    chip_1997_gap2: 24, at most 14 wait states
    chip_2003_gap1: 1, at most 8 wait states
    chip_2003_gap2: 18, at most 16 wait states
    chip_2011_gap1: 3, at most 15 wait states
    chip_2011_gap2: 27, at most 16 wait states

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1 (a write to a counter clears it),
made by one ``make signoff`` at commit 313155f: it rebuilt release 1.1's two
levels from the committed files, applied the ECO to the rebuilt top as a
scripted stage, and signed off the bank group, release 1.1's top and the ECO.
Every step passed, and the ECO's configuration and the bank group give
SIGNOFF PASS with ``--record`` and with ``--release``.

Timeline
--------

One start, in a clean clone of commit 313155f at
/var/cache/squilla-wbx/release/main, with a fresh home folder, nothing
built beforehand and a copy of the lock beside the clone from the start
(``build/signoff_steps/summary.txt``)::

    make signoff at commit 313155f, started 2026-12-23 08:04 UTC
    bg-gds               ok         50 min
    bg-views             ok          1 min
    bg-image             ok          0 min
    top-gds              ok         77 min
    top-image            ok          0 min
    eco1-gds             ok         37 min
    eco1-frozen          ok          0 min
    eco1-image           ok          0 min
    signoff-bank-group   ok          7 min
    eco1-views           ok          7 min
    scan-sim-bank-group  ok          0 min
    eco1-scan-sim        ok          5 min
    eco1-four-state      ok          1 min
    eco1-bist            ok          1 min
    targets-bank-group   ok          0 min
    eco1-targets         ok          0 min
    ir-bank-group        ok          1 min
    eco1-ir              ok         12 min
    signoff-top          ok         22 min
    signoff-eco1         ok         24 min
    release-bank-group   ok          8 min
    release-eco1         ok         23 min
    eco1-flat-timing     ok          8 min
    0 of 23 steps failed, 257 min in all

The runs lane (``signoff-*``, ``release-*``, ``eco1-flat-timing``) and the
checks lane (``eco1-views`` to ``eco1-ir``) ran side by side after
``eco1-image``; the lines are in the order in which the steps ended. Beside
the start ran, from 11:30 to 11:46 while the runs lane was in
``signoff-eco1``, one CI dry run (``.ci/run`` in another clean clone at
313155f with an empty home folder, at the lowest priority): 11 of 11 steps
passed in 16 minutes. Nothing else ran; document work beside it read files
only. The flow's stages run on a fixed number of threads (bank group 8, top
6, detailed routing and the ECO's stages 12), and the sign-off runs on 10.

No step ran twice and none failed. ``eco1-frozen`` wrote
``signoff/squilla_wbx_eco1.frozen.toml`` from this build's stage and the
file came out equal to the committed one: the 19 cells that the flow
inserted and the ECO removes have the same names in this top as in T18.

Databases
---------

* Bank group: repeats R21 exactly (detailed routing 14,237, 4,006, 3,506,
  230, 10 and 0 violations; setup +10.7 ps and hold +6.8 ps at FF in the
  flow; sign-off figures equal S14's and S16's).
* Top, T19: not T18, the top of release 1.1, but T16 again. Placement
  mirrored 5,934 instances, as in release 1.1, yet the global route's hold
  top-up took 230 buffers (batches of 228 and 2) where T18 took 233, with
  setup +8.3 ps at SS and hold +3.0 ps at FF; detailed routing repeated T16's
  passes exactly (12,547, 1,612, 1,125, 22, 9, 9, 1, 1 and 0 violations,
  57 minutes on 12 threads), and the routed ECO made 41 threshold swaps and
  rerouted no net, 28,592 cells and 3,895.8 um2, as T16 after its ECO and the
  clean start at commit 14c01e3 did. So the top's placement still does not
  repeat itself (see Repeatability under release 1.1), and the mirror count
  of the placement stage alone does not tell which top a start will give.
  Release 1.2's figures come from T19 as built in this start.
* ECO, X5 (on T19): 173 changed endpoints, 732 cone cells and 26 hold
  buffers added (758 cells), 557 dead cells removed (565 in the release's
  synthesized netlist), 0 moved, new cells at most 1.2 um from their starts;
  the 99 nets of the committed marker list were all found and 67 had wires
  to lose; the router converged in one attempt (1,037, 246, 208, 4, 4 and 0
  violations, 32 minutes), so the DRT-1231 retry again did not run. Flow
  figures: setup +56.8 ps at SS, hold -0.0 ps at FF (-0.3 ps in T19 itself),
  sign-off +6.0 ps. runs/eco1_routed.png is this database's picture.

Sign-off runs
-------------

S22 to S26, all in this start, verdict lines::

    S22 SIGNOFF PASS wbx_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    S23 SIGNOFF PASS squilla_wbx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    S24 SIGNOFF PASS squilla_wbx_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    S25 SIGNOFF PASS wbx_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S26 SIGNOFF PASS squilla_wbx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

S22, S23 and S24 ran with ``--record``; S25 and S26 with ``--release``,
which compared the lock and the recorded figures. This time the lock lay
beside the clone from the start, so the recorded runs compared it too.
runs/signoff.csv holds the figures of S22, S23 and S24.

.. list-table:: Release 1.1 and the ECO on its databases against release 1.2
   :header-rows: 1

   * - figure
     - 1.1 (T18): S17; ECO X4: S20
     - 1.2 (T19): S23; ECO X5: S24
   * - top setup at SS, hold at FF
     - +37.2 ps, +6.2 ps
     - +41.5 ps, +6.2 ps
   * - top power, drop, cell area
     - 100.54 mW, 1.117%, 3,903.7 um2
     - 100.51 mW, 1.117%, 3,905.3 um2
   * - ECO setup at SS, hold at FF
     - +36.9 ps, +5.9 ps
     - +39.6 ps, +6.0 ps
   * - ECO power, drop
     - 100.54 mW, 1.117%
     - 100.52 mW, 1.117%
   * - ECO cells, cell area
     - 29,004, 3,919.0 um2
     - 29,011, 3,920.7 um2
   * - ECO cells added, removed, moved (goals 769, 593, 0)
     - 757, 557, 0
     - 758, 557, 0
   * - ECO nets rerouted (goal 2,260)
     - 1,781
     - 1,747
   * - ECO mutants, coverage
     - 28 of 30 and 19 of 20; 98.2% and 92.2%
     - 28 of 30 and 19 of 20; 98.2% and 92.2%
   * - bank group setup, hold, power, drop
     - +10.7 ps, +9.9 ps, 16.29 mW, 0.640%
     - +10.7 ps, +9.9 ps, 16.29 mW, 0.640%

Own checks
----------

All on this start's databases, all pass:

* hand-off views from the ECO's database (``eco1-views``, in
  ``build/views_eco1/``): ``check_views`` 17 items (bank group) and 18 (top);
* scan shift: bank group 16 chains, 236 stages, 7,582 scan-out bits; ECO top
  16 chains, longest 1,192 stages, 38,294 bits; 0 errors;
* four-state on the final netlists with the ECO's top: 6,309 cycles, 0
  unknown samples;
* BIST: the five planted-fault runs each give the expected fail mask;
* targets: bank group 22,568 cells, 46.1% at the start, SLVT 0%, hold
  buffers 5.48%; ECO top 29,011 cells, SLVT 13.2%, hold buffers 7.21%;
* static drop: ECO top functional 1.503% VDD and 1.486% VSS at 128.9 mW
  (1.878% and 1.857% at 1.25 times), shift 0.380% and 0.375%; bank group
  functional 0.749% and 0.619%, shift 0.191% and 0.199%; sums 2.252% and
  2.105%;
* flat timing of both levels on S24's and S22's parasitics: func, capture
  and mbist setup +12.1 ps, hold +22.8 ps at SS and +6.0 ps at FF; shift
  setup +101.8 ps, hold +20.0 ps at SS and +9.0 ps at FF.

What is not the same as before
------------------------------

* The top under the ECO is T19 (T16's layout), not T18, because the top's
  placement does not repeat itself. The ECO's goals and frozen table held
  on it unchanged; its counts differ from X4's by one hold buffer (26
  against 25) and 34 rerouted nets.
* ``runs/eco1_cells.png`` still shows X4, on T18; it was not made again.

Release 1.1
===========

Release 1.1 is commit 3122fb7. Against release 1.0 it changes the flow only:
the top places the bank group's tap master, every stage depends on each
file that it reads, the bank group's final stage dates its copies, ``make
-n signoff`` runs nothing, and ``make signoff`` ends its sign-off part with
``signoff run --release`` on both levels. The RTL is release 1.0's.

Timeline
--------

One start, in the clone /var/cache/squilla-wbx/release/main at 3122fb7,
with a fresh home folder and nothing built beforehand::

    make signoff at commit 3122fb7, started 2026-12-22 19:23 UTC
    bg-gds               ok         57 min
    bg-views             ok          1 min
    bg-image             ok          0 min
    top-gds              ok        103 min
    top-image            ok          0 min
    signoff-bank-group   ok          9 min
    signoff-top          ok         29 min
    release-bank-group   ok          8 min
    release-top          ok         28 min
    views                ok          9 min
    scan-sim-bank-group  ok          0 min
    scan-sim-top         ok          7 min
    four-state-netlist   ok          1 min
    bist-netlist         ok          2 min
    targets-bank-group   ok          0 min
    targets-top          ok          0 min
    ir-bank-group        ok          1 min
    ir-top               ok         18 min
    flat-timing          ok         10 min
    0 of 19 steps failed, 286 min in all

The start ended at 00:13, 286 minutes after it began: the bank group to its
GDS in 57 minutes, the top to its GDS in 103 (detailed routing 1 h 18 min),
the two recorded sign-off runs in 38, the two release runs in 36 and the own
checks in 48. The machine was not idle throughout. Beside the start ran a
single-threaded script that scales a picture (its first version, on the
committed 1.0 picture, at full use of one core of 15 from 20:18 to 20:50,
while the top went from its floorplan through global route), and from about
20:55 to 22:05 short Verilator and Icarus runs of the ECO 1 bench at the
lowest priority on at most two cores. Document work beside it read files
only.
The flow's stages run on a fixed number of threads (bank group 8, top 6,
detailed routing and the top's ECO 12), and the sign-off runs on 10.

Nothing failed on the way. Against release 1.0 the step list lost the two
own well-tap checks and gained the two release runs. No step ran a stage
again: ``bg-views`` and ``bg-image`` found the bank group's final database
current (its final stage now dates its copies), and the top's timing views
were written aside and moved in whole.

Results
-------

The bank group repeats R21 exactly: detailed routing passes 14,237, 4,006,
3,506, 230, 10 and 0 violations, 22,440 cells after routing, setup +10.7 ps
and hold +6.8 ps at FF in the flow, and its sign-off figures equal S14's.

The top, T18, repeats T17, the top of release 1.0, through its ECO, with the
bank group's tap master in place of its own (same footprint, so floorplan and
placement do not move):

* global route: 233 hold top-up buffers (batches of 230 and 3), setup
  +8.0 ps at SS, hold +3.0 ps at FF, no overflow;
* detailed route: 12,826, 1,607, 1,117, 52, 31, 31, 2, 2 and 0 violations,
  1 h 18 min on 12 threads;
* routed ECO: 38 threshold swaps, no net rerouted, flow hold at FF -2.7 to
  +2.3 ps, setup at SS +54.5 ps, electrical violators 2 to 0; 28,586 cells,
  3,894.1 um2.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - 1.0: S14, S15
     - 1.1: S16 to S19
   * - bank group verdict
     - SIGNOFF PASS, 28 checks (S14)
     - SIGNOFF PASS, 27 checks (S16, lock not compared); with --release 29
       checks (S18)
   * - top verdict
     - SIGNOFF OPEN on lvs wells, 28 checks pass (S15)
     - SIGNOFF PASS, 28 checks (S17, lock not compared); with --release 30
       checks (S19)
   * - top lvs wells
     - 896 n-wells reach no tap ('tool:' row)
     - 0 n-wells reach no tap
   * - top setup at SS, hold at FF
     - +37.2 ps, +6.2 ps
     - +37.2 ps, +6.2 ps
   * - top worst slew
     - 0.3077 ns
     - 0.3077 ns
   * - top power, drop
     - 100.54 mW, 1.117% and 1.109%
     - 100.54 mW, 1.117% and 1.109%
   * - top mutants, coverage
     - 28 of 30 and 19 of 20; 98.2% and 92.1%
     - 28 of 30 and 19 of 20; 98.2% and 92.1%
   * - bank group setup, hold, power, drop
     - +10.7 ps, +9.9 ps, 16.29 mW, 0.640%
     - +10.7 ps, +9.9 ps, 16.29 mW, 0.640%
   * - bank group mutants
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20

Verdict lines of the four runs and the top's lvs items (S17)::

    SIGNOFF PASS wbx_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS squilla_wbx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wbx_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS squilla_wbx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  lvs          7 of 7 items passed, 460 s
      wells      0 n-wells reach no tap (fill every row)
      opens      0 of 29937 nets open
      shorts     0 shorts
      ports      0 of 1674 ports lack their label on their pin

The recorded runs S16 and S17 started before a copy of the lock lay beside
the clone, so they report lock as not applicable. The lock was put beside
it at 22:15, ``signoff lock`` in the clone gave LOCK PASS, and the release
runs S18 and S19 compared it. runs/signoff.csv holds the figures of S16 and
S17.

Own checks on the same databases, in the same start, all pass with release
1.0's figures: views 17 and 18 items; scan shift 7,582 bits (bank group) and
38,294 bits in 16 chains, longest 1,192 stages (top); four-state 6,309
cycles with no unknown sample; BIST, the five planted-fault runs; targets
bank group 22,568 cells, 46.1% at the start, SLVT 0%, hold buffers 5.48%,
top 28,804 cells, SLVT 13.0%, hold buffers 7.27%; static drop top functional
1.503% and 1.486% at 128.9 mW, shift 0.380% and 0.375%, bank group
functional 0.749% and 0.619%, shift 0.191% and 0.199%, sums 2.252% and
2.105% (2.814% and 2.631% at 1.25 times); flat timing in func, capture and
mbist setup +12.1 ps, hold +21.7 ps at SS and +6.2 ps at FF, in shift setup
+105.0 ps, hold +17.3 ps at SS and +7.2 ps at FF.

Repeatability
-------------

A clean ``make signoff`` at commit 14c01e3 on an idle machine repeated
T16, the top of the earlier runs (230 top-up buffers at global route, 41
threshold swaps), where release 1.0's four starts and this release's one
start gave T17 (233 buffers, 38 swaps). The top's stages read no file that
the rules did not name as a prerequisite in a way that could explain it:
each start built the views once from the same bank group, and the bank
group's final stage, which every ``make`` call ran again in release 1.0,
wrote the same content. So the stages themselves were run again from this
release's files, one at a time on an otherwise idle machine:

* global route from this release's ``4_cts.odb``: 233 buffers, and a
  database byte for byte equal to the release's (``5_1_global_route.odb``,
  MD5 b04ba609630a both);
* floorplan, grid and scan swap from the same netlist and views: each
  database equal to the release's;
* placement from the equal ``2_3_scan.odb``: a different database. Its log
  matches the release's line for line through global placement, the repair
  and the legalisation (legalised HPWL 831,094.4 um in both), and parts at
  ``optimize_mirroring``, which mirrored 5,934 instances in the release and
  5,933 in the rerun (HPWL 829,653.3 against 829,653.4 um).

The top's placement stage therefore does not repeat itself: the mirroring
optimisation that follows detailed placement can mirror another instance
from one run to the next, with the same inputs, thread count and machine.
The stitch stage runs it again. One mirrored cell moves pins by a fraction
of a micron, which is enough to change which endpoints reach the hold
top-up at global route (228 or 230 in its first batch) and everything
routed after it. The bank group's flow does not run ``optimize_mirroring``
and has repeated R21 in every rebuild. The rerun was stopped after the
placement stage, and the stitch and clock-tree stages were not compared.

The dependencies are complete now (commit 3122fb7), so a restart reruns
exactly the stages whose inputs changed, but a rerun of the top's placement
can still give another top. This is open. Mending it changes the top's
placement, so it needs a new top and a new release. The mirroring could be
left out of both stages, at 0.2% of wire length, or made to repeat, which
was not tried. Release 1.1's figures come from T18 as built in this start.

Release 1.0
===========

Release 1.0 comes from ``make signoff`` in a clean clone with an empty
``build/``, run as a new user would with a fresh home folder. Both levels
were rebuilt to GDS, both sign-off runs were made with ``--record`` and every
own check ran on the rebuilt databases. The bank group gives SIGNOFF PASS;
the top gives SIGNOFF OPEN on the lvs ``wells`` 'tool:' row alone, so
``signoff run --release`` was not run and the design is **not signed off**.
Release 1.0 is made from these rebuilt databases at commit 16db18a.

Timeline
--------

All times are UTC on 2026-12-22, in one clone at
/var/cache/squilla-wbx/release/main, with the date-based make keeping what
was done::

    make signoff at commit a7abb67, started 00:36
    bg-gds               ok        136 min
    make signoff at commit 735a80d, started 02:53 (step order only changed)
    bg-gds               ok          2 min
    bg-views             ok          4 min
    bg-image             ok          1 min
    top-gds              ok        217 min
    top-image            ok          0 min
    (cut by the end of a session in signoff-bank-group)
    make signoff at commit 5ae9862, started 06:53 (records only changed)
    ... signoff-bank-group ok 19 min
    signoff-top          FAILED     54 min
    views                FAILED      0 min
    (stopped)
    make signoff at commit 16db18a, started 08:22
    bg-gds               ok          2 min
    bg-views             ok          2 min
    bg-image             ok          2 min
    top-gds              ok          1 min
    top-image            ok          0 min
    signoff-bank-group   ok         17 min
    signoff-top          ok         54 min
    views                ok         15 min
    scan-sim-bank-group  ok          1 min
    scan-sim-top         ok         12 min
    four-state-netlist   ok          2 min
    bist-netlist         ok          3 min
    targets-bank-group   ok          0 min
    targets-top          ok          0 min
    ir-bank-group        ok          3 min
    ir-top               ok         29 min
    wells-bank-group     ok          0 min
    wells-top            ok          0 min
    flat-timing          ok         19 min
    0 of 19 steps failed, 162 min in all

The last block is ``build/signoff_steps/summary.txt`` of the final start.
The whole rebuild took about 8 hours 40 minutes of run time, most of it in
the two detailed routes (bank group about 1 h 50 min inside ``bg-gds``, top
2 h 56 min inside ``top-gds``).

What failed
-----------

* At 5ae9862 the top's sign-off run and ``make views`` failed: both read the
  bank group's typical timing view (``build/top/views/wbx_bank_group_typical.lib``),
  which only ``make top-place`` built, and a clean ``make signoff`` reaches
  the GDS through the files, not that target. Commit 16db18a makes
  ``top-gds`` build it too; it changed no database. The failed run's other
  checks (drc, routing, mutants, lvs) gave the same results as the run below.
* Every ``make`` call reruns the bank group's final stage (two minutes): with
  repair off the stage copies the routed database, and the copy keeps the
  source's date truncated to whole seconds, so it stays older than its
  prerequisite. No result changes; this is open in the flow.
* A dry run (``make -n signoff``) made in the clone at 06:53 still ran the
  step loop, since its sub-makes are ``$(MAKE)`` lines, and overwrote the
  step logs of the earlier starts with dry-run output. The flow's own logs in
  ``build/*/logs`` kept the real records; the step times above come from the
  console logs of each start.

Databases
---------

* Bank group: the rebuild repeats R21 exactly (clock-tree and global-route
  summaries, detailed-routing passes and final DEF identical; its routed
  picture is the same file as runs/bank_group_routed.png).
* Top: it repeats T16 through the clock tree. Its global route came out
  slightly different (233 hold top-up buffers against 230; setup +8.0 ps at
  SS, hold +3.0 ps at FF, no overflow). Detailed routing converged in nine
  passes (12,826, 1,607, 1,117, 52, 31, 31, 2, 2, 0 violations), 2 h 56 min.
  The routed ECO made 38 threshold swaps and rerouted no net: flow hold at
  FF -2.7 to +2.3 ps, setup at SS +54.5 ps, electrical violators 2 to 0;
  28,586 cells, 3,894.1 um2, hold buffers 7.28%. runs/top_routed.png is this
  database's picture.

Sign-off runs (--record, commit 16db18a)
----------------------------------------

S14, bank group: ``SIGNOFF PASS wbx_bank_group: 28 passed``. Figures equal to
S10: setup +10.7 ps (SS), hold +9.9 ps (FF), 16.29 mW, drop 0.640% VDD,
mutants 30 of 30 and 19 of 20.

S15, top: ``SIGNOFF OPEN squilla_wbx (not signed off): 28 passed; open: lvs``.

* slack, 96 items: setup +37.2 ps at SS (wb_valid[0] to a result clock gate),
  hold +6.2 ps at FF in func, capture, mbist and shift, +21.7 ps at SS;
* electrical, 25 items: worst slew 0.3077 ns (place13685/Y, limit 0.32);
* power 100.54 mW; ir drop 1.117% VDD and 1.109% VSS (limit 1.6%);
* mutants 28 of 30 (93.3%) and 19 of 20 (95%); coverage 98.2% lines and
  92.1% branches;
* lvs ``wells``: 896 n-wells reach no tap, the four bank groups' 224 each,
  the 'tool:' row of ``signoff/pending``; the own check below stands in.

runs/signoff.csv holds both runs' recorded figures.

Own checks on the rebuilt databases
-----------------------------------

* views: ``check_views`` 17 and 18 items pass (bank group and top);
* scan shift: bank group 16 chains, 236 stages, 7,582 scan-out bits; top 16
  chains through bank groups 3 to 0 and the top, longest 1,192 stages, 38,294
  bits; 0 errors;
* four-state on the final netlists: 6,309 cycles, 0 unknown samples;
* BIST on the final netlists: the five runs of the planted-fault list each
  give the expected fail mask;
* targets: bank group 22,568 cells, 55.9% (46.1% at the start), SLVT 0%, hold
  buffers 5.48%; top 28,804 cells, SLVT 13.0%, hold buffers 7.27%;
* static drop: top functional 1.503% VDD, 1.486% VSS at 128.9 mW (1.878% and
  1.857% at 1.25 times), shift 0.380% and 0.375% at 28.2 mW; bank group
  functional 0.749% and 0.619% at 24.7 mW, shift 0.191% and 0.199%; sums
  2.252% and 2.105% (2.814% and 2.631% at 1.25 times, against 3%);
* wells: bank group 224 n-wells, top 1,496 n-wells, 0 without a tap;
* flat timing: func, capture, mbist setup +12.1 ps, hold +21.7 ps at SS and
  +6.2 ps at FF; shift setup +105.0 ps, hold +17.3 ps at SS and +7.2 ps at FF.
