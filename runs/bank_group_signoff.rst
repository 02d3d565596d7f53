===================================
Bank group: first full sign-off run
===================================

The routed bank group of R16 (RTL 1dde9ff, no ECO repair) went through GDS,
its hand-off views and a whole ``signoff run``. 8 jobs, on a machine shared
with the top's runs.

S1: whole run
=============

``signoff run signoff/wbx_bank_group.toml -j 8 --record`` at commit 4e9573f,
27 minutes::

    PASS  placement    4 of 4
    PASS  grid         7 of 7
    PASS  size         2 of 2
    PASS  structure    7 of 7
    PASS  design       14 of 14
    PASS  macros       7 of 7
    PASS  equiv        6 of 6
    PASS  lvs          7 of 7
    PASS  crossings    6 of 6
    PASS  parasitics   3 of 3
    PASS  electrical   25 of 25
    PASS  corners      17 of 17
    FAIL  slack        69 of 72 items passed
            fail hold/shift/SS: -0.005346 ns (at least 0), wb_class[4] to g_result[4].class_q$_DFF_P_/D; 44 of 7342 endpoints miss
            fail hold/shift/TT: -0.010832 ns (at least 0), wb_class[4] to g_result[4].class_q$_DFF_P_/D; 344 of 7342 endpoints miss
            fail hold/shift/FF: -0.0126 ns (at least 0), wb_data[450] to g_result[7].data_q[2]$_DFF_P_/D; 514 of 7342 endpoints miss
    PASS  bench        12 of 12
    PASS  coverage     3 of 3
    PASS  power        3 of 3
    PASS  rtl          6 of 6
    PASS  routing      6 of 6
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.81314 % (at most 0.8), 5.69 mV at hold4388 (60.237, 16.47)
    PASS  gatesim      18 of 18
    PASS  drc          3 of 3
    PASS  mutants      2 of 2
    PASS  exceptions   3 of 3
    PASS  clocks       20 of 20
    PASS  constrained  33 of 33
    PASS  sdc          38 of 38
    SIGNOFF FAIL wbx_bank_group (not signed off): 25 passed; failed: ir, slack

.. list-table:: Main figures of S1
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +6.1 ps
   * - hold slack, func at FF
     - +9.1 ps
   * - hold slack, shift at FF
     - -12.6 ps
   * - clock latency and skew (SS)
     - 275 ps, 53 ps
   * - cells, cell area, utilization
     - 22,495, 3,534.7 um2, 55.8%
   * - wire, vias, router violations
     - 195,710 um, 301,780, 0
   * - power (throughput run)
     - 16.3 mW, of it 10.0 mW in the register files
   * - static drop, VDD
     - 0.813% (5.69 mV)
   * - DRC, LVS
     - 0 violations, pass

The flow's own report of R16 had read -21.6 ps of hold at the register files'
write pins, without any wire parasitics (see R16). Read through the SPEF,
the flow gives +7.2 ps at FF in its merged mode, and sign-off +9.1 ps in
func.

Shift hold
----------

Every failing path runs from a functional input (``wb_*``) to a result
register's D pin with the shift constraints, whose minimum input delay was 0.
In shift, each input of a bank group comes from the top's port buffers or
registers, which shift on phase 4, at least one phase (1 ns) after the group's
own edge in any of its four places. The shift budget of those inputs now starts
at 1 ns (20% of the shift period) in both the SDC and the port entries of the
configuration. The flow's merged mode does not read this branch, so no
database changed.

Static drop
-----------

Sign-off feeds the block at its own M6 supply pins and reads 0.813% against
the bank group's 0.8% share. The project's own script (``make ir-bank-group``)
feeds it where the top's M7 straps cross those pins, as the top does, and
reads more::

    workload rail  feed     power mW    drop mV   drop % x1.25 drop %  limit %  result
    func     VDD   R0         19.700      7.842    1.120        1.400     0.80  FAIL
    func     VDD   MY         19.700      7.630    1.090        1.363     0.80  FAIL
    func     VSS   R0         19.700      5.260    0.751        0.939     0.80  pass
    shift    VDD   R0          3.970      1.710    0.244        0.305     0.80  pass
    shift    VSS   R0          3.970      1.471    0.210        0.263     0.80  pass

The configuration now gives sign-off those feed points and the register
files' 2.5 mW. Sign-off's worst node lies at (60.2, 16.5) um, at the south end
of the pin edge. Meeting the share needs a stronger grid inside the block,
which means a new floorplan and route. That is the next bank-group run, and
it was not started in this pass.

S2: timing and drop after the constraint change
===============================================

``signoff run signoff/wbx_bank_group.toml -j 8 --only
lock,slack,sdc,constrained,exceptions,clocks,power,ir`` at commit 52b476d, with
the shift budget above, the register files at 2.5 mW and the feed points of
the top's straps. It was stopped after the first three checks, to make room
for S3::

    PASS  slack        72 of 72 items passed
    PASS  power        3 of 3 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.2329 % (at most 0.8), 8.63 mV at g_bank[0].u_bank.g_macro_64.u_regfile.u_macro (4.72, 31.2)

