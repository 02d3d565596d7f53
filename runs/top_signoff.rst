==================================
Top level: first sign-off run (S4)
==================================

The routed top of T12 (RTL 1dde9ff, final database without ECO repair, GDS
with the routed bank group's GDS in its four places) went through
``signoff run signoff/squilla_wbx.toml`` at commit e0c0c35. To have figures
before the end of the working session, the checks ran as three runs started
together, each with ``--only`` and its own ``--out``, so each ends SIGNOFF
PARTIAL and none is a whole run:

* ``squilla_wbx_layout``: lock, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, levels (6 jobs);
* ``squilla_wbx_drc``: drc, lvs (3 jobs);
* ``squilla_wbx_power``: gatesim, power, ir (3 jobs).

design, bench, coverage and mutants of the top run in CI on every commit and
were not repeated. The pending list still carried the rows written before
the top was routed, so every check that passed shows as failed with "nothing
fails under the pending row ... remove the row"; those rows are now removed.
Lines of the tool, shortened where marked::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    7 of 8 items passed, 76 s          (only the stale pending row)
    FAIL  placement    4 of 5 items passed, 259 s         (only the stale pending row)
    OPEN  equiv        5 of 6 items passed, 280 s
            fail macros: 16 of 2848 macro inputs differ from the synthesised netlist:
                 u_bank_group3/scan_in[0] ... and 11 more
    FAIL  crossings    19 of 20 items passed, 288 s       (only the stale pending row)
    FAIL  parasitics   3 of 4 items passed, 465 s         (only the stale pending row)
    OPEN  electrical   13 of 25 items passed, 466 s
            fail slew/func/SS: 22 pins over; worst place15746/Y 0.424 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst _20798_/A2 0.3216 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _20798_/A2 0.3212 ns (at most 0.32)
            (the same in shift, capture and mbist)
    FAIL  corners      17 of 18 items passed, 467 s       (only the stale pending row)
    OPEN  slack        84 of 96 items passed, 468 s
            fail hold/func/SS: -0.009084 ns, wb_data[349] to g_result[5].data_q[29]$_DFF_P_/D; 27 of 10562 endpoints miss
            fail hold/func/TT: -0.011286 ns, g_fp_result[0].tag_q[3] to g_fp_result[4].tag_q[3]/SI; 59 miss
            fail hold/func/FF: -0.020228 ns, g_fp_result[0].data_q[42] to g_fp_result[4].data_q[42]/SI; 154 miss
            fail hold/shift/SS: -0.031623 ns, wb_data[349] to g_result[5].data_q[29]$_DFF_P_/D; 272 of 10218 miss
            fail hold/shift/TT: -0.020864 ns, the same path; 341 miss
            fail hold/shift/FF: -0.020227 ns, g_fp_result[0].data_q[42] to g_fp_result[4].data_q[42]/SI; 655 miss
            (capture and mbist as func)
    FAIL  grid         7 of 8 items passed, 578 s         (only the stale pending row)
    OPEN  rtl          3 of 6 items passed, 732 s
            fail outputs: 1 of 838 outputs differ from the RTL: cr_free[8]
            fail registers: 648 of 3732 registers' next states differ from the RTL:
                 u_read_arbiter.age_line[1][15] ... and 643 more
            fail macros: 16 of 2848 macro inputs differ from the RTL: u_bank_group3/scan_in[0] ...
            note: 224 registers of the RTL have no partner, 162 of the final netlist have none
    FAIL  macros       11 of 12 items passed, 1092 s      (only the stale pending row)
    FAIL  gatesim      18 of 19 items passed, 604 s       (only the stale pending row)
    FAIL  power        5 of 6 items passed, 656 s         (only the stale pending row)
            note: each wbx_bank_group counts with the 21.26 mW of its own run
    OPEN  lvs          4 of 7 items passed, 970 s
            fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 70.674 57.663 um, 224.574 118.377, 70.674 135.657, 70.674 204.777, 433.776 230.697
            fail wells: 896 n-wells reach no tap (fill every row): 472.77,188.31 um ... and 891 more
            fail shorts: 12 shorts: g_result[0].data_q[13] to g_result[0].data_q[40] to
                 g_result[0].data_q[43] to g_result[0].tag_q[5], ... and 7 more

Diagnosis so far (not yet proved by a run):

* Hold. Every miss is a short path: a scan hop inside the top's own segment
  (SI pins, timed in every mode because the flop's SI check does not depend
  on ``scan_en``) or a result input straight into a ``g_result`` register. The
  flow's global route stage now repairs only to 3 ps with route parasitics,
  and its ECO repair is off (see R17 of the bank group), so nothing mended
  what extraction added. The flow's own extracted figure was -21.3 ps at FF,
  sign-off's -20.2 ps.
* Slew. The 22 pins at SS are on port and placement buffers of long nets
  (``place15746`` drives 0.424 ns); repair_design ran at global route only.
* equiv and rtl, bank group 3's scan inputs. After stitching, the chains
  reach bank group 3 through the top's segment, so its ``scan_in`` pins differ
  from the synthesised netlist with ``scan_en`` low. [[inserted]] names only
  the top's ports; whether it takes the group's pins was not tried.
* rtl, ``u_read_arbiter.age_line``. The registers that have no partner are
  age-line bits, which synthesis merges where they are equal; the
  configuration does not list them yet, and ``cr_free[8]`` sits in their
  fan-out. equiv of the final netlist against the synthesised one passes on
  them, so the layout did not change this logic.
* LVS. The router reported 0 violations, and the GDS writer warned of M2
  paths that it joined because of short-edged segments; the five missing M2
  pieces and some of the 12 shorts may come from that conversion rather
  than the routing. The n-wells without taps lie near x = 468 um, over bank
  group 3. Not yet examined.

Flat timing
===========

``make -k -j 4 flat-timing FLAT_TOP_OUT=build/signoff/squilla_wbx_layout``:
both final netlists (the top's from S4, the bank group's from S3) with each
copy's extracted parasitics, under the top's constraints::

    mode capture corner fast   setup wns 260.2 ps   hold wns -20.2 ps tns -1503.4 ps
    mode capture corner slow   setup wns 7.1 ps     hold wns -43.2 ps tns -7365.4 ps
    mode func corner fast      setup wns 260.2 ps   hold wns -20.2 ps tns -1503.4 ps
    mode func corner slow      setup wns 7.1 ps     hold wns -43.2 ps tns -7365.4 ps
    mode mbist corner fast     setup wns 260.2 ps   hold wns -20.2 ps tns -1503.4 ps
    mode mbist corner slow     setup wns 7.1 ps     hold wns -43.2 ps tns -7365.4 ps
    mode shift corner fast     setup wns 359.3 ps   hold wns -11.1 ps tns -123.4 ps
    mode shift corner slow     setup wns 84.2 ps    hold wns -1.8 ps  tns -3.4 ps

The worst hold path at SS is the same input path as in S4, ``wb_data[349]``
to ``g_result[5].data_q[29]``, which S4 reads at -9.1 ps; the 34 ps between
the two readings are not explained yet.

The script first stopped on every run with "1775 drivers have no
parasitics": all of them drive no load (the tree builders' ``clkload*``
cells, 329 in each bank group and the rest in the top, and the unread AHB
inputs). It now lists the unannotated drivers and fails on any that has a
load. On a bad input (the bank group's parasitics given for the top) it
still fails, there because the report's list and count disagree (59,498
listed against 13,738 counted); the loaded-driver branch has not yet been
seen to fail on its own.

