=======================
Release 1.0 rebuild
=======================

Release 1.0 comes from ``make signoff`` in a clean clone with an empty
``build/``, run as a new user would with a fresh home folder. Both levels
were rebuilt to GDS, both sign-off runs were made with ``--record`` and every
own check ran on the rebuilt databases. The bank group gives SIGNOFF PASS;
the top gives SIGNOFF OPEN on the lvs ``wells`` 'tool:' row alone, so
``signoff run --release`` was not run and the design is **not signed off**.
Release 1.0 is made from these rebuilt databases at commit 16db18a.

Timeline
========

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
===========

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
=========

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
========================================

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
===================================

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
