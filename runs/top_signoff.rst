=================================
Top level: first sign-off run (S4)
=================================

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