Not finished
============

The drc part and the layout part's routing and levels checks had not ended
when the session's runs were stopped (about 45 minutes into S4), so S4 has no
drc, routing or levels verdict. The drc part had checked 60 of its 266
windows, whose reports held 82,293 markers, most of them on supply vias:
``V7.M8.AUX.2`` 23,067, ``V1.M2.EN.2`` 15,240, ``V5.M6.AUX.2`` 10,196 and
``V4.M5.AUX.2`` 10,127. The first of these sits on the M7 to M8 vias, which
the denser M8 mesh of T12 multiplied; none of the four was examined further.
The bank group's own GDS passed DRC in S3. The own drop script's shift
workload on the final database was stopped too; its last figure is 0.78% on
the clock-tree database of T8.

Whole sign-off run of T13 (S5)
==============================

``signoff run signoff/squilla_wbx.toml -j 8`` on T13's final database and GDS
(commit c72b0db, with the routed ECO off), one whole run. Lines of the tool,
shortened where marked::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  grid         7 of 7 items passed, 515 s
    OPEN  equiv        5 of 6 items passed, 649 s
            fail macros: 16 of 2848 macro inputs differ from the synthesised netlist:
                 u_bank_group3/scan_in[0] ... and 11 more
    PASS  power        5 of 5 items passed, 669 s
    PASS  parasitics   3 of 3 items passed, 695 s
    OPEN  electrical   13 of 25 items passed, 697 s
            fail slew/func/SS: 22 pins over; worst place15746/Y 0.424 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst _20798_/A2 0.3216 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _20798_/A2 0.3212 ns (at most 0.32)
            (the same in shift, capture and mbist)
    PASS  corners      17 of 17 items passed, 701 s
    OPEN  slack        84 of 96 items passed, 704 s
            fail hold/func/SS: -0.009084 ns, wb_data[349] to g_result[5].data_q[29]/D; 27 of 10562 endpoints miss
            fail hold/func/FF: -0.020228 ns, g_fp_result[0].data_q[42] to g_fp_result[4].data_q[42]/SI; 154 miss
            fail hold/shift/SS: -0.031623 ns, wb_data[349] to g_result[5].data_q[29]/D; 272 of 10218 miss
            fail hold/shift/FF: -0.020227 ns, the scan hop above; 655 miss
            (TT, capture and mbist as in S4)
    PASS  bench        15 of 15 items passed, 801 s
    PASS  placement    4 of 4 items passed, 834 s
    PASS  coverage     3 of 3 items passed, 835 s
    PASS  crossings    19 of 19 items passed, 840 s
    OPEN  lvs          5 of 7 items passed, 1237 s
            fail wells: 896 n-wells reach no tap (fill every row): 472.77,188.31 um ... and 891 more
            fail shorts: 12 shorts: g_result[0].data_q[13] to g_result[0].data_q[40] to
                 g_result[0].data_q[43] to g_result[0].tag_q[5], ... and 7 more
    PASS  macros       11 of 11 items passed, 1483 s
    OPEN  rtl          4 of 6 items passed, 1524 s
            error registers: 12 of 3970 registers' next states are undecided, with differences
                 elsewhere: u_conflict_counters.conflict_increment[1] ... and 7 more
            fail macros: 16 of 2848 macro inputs differ from the RTL: u_bank_group3/scan_in[0] ...
    PASS  gatesim      18 of 18 items passed, 2055 s
    OPEN  ir           0 of 2 items passed, 2387 s
            fail drop/VDD: 1.629 % (at most 1.6), 11.4 mV at g_fp_bank[1].u_bank.g_macro_128.u_regfile.u_macro
            fail drop/VSS: 2.0091 % (at most 1.6), 14.1 mV at u_bank_group2 (472.77, 62.565)
    PASS  exceptions   3 of 3 items passed, 2561 s
    OPEN  clocks       37 of 41 items passed, 2562 s
            fail slew/func/TT: 104.29 ps (at most 60), u_read_crossbar.retry_read_stage[11]/CLK; 1 of 3967 pins over
            fail slew/shift/TT: 104.29 ps (at most 60), the same pin; 6 of 3830 pins over
    PASS  constrained  33 of 33 items passed, 2563 s
    PASS  sdc          41 of 41 items passed, 2570 s
    FAIL  routing      6 of 7 items passed, 3442 s
            fail pending/*: nothing fails under the pending row squilla_wbx:routing: remove the row
    PASS  mutants      2 of 2 items passed, 4045 s
    OPEN  drc          3 of 9 items passed, 5038 s
            fail rule/M4.S.2: 10, at (63.11, 144.68) ...
            fail rule/M5.AUX.3: 193, at (442.44, 110.64) ...
            fail rule/M5.S.2: 4; rule/V2.S.2: 3; rule/V4.S.1-2-3: 3; rule/V5.S.1-2-3: 1
            note: the deck ran on 266 of the die's 1326 windows; --seed draws others
            note: 186325 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail wbx_bank_group: build/signoff/wbx_bank_group/report.json says OPEN
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for squilla_wbx: run once with --record, and commit it
    SIGNOFF FAIL squilla_wbx (not signed off): 19 passed; failed: routing, record; open: equiv,
      rtl, ir, drc, lvs, slack, clocks, electrical, levels

What changed against S4:

* The final database keeps the router's patches, so ``gds/wires`` passes and
  the supply-via markers of S4's drc were mostly the patches' absence:
  ``V1.M2.EN.2`` is no longer among the failing rules. Every marker of the
  six rules that still fail lies beside a bank group's pin edge.
* rtl: the outputs (838 of 838) and every register now match. The
  synthesis front end folds the port index of ``u_read_arbiter.age_line``
  and ``u_read_crossbar.select`` by four (``age_line[p][i]`` is named
  ``age_line[p/4][18*(p%4)+i]``), so RTL and netlist names of different
  ports' bits met; no bit was merged. The two arrays are listed under
  ``[[retimed]]`` with that reason, which stops the pairing by name. With
  the arrays listed, ``cr_free[8]`` matches as well; synthesis had merged
  ``drain_valid`` of FP bank 0 into its queue's ``drained_valid``, which the
  check proves without an entry.
* equiv and rtl, bank group 3's ``scan_in``: after stitching in the planned
  order (the top's segment, then bank groups 3, 2, 1 and 0) the chains reach
  bank group 3 through the top's last scan flops, so its 16 scan inputs
  differ from the synthesised netlist and the RTL. ``[[inserted]]`` takes only
  the top's own ports (a pin of ``u_bank_group3`` is refused as matching no
  port), and holding the pins low would hide a wrongly wired stitch, so the
  rows start with 'tool:' and the scan shift simulation through every chain
  stands in. With that difference the rtl check leaves 12 registers of
  ``u_conflict_counters`` undecided.
* lvs ``wells``: the 896 n-wells are exactly the 224 of each bank group, and
  each holds a tap; the top traces the bank group to its pins only, and the
  bank group's own run passed ``wells`` on the same GDS file (S3). The row
  starts with 'tool:'.
* lvs ``shorts``: 12, where top nets cross the bank groups' own wires in
  their pin strips (T13). The drc markers beside the groups' pin edges
  (x near 63 and 442 um: ``M5.AUX.3``, ``M4.S.2``, ``M5.S.2``, ``V4.S.1-2-3``,
  ``V2.S.2``, ``V5.S.1-2-3``) lie on the same crossings.
* routing passes all its own items; the run lists it as FAIL only because
  the pending list still carried a row for it from S4, when the check had
  not finished. The row is removed.
* record: the top has no row in runs/signoff.csv yet, since S5 ran without
  ``--record``; the next whole run records. It is on the pending list.

So S5 ends SIGNOFF FAIL, on the stale routing row and the missing record;
every other miss is on the pending list. The whole run took 84 minutes on 8
jobs, drc the longest at 5,038 s. A rerun of ``--only routing`` on the same
files with the row removed (``--out build/signoff/squilla_wbx_routing``)
reads ``PASS routing 6 of 6 items passed, 3215 s``.

Flat timing on T13
------------------

``make -k -j 2 flat-timing`` with S5's parasitics and S3's gives the same
figures as on T12 (same netlists): setup passes (+7.1 ps func SS), hold
-43.2 ps func SS, -20.2 ps FF, shift -1.8 ps SS and -11.1 ps FF. The script
now prints the register from which each clock's port budgets count. Flat,
the core clock's budgets count from a register inside a bank group
(``u_bank_group3/g_bank[0].u_bank.u_queue.g_entry[2].above_data[36]`` at
SS), since the mean arrival then takes in every bank-group register, whose
clock arrives later through the groups' own trees; sign-off, which times the
groups by their views, counts from a top register. The budgets of the result
ports therefore start later in flat timing, which explains why it reads
-43.2 ps where sign-off reads -9.1 ps on ``wb_data[349]`` to
``g_result[5].data_q[29]``; the offset between the two reference registers
was not measured. The top's constraints are written for the top's own
registers, so flat timing is pessimistic on port paths by that offset, and
paths between registers do not depend on it.

Whole sign-off run of T16 (S8)
==============================

``signoff run signoff/squilla_wbx.toml -j 14 --record`` on T16's final
database and GDS (commit b084452, the routed database with the ECO's repair
off), one whole run of 45 minutes. Lines of the tool, shortened where
marked::

    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 166 s
            note: nothing fails under the pending row squilla_wbx:equiv in signoff 1.6d:
                 remove the row if its fault is mended
    PASS  placement    4 of 4 items passed, 217 s
    PASS  grid         7 of 7 items passed, 418 s
    PASS  bench        15 of 15 items passed, 424 s
    FAIL  crossings    15 of 18 items passed, 469 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ahb_regs.hrdata[24] (hclk)
                 to scan_out[2] (core_clk), u_ahb_regs.state[0] (hclk) to scan_out[1] (core_clk)
            (the same in capture and mbist)
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  gatesim      18 of 18 items passed, 505 s
    PASS  macros       11 of 11 items passed, 510 s
    PASS  rtl          6 of 6 items passed, 543 s
    PASS  parasitics   3 of 3 items passed, 555 s
    OPEN  electrical   21 of 25 items passed, 557 s
            fail slew/func/SS: 1 pins over; worst place13531/Y 0.3223 ns (at most 0.32)
            (the same in shift, capture and mbist)
    OPEN  slack        92 of 96 items passed, 564 s
            fail hold/func/FF: -0.00242 ns (at least 0), g_result[3].data_q[54]$_DFF_P_/QN to
                 request_valid[4]$_SDFF_PN0_/SI; 3 of 10564 endpoints miss, by 0.003259 ns in all
            (the same in shift, capture and mbist)
    PASS  corners      17 of 17 items passed, 567 s
    PASS  power        5 of 5 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 920 s
    FAIL  lvs          6 of 8 items passed, 952 s
            fail pending/shorts: nothing fails under the pending row squilla_wbx:lvs:shorts: remove the row
            fail wells: 896 n-wells reach no tap (fill every row) ... [open: tool: ...]
    PASS  exceptions   3 of 3 items passed, 1368 s
    FAIL  clocks       41 of 42 items passed, 1369 s
            fail pending/*: nothing fails under the pending row squilla_wbx:clocks: remove the row
    PASS  constrained  33 of 33 items passed, 1369 s
    PASS  sdc          41 of 41 items passed, 1378 s
    FAIL  ir           2 of 3 items passed, 1692 s
            fail pending/*: nothing fails under the pending row squilla_wbx:ir: remove the row
    FAIL  drc          3 of 4 items passed, 2719 s
            fail pending/*: nothing fails under the pending row squilla_wbx:drc: remove the row
            note: the deck ran on 266 of the die's 1326 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 2723 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row squilla_wbx:levels: remove the row
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row squilla_wbx:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL squilla_wbx (not signed off): 21 passed; failed: crossings, ir, drc, lvs, clocks,
      levels, record; open: slack, electrical

Against S5:

.. list-table::
   :header-rows: 1

   * - item
     - S5 (T13)
     - S8 (T16)
   * - hold, worst
     - -31.6 ps (shift, SS), 272 endpoints; -20.2 ps (func, FF), 154
     - -2.4 ps (every mode, FF), 3 endpoints, 3.3 ps in all
   * - setup
     - passes
     - passes, +41.5 ps
   * - slew over 0.32 ns at SS
     - 22 pins, worst 0.424 ns
     - 1 pin, 0.3223 ns
   * - clock-pin slew at TT
     - 104.29 ps
     - passes (worst 50.8 ps)
   * - LVS shorts
     - 12
     - 0
   * - DRC markers outside the stock rules
     - 214 in six rules
     - 0 in the 266 windows drawn
   * - static drop, VDD and VSS
     - 1.629% and 2.009%
     - 1.117% and 1.109% (at most 1.6%)
   * - equiv and rtl
     - open on bank group 3's scan inputs, 12 registers undecided
     - pass
   * - power of the throughput run
     - not compared here
     - 100.5 mW (register files and bank groups 75.1 mW)

Every FAIL but crossings is a pending row whose fault is mended: the rows of
equiv, rtl, lvs shorts, clocks, ir, drc, levels and record are gone from
signoff/pending, and the rows of slack and electrical carry S8's figures.
Stitching by place ended two chains of the top's segment on AHB registers,
which drive ``scan_out`` and so cross from hclk to the core clock's port
budget in every mode but shift. scan_out carries no data outside shift mode,
and in shift mode both sides take ``shift_clk0``, so the two are listed as
a crossing of scheme ``other`` for func, capture and mbist. Sign-off takes
such an entry on its reason alone. A run of that check alone on the same
database (``--only crossings``, its own ``--out``) then read::

    PASS  crossings    19 of 19 items passed, 65 s
            note: listed with a reason, and not verified: other/trst_n, other/u_ahb_regs.hrdata[24], static/test_mode

The lvs ``wells`` item stays a 'tool:' row. The next whole run decides
whether the top is left open only on slack, electrical and that row.

The three hold misses and the slew pin are what the routed ECO repairs. Its
delay buffers were placed on T16, but its detailed route checks the whole
die again and was stopped for time (runs/closure.rst, T16).

Whole sign-off run after the listing (S9)
=========================================

``signoff run signoff/squilla_wbx.toml -j 10 --record`` on the same database
and GDS as S8, after the crossing entry and the pending list's cleanup
(commit 76a0d8b), one whole run of 59 minutes (it shared the machine with
CI and the flat timing)::

    PASS  equiv        6 of 6 items passed, 207 s
    PASS  crossings    19 of 19 items passed, 323 s
    OPEN  electrical   21 of 25 items passed, 495 s
            fail slew/func/SS: 1 pins over; worst place13531/Y 0.3223 ns (at most 0.32) [open: ...]
    OPEN  slack        92 of 96 items passed, 499 s
            fail hold/func/FF: -0.00242 ns (at least 0), g_result[3].data_q[54]$_DFF_P_/QN to
                 request_valid[4]$_SDFF_PN0_/SI; 3 of 10564 endpoints miss, by 0.003259 ns in all [open: ...]
    PASS  rtl          6 of 6 items passed, 774 s
    OPEN  lvs          6 of 7 items passed, 1105 s
            fail wells: 896 n-wells reach no tap ... [open: tool: ...]
    PASS  clocks       41 of 41 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1959 s
    PASS  mutants      2 of 2 items passed, 2705 s
    PASS  routing      6 of 6 items passed, 2852 s
    PASS  drc          3 of 3 items passed, 3558 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN squilla_wbx (not signed off): 26 passed; open: lvs, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes (lock, size, structure, design, bench, parasitics,
corners, placement, grid, coverage, gatesim, power, macros, exceptions,
constrained, sdc, goals). The figures (slack, drop, power, mutants caught) equal S8's.

Slack and electrical after the ECO (S11)
========================================

After the ECO's threshold swaps (runs/closure.rst, "Routed ECO by threshold
swaps"), ``signoff run signoff/squilla_wbx.toml --only slack,electrical``
with its own ``--out`` ran on the new final database (commit 8ebbcc5, 4
minutes)::

    FAIL  electrical   25 of 26 items passed, 259 s
            fail pending/*: nothing fails under the pending row squilla_wbx:electrical: remove the row
    FAIL  slack        96 of 97 items passed, 260 s
            fail pending/*: nothing fails under the pending row squilla_wbx:slack: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.041476 hold_slack_ns=0.006232

Hold at FF is +6.2 ps in every mode, still on the scan hop from
``g_result[3].data_q[54]`` to ``request_valid[4]``, and the worst slew at SS
is 0.3065 ns (``_20875_/B1``). Both rows were removed (commit e5641c5).

S12, not counted
================

The whole run S12 (commit e5641c5) started while the bank group's S10 was
still running. A sign-off run empties its folder first, so S12 found no
report of the bank group: ``levels`` failed ("no run of its own has judged
this GDS"), and the power check counted the bank groups at nothing (35.35 mW
against 100.5 mW in S9), which also lowered the drop. Its other figures
equal S13's. S12's runs/signoff.csv changes were dropped and the run was
repeated as S13 once S10 had ended. The two levels' runs must not overlap.

Whole sign-off run after the ECO (S13)
======================================

``signoff run signoff/squilla_wbx.toml -j 10 --record`` on T16's final
database after the ECO and its GDS (commit e5641c5), once S10 had ended, in
62 minutes beside the bank group's detailed route of the release build::

    PASS  electrical   25 of 25 items passed, 405 s
    PASS  slack        96 of 96 items passed, 411 s
    PASS  crossings    19 of 19 items passed, 430 s
    PASS  power        5 of 5 items passed, 834 s
    OPEN  lvs          6 of 7 items passed, 913 s
            fail wells: 896 n-wells reach no tap (fill every row): 472.77,188.31 um, ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  routing      6 of 6 items passed, 2924 s
    PASS  mutants      2 of 2 items passed, 3072 s
    PASS  drc          3 of 3 items passed, 3726 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=100.51 period_ns=1.111 setup_slack_ns=0.041476 hold_slack_ns=0.006232 ...
    SIGNOFF OPEN squilla_wbx (not signed off): 28 passed; open: lvs; not applicable:
      frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S9 (T16 routed)
     - S13 (T16 after the ECO)
   * - setup slack at SS
     - +41.5 ps
     - +41.5 ps
   * - hold slack at FF, every mode
     - -2.4 ps, 3 endpoints
     - +6.2 ps
   * - pins over the slew limit at SS
     - 1 (0.3223 ns)
     - 0 (worst 0.3065 ns)
   * - static drop, VDD and VSS
     - 1.117%, 1.109%
     - 1.117%, 1.109%
   * - power of the throughput run at TT
     - 100.5 mW
     - 100.5 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - verdict
     - SIGNOFF OPEN on lvs, slack, electrical
     - SIGNOFF OPEN on lvs

The one open item is the 'tool:' row of lvs ``wells``: the top counts the
bank groups' 896 n-wells without their taps, which it does not trace inside
the block, and the bank group's own runs S3 and S10 pass ``wells`` on the same
GDS file. The design is not signed off. runs/signoff.csv holds S13's figures.