With the register files' power and the real feed points, the worst node moves
to bank 0's register file and the drop rises to 1.233%. It stands on the
pending list with that figure.

S3: whole run
=============

``signoff run signoff/wbx_bank_group.toml -j 8 --record`` at commit 4dccb40,
25 minutes::

    PASS  slack        72 of 72 items passed
    PASS  power        3 of 3 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.2329 % (at most 0.8), 8.63 mV at g_bank[0].u_bank.g_macro_64.u_regfile.u_macro (4.72, 31.2) [open: ...]
    figures: ... power_mw=21.262 period_ns=1.111 setup_slack_ns=0.006105 hold_slack_ns=0.009102 ...
    SIGNOFF OPEN wbx_bank_group (not signed off): 26 passed; open: ir

Every other check passed as in S1. The main figures are in
``runs/signoff.csv``. Setup slack is +6.1 ps at SS and hold +9.1 ps at FF,
with little room for the 4 to 6 ps that flat timing may take from hold inside
a block.

S6 and S7: R21, after the closure
=================================

R21 is the bank group rebuilt from the committed files with the closure's
grid, pin strip and abstract (runs/closure.rst, "R21"): detailed routing with
no violation, no ECO repair, GDS by KLayout. ``signoff run
signoff/wbx_bank_group.toml -j 8 --record``, 8 jobs, beside the top's global
route in one thread.

S6 (20 minutes) passed every check but ir, which failed only on its pending
row: the static drop had fallen to 0.640% on VDD (4.48 mV, at a clock buffer
of ``g_result[3]``, at 59.94, 16.47 um) and 0.408% on VSS (2.86 mV), against
the bank group's share of 0.8%, with the register files counted once. The row
was removed, and S7 ran the whole check again (18 minutes)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       20 of 20 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          38 of 38 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.010745 hold_slack_ns=0.00994 power_mw=16.292
      cell_area_um2=3542.7 die_area_um2=7446.9 wire_length_um=1.9592e+05
    SIGNOFF PASS wbx_bank_group: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Both runs wrote their figures to runs/signoff.csv; S7's stand there. The drc
check ran its deck on 36 of the die's 91 windows, as it draws them, and left
13,155 markers in 14 rules that stock blocks break too unjudged. The mutant
check passed its bars with two survivors, which doc/verification.rst lists as
open.

Own checks on R21's final database, after S7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim-bank-group``
     - SCAN SHIFT PASS: 16 chains, longest 236 stages, 708 shifts, 7,582
       scan-out bits, 0 errors
   * - ``make targets-bank-group``
     - pass: starting utilization 46.1%, SLVT 0 cells, hold buffers 2,662
       (194.2 um2, 5.48% of 3,542.7 um2), 22,568 logic cells, 55.9%
   * - ``make ir-bank-group``, functional
     - pass: VDD 5.24 mV (0.749%), VSS 4.33 mV (0.619%) at 24.66 mW; at 1.25
       times the workload 0.936% and 0.774% against 1.0%
   * - ``make ir-bank-group``, shift
     - pass: VDD 1.34 mV (0.191%), VSS 1.39 mV (0.199%) at 6.27 mW

The own drop script counts 24.66 mW where sign-off counts 16.29 mW on the same
database, and reads the drop 17% higher on VDD (0.749% against 0.640%); its
activity is its own functional workload of eight writes and ten reads a cycle
on random data, while sign-off's comes from its bench run.

The bank group's hand-off views were built from R21's final database and GDS
with the file rules of ``make views`` (the top has no final database, so the
whole target was not run): GDS, LEF, netlist, Liberty and SPEF for SS, TT and
FF, and SDC for func, shift, capture and mbist. Its Liberty views are the ones
that the top was built on at that time, those of R21's clock-tree database.
``scripts/check_views.tcl`` held them to the final database: 17 items pass
(outline 61.02 x 122.04 um, 791 pins, 189 signal pins on M6 and 600 on M4 on
the east edge, 15 VDD and 15 VSS shapes on M6, each corner present).

S10: R21 on the stronger bench
==============================

The bench's hazards test gained a check that catches the write queue's
age-chain mutant (commit ea956de), after S7. S10 ran the whole check again
on R21's unchanged database and GDS, ``signoff run signoff/wbx_bank_group.toml
-j 4 --record`` at commit cb4e6f6, in 37 minutes beside the top's ECO::

    PASS  lvs          7 of 7 items passed, 153 s
    PASS  slack        72 of 72 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2216 s
    SIGNOFF PASS wbx_bank_group: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Every figure that runs/signoff.csv records equals S7's (setup +10.7 ps at SS,
hold +9.9 ps at FF, 16.29 mW, drop 0.640%), so the file is unchanged. The
mutant check now catches 30 of 30 mutants in all modules (29 in S7) and 19 of
20 in the control logic, with two set aside by rule.
