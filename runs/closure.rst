=======================
Closure after S3 and S5
=======================

The first full pass left the bank group open on static drop (S3) and the top
open on slack, electrical, clocks, LVS, DRC, drop, levels, equivalence and
rtl (S5). This record follows each class to its cause and the fix, with the
runs that show it. The RTL stays at 1dde9ff except for the clock-mux phases
that the new scan order needs.

Register-file power counted twice
=================================

The kit's register-file Liberty charges about 1.345 pJ on every edge of
``rclk`` and ``wclk``. In the functional workload that is 4.98 mW for a
64x64 macro and 4.99 mW for a 128x64 macro (sign-off's
``power/instances.tsv`` in S3 and S5: 5.00 mW and 5.01 mW). Sign-off's
``macro_mw`` then added the specification's 2.5 mW and 3.0 mW on top, so
each macro counted about 7.5 mW. The own drop script set the specification's
figure alone and read no macro Liberty.

Both now take the larger of Liberty's figure and the specification's for
each macro and workload:

.. list-table::
   :header-rows: 1

   * - macro
     - workload
     - Liberty
     - specification
     - taken
   * - 64x64
     - functional
     - 4.983 mW
     - 2.5 mW
     - Liberty
   * - 64x64
     - shift
     - 1.205 mW (clocks at the 5 ns shift period)
     - 0.1 mW
     - Liberty
   * - 128x64
     - functional
     - 4.992 mW
     - 3.0 mW
     - Liberty
   * - 128x64
     - shift
     - 0.129 mW (leakage, clocks stopped)
     - 0.1 mW
     - Liberty

Sign-off's configurations carry no ``macro_mw`` any more. The own script
reads the macro Liberty and sets only the shortfall where the
specification's figure is larger. ``set_pdnsim_inst_power`` adds to an
instance's Liberty power in the currents that the solver uses, although the
report's total treats it as a replacement. A probe on bank 0's register file
showed it:

.. list-table::
   :header-rows: 1

   * - Liberty read
     - figure set
     - report total
     - macro current
     - macro node drop
   * - yes
     - none
     - 25.1 mW
     - 7.13 mA
     - 5.76 mV
   * - yes
     - 4.99 mW
     - 25.1 mW
     - 14.26 mA
     - 11.5 mV
   * - no
     - 4.99 mW
     - 24.7 mW
     - 7.13 mA
     - 5.74 mV

The script fails as before when a macro has no figure ("macro
fakeregfile_64x64 has no power figure").

On the S3 bank group database, with sign-off's feed points, the two agree at
the register files (5.74 mV against 5.76 mV) and differ in the cells:

.. list-table::
   :header-rows: 1

   * - analysis
     - power
     - VDD
     - VSS
   * - own script (0.5 toggles a period on every input)
     - 24.65 mW
     - 7.80 mV (1.115%)
     - 5.23 mV (0.747%)
   * - sign-off (simulated throughput workload)
     - 16.26 mW
     - 6.61 mV (0.944%)
     - 4.35 mV (0.621%)

The own script reads about 20% more drop because its random activity gives
the cells 14.7 mW against 6.3 mW from the simulated workload. We take 20% as
the stated margin between the two on one database.

Where the drop builds up
========================

We read sign-off's node data and cut one layer's resistance to 1% at a time
in the own script's analysis.

* At bank 0's register file most of the drop lies in M6. Each M6 row over
  the macro has one M7 crossing, and 1.44 mA a row flows 3.4 um along the
  0.288 um strap at about 4 mV. The macro's M4 bars come second.
* At the pin edge inside the reserved bands the rows are fed over the
  0.12 um M5 straps alone, and these carry most of the drop.
* The mirrored east groups were worse than sign-off saw (9.44 mV VDD), since
  the top's nearest VDD strap stood 9.72 um from their back edge instead of
  8.1 um. Sign-off's feed points were the west pattern.
* At the top, sign-off takes a block's current from the centre of each of
  its M6 supply pins, and the VSS drop at bank group 2 (14.1 mV) built up on
  the way to those points.

Options, own script, functional, worst node in mV, grid rebuilt on a copy
of the S3 database:

.. list-table::
   :header-rows: 1

   * - option
     - VDD west
     - VDD east
     - VSS west
     - VSS east
   * - as built
     - 7.80
     - 9.44
     - 5.23
     - 5.10
   * - core M5 at 2.7 um pitch
     - 5.74
     - 9.44
     - 3.59
     - 3.44
   * - M6 0.576 um wide
     - 7.20
     - 7.07
     - 4.88
     - 4.82
   * - both
     - 4.46
     - 6.45
     - 3.25
     - 3.26
   * - M5 at 2.7 um, top M7 alike in both orientations, straps over the
       register files and a VSS strap beside the centre line (taken)
     - 4.34
     - 4.34
     - 3.29
     - 3.29

The grid now has:

* bank group: core M5 straps at 2.7 um instead of 5.4 um, which take 14% of
  the M5 tracks in the logic area instead of 7%;
* top: a grid of its own for the mirrored east groups, so that every group
  sees its M7 straps at the same distances from its back edge, two more
  straps across the register files (VDD 4.32 um, VSS 5.12 um from the back
  edge) and a VSS strap beside the group's centre line, about 30 of the
  950 M7 tracks over a group.

With that grid sign-off read 0.536% VDD and 0.397% VSS on the bank group
(S3's database with the new grid, not routed). The own script read the top
at 1.500% VDD and 1.486% VSS (was 1.503% and 2.205%). Against 2.4% for the
two levels together (3% at 1.25 times the workload):

.. list-table::
   :header-rows: 1

   * - case
     - VDD, group + top
     - VSS, group + top
   * - before, functional
     - 1.349 + 1.503 = 2.85%
     - 0.747 + 2.205 = 2.95%
   * - after, functional
     - 0.620 + 1.500 = 2.12%
     - 0.470 + 1.486 = 1.96%
   * - before, shift
     - 0.326 + 0.379 = 0.71%
     - 0.229 + 0.559 = 0.79%

These figures rest on the earlier routed databases with the grid rebuilt.
The routed figures of the new runs follow below.

Pin strips
==========

The bank group's abstract left a 0.3 um strip along its pin edge open, and
the group's own router had put 1,509 shapes there (S5: 12 LVS shorts, six
DRC rules). The abstract now obstructs the whole outline on M1 to M5, and on
M6 outside the bands, leaving only the pins open with one spacing around
them. The bank group's floorplan blocks a strip 0.384 um deep along the pin
edge on M1 to M6, except each pin's own track, so its router reaches each pin
from inside along that track. One script writes the abstract for both
levels.

The floorplan check reads the abstract written from the placed bank group
and holds its coverage layer by layer. With one M3 rectangle removed it
fails as it must::

    FAIL: abstract covers the outline on M3 (7446.8808 um2 open)
    pass: abstract covers the outline on M4 (0.0000 um2 open)

Scan order
==========

Each chain now runs from ``scan_in`` through bank groups 3, 2, 1 and 0 to
the top's own segment and ``scan_out``. Bank group g shifts on
``shift_clk{g+1}`` and the top on ``shift_clk0``, so every hop still runs
from a later phase to an earlier one. Stitching rewires only the top's own
flops, and the scan ports are the only inserted pins. A reviewer who saw only
the requirements and the changed plan found one serious and four minor
points (C1 to C5 in the design review).

The first trial gave the bank group's ``scan_in`` a shift budget of 0 ns
counted from its clock pin. Its hold repair then put about 490 ps of
buffers at SS in front of each first scan flop, and the same paths missed
the functional budget of 550 ps at global route::

    Startpoint: scan_in[15] (input port clocked by core_clk)
    Endpoint: g_result[6].data_q[55]$_DFF_P_
                             -16.2   slack (VIOLATED)

The budget now counts from the group's mean clock arrival like every other
bank-group budget, and the top counts its ``scan_in`` ports from bank group
3's clock pin, so the top's hold repair puts the insertion delay between the
ports and the group, where the ports' functional budget is 444 ps.

Flat timing
===========

The flat script counted the core clock's port budgets from a register inside
a bank group. While the top's constraints are read, the bank groups'
registers are now left out of the mean arrival, as in sign-off, where each
bank group is one block. On T13's netlists and S5's parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before
     - after
     - sign-off (S5)
   * - func, SS, hold
     - -43.2 ps
     - -7.6 ps
     - -9.1 ps on the same input path
   * - func, FF, hold
     - -20.2 ps
     - -20.2 ps (the scan hop, not a port path)
     - -20.2 ps

Hold and slew before routing
============================

The flow's constraints now carry the shift-mode port budgets beside the
functional ones, so the repair at the clock tree and at global route answers
every mode's budgets at SS and FF. On T13 the routed clock arrivals moved by
up to 39 ps from their placement estimates, and the worst functional hold
miss at FF (a scan hop) lost 30 ps between the clock-tree stage and the
extracted route.

* Trial T14a repaired hold to 30 ps at the clock tree. The repair found 5,314
  endpoints, inserted 6,812 buffers and stopped at the 20% cap::

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 6812 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  That is about 14% of the cell area against the 8% limit.
* The clock-tree stage now repairs to 12 ps (3,254 buffers, 6.16% of the cell
  area, worst hold at FF +7.4 ps after the repair). At global route T14 found
  788 endpoints under 10 ps, and that repair, which routes the design's dirty
  nets again after each buffer in one thread, had run for over two hours when
  the session ended. Global route now tops up to 3 ps, as on T13, and the
  routed ECO takes what routing moves further.
* Register clock pins over 60 ps of slew at the slow corner get a buffer
  beside them at the clock-tree stage. T14 buffered three nets: the five
  shift-phase registers (70.1 to 70.5 ps), ``bank_stage_fp[1]`` (105.8 ps)
  and ``answer_valid[3]`` (60.1 ps).
* Global route repairs slew with a 20% margin instead of 10%.

Trial T14b stopped in the first global route::

    [ERROR GRT-0183] Net net140: heap underflow during 3D maze routing.

The router had read 22,975,393 M6 resources against 2,464,979. The region
adjustment that restores the bands' M6 capacity wrapped below zero in the
gcells that straddle a bank group's edge, which the new abstract obstructs on
M6 up to the edge. With the slabs one gcell clear of the outlines M6 reads
-16.1% as on T13, and the route ends with no overflow.

Routed ECO
==========

The ECO stage no longer holds other nets as special wires. It repairs on the
routed database from its extracted parasitics, starts an incremental global
route, destroys the wires of each net whose pins changed or moved, ends the
incremental route and runs the detailed router, and it fails when a net that
had wires, or one that it rerouted, has none. A trial on T13's database
(new constraints on the old netlist, so its shift figures mean nothing)
inserted 385 hold buffers and two clock leaf buffers and routed 774 nets
again. The detailed router works on the whole die: at 4 threads its first
pass reached 50% with 1,726 violations in 63 minutes, at 29.5 GB, and was
stopped when the machine ran short of memory for the closure runs. The
method has not yet been seen to converge.

Bank group route with the new grid and strip (R18)
==================================================

R18 took the bank group from synthesis through the new floorplan (M5 straps
at 2.7 um, pin-strip blockages) to detailed routing. The clock tree closed
with setup +21.9 ps and hold +9.1 ps (hold buffers 5.00% of the cell area),
and global route with setup -1.7 ps at SS, hold +12.0 ps at FF and no
overflow. The detailed router did not converge:

.. list-table::
   :header-rows: 1

   * - pass
     - R16 (old grid, no strip)
     - R18
   * - 0
     - 14,084
     - 17,297
   * - 1
     - 3,804
     - 5,995
   * - 2
     - 3,413
     - 1,670
   * - 3
     - 272
     - 1,622
   * - 4
     - 1
     - 1,618

It was stopped after the fifth pass. The router writes its marker report only
at its end, so the markers' rules and places are not known. What was read:

* Pin access is as on R16: every signal pin of the block has access points,
  and the register files' pins have planar access only (208 points, as
  before).
* Global route shows the denser M5 grid's cost: M3 resources fell from
  183,414 to 175,222, M4 from 183,498 to 178,833 and M5 from 179,969 to
  167,632, at much the same demand (M3 65% used). Every M5 strap brings an
  M2 to M5 via stack at each rail, which takes M3 and M4 tracks.

The next run keeps the core M5 straps at 5.4 um and mends the drop where it
builds up instead: in the rows inside the reserved bands, which only M5
feeds, and at the pin edge, where pdngen dropped the via stacks of the last
VDD strap in eight band rows (PDN-0195). It writes the router's markers after
every pass, so that a pass that stalls shows its rules.

Grid variants after R18, own script, functional, on the S3 database with the
new top feeds (M5 straps at 5.4 um unless stated):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - as built
     - 7.80 mV (1.115%)
     - 5.23 mV (0.747%)
   * - M5 at 2.7 um everywhere (R18)
     - 4.34 mV (0.620%)
     - 3.29 mV (0.470%)
   * - one more pair by the pin edge
     - 5.11 mV (0.730%)
     - 4.34 mV (0.620%)
   * - three more pairs by the pin edge
     - 5.10 mV (0.729%)
     - 4.33 mV (0.619%)
   * - one more pair by each edge (taken)
     - 5.07 mV (0.725%)
     - 4.22 mV (0.603%)
   * - as taken, and one pair in the middle
     - 5.04 mV (0.720%)
     - 4.13 mV (0.590%)

With a pair by each edge the worst nodes lie in band rows, by bank 1's
register file and near the west edge. The own script reads about 20% more
than sign-off on one database, so sign-off should read near 0.6%; that has
not been run.

R19 took the bank group with that grid to global route: setup +10.4 ps at
SS, hold +8.6 ps at FF, no overflow, and M3, M4 and M5 resources of 180,966,
182,796 and 176,884 (R16: 183,414, 183,498 and 179,969; R18: 175,222,
178,833 and 167,632). Its detailed route had not started when the session
ended.

R20: the stall's cause, the pin strip's spacing
===============================================

R20 rebuilt the bank group from the committed files on a new machine (commit
d727255, 8 threads). Every stage up to global route repeated R19 exactly: 2,424
hold buffers at the clock tree (5.02% of the cell area), setup +10.4 ps at SS
and hold +8.6 ps at FF at global route, no overflow. Detailed routing again
did not converge::

    pass   violations
    0      16,131
    1       5,684
    2       5,045
    3       4,159 at half of the pass, stopped

This time the router wrote its markers after every pass. After pass 2, 1,709
of the 5,045 markers lay at x of 60 um or more, within 0.7 um of the pin edge
(61.02 um), and 1,557 of those at x = 60.6 um, where the pin access strip
begins: 1,200 M4 and 357 M6 spacing markers between a strip blockage and a
signal wire onto a pin. The strip left each pin a corridor of the pin's width
and the minimum spacing (0.024 um on M4) each side, but the router counts a
blockage as wide metal, and the kit's spacing table wants 0.072 um between
wide metal and any wire on M4, M5 and M6. No wire onto a pin could be legal,
so the passes could not converge; R18 had the same strip and stalled the same
way, which the denser M5 grid made look like a grid problem. The other markers
near the edge (about 150) sit between wires onto the pins and the M2 to M5 via
stacks of the last strap pair at 60.18 and 60.37 um, which R16 had as well and
routed clean.

The fix gives each pin's corridor the layer's wide-metal spacing (the
layer's spacing for a block-wide width, 0.072 um on M4 to M6), so that only
the pin's own track is open through the strip, and opens the abstract by the
same spacing around each pin, since the abstract's obstructions carry no
design-rule width, so the top's router also reads them at their drawn, wide
width (commit 7d0a8fa). The abstract changes, so the
top starts again from its floorplan.

R21: the bank group routed clean
================================

R21 is R20 with the corridors widened (commit 7d0a8fa), 8 threads. The stages
up to global route repeated R20 exactly (setup +10.4 ps at SS, hold +8.6 ps at
FF). Detailed routing converged in six passes, against R16's on the old grid
without the strip:

.. list-table::
   :header-rows: 1

   * - pass
     - R16
     - R20
     - R21
     - R21 markers within 1 um of the pin edge
   * - 0
     - 14,084
     - 16,131
     - 14,237
     - (no report after pass 0)
   * - 1
     - 3,804
     - 5,684
     - 4,006
     - 101 (R20: 1,742)
   * - 2
     - 3,413
     - 5,045
     - 3,506
     - 91 (R20: 1,709)
   * - 3
     - 272
     - stopped
     - 230
     -
   * - 4
     - 1
     -
     - 10
     -
   * - 5
     - 0
     -
     - 0
     -

1 h 54 min and 11.2 GB at peak; 195,921 um of wire, 302,935 vias, and no signal wire in a reserved
M6 band. On the extracted SPEF the stage reads setup +10.7 ps at SS and hold
+6.8 ps at FF in the flow's merged mode.

With the new abstract, the top's router finds access to every pin of the
four bank groups: a pin-access run (scripts/pin_access_probe.tcl) on the top's clock-tree database (T15)
reported 6,948 planar access points on the pins of the bank groups and the two
FP register files, and no macro pin without one (``#macroNoAp = 0``).

The floorplan check's coverage item allowed each pin only its minimum spacing
open, so it failed on the wider openings (M4 20.04 um2 and M6 107.09 um2 open,
in a CI run of commit cf89673). It now allows the same wide-metal spacing as
the abstract, passes on R21's placed abstract, and still fails on an abstract
with its first M4 obstruction taken out (7,408.8 um2 open).

T15: the top on the new abstract
================================

T15 rebuilt the top (RTL 4823303) on R21's abstract, with the bank group's
timing views written from R21's clock-tree database, one corner a session
(mean clock insertion 263.3 ps at SS, 189.8 ps at TT, 147.5 ps at FF). An
earlier start on the abstract before commit 7d0a8fa was stopped at global
route when the abstract changed.

* Placement: setup +26.0 ps at SS with ideal clocks.
* Clock tree: setup -28.0 ps at SS (TNS -77.2 ps), hold +9.7 ps at SS and
  +9.2 ps at FF after repair to 12 ps; 3,716 hold buffers (6.98% of
  3,883.0 um2; T14 had 3,254 and 6.16% on the old bank-group views); 28,603
  cells, 593 clock buffers. The setup misses end at
  ``u_conflict_counters.drop_increment[2]``, on a path from bank group 3's
  ``err_drop[1]`` launched by ``shift_clk4`` into the functional D pin of a
  flop clocked by ``shift_clk0``: the flow's merged mode leaves ``scan_en``
  free, so it times this shift-clock path through the D pin. The functional
  path to the same pin has +156 ps. Whether sign-off's shift mode times it
  was not checked on this database.
* Global route: no overflow; setup repair left -10.4 ps on the same endpoint.
  The hold top-up to 3 ps started on 337 endpoints at 13:57 and was still
  running, in one thread, when the session had to close more than two hours
  later; it was stopped, and T15 has no global-route database.

The top-up's cost is the resizer's parasitics update under global-route
parasitics: each inserted buffer routes its nets again and legalises. T14's
top-up at 10 ps ran over two hours on 788 endpoints, and T15's at 3 ps on 337
endpoints as long. Repairing hold at the clock tree to a larger margin, so
that fewer endpoints reach the top-up, or leaving the last few picoseconds to
the routed ECO, are the next choices; neither has been run.

After S7 the bank group's timing views were written again from R21's final
database, one corner a session, for the top's next build: the mean clock
insertion reads 256.5 ps at SS, 181.2 ps at TT and 138.0 ps at FF, 6.8 to
9.5 ps below the clock-tree views that T15 was built on. The top's flow
rebuilds from placement when these views change, so its next run starts on
them.

Scan shift in the new order
===========================

The scan shift simulation ran on the stitched top of T14 with R18's stitched
bank group in each of the four places, in the new segment order and phases
(bank group g on phase g+1, the top on phase 0), from an unknown divider
state with the parking pulse and two loads back to back::

    load A: 1192 shifts, 0 stage mismatches
    load B while A unloads: 2384 shifts, 0 stage mismatches
    flush while B unloads: 3576 shifts, 0 stage mismatches
    FIGURE scan_out_bits_checked 38294
    SCAN SHIFT PASS

These are stitched, not final, netlists: the clock tree and the routed
delays are not in them.


T16: the top routed on the bank group's final views
====================================================

T16 rebuilt the top (RTL 4823303, commits 5ec1ec6 and after) from placement
on R21's abstract and on the bank group's timing views written from R21's
final database, one corner a session. Placement and the stitch repeated
T15's floorplan; the stages ran on 6 threads, detailed routing and the ECO
on 12.

The hold top-up at global route is new. The resizer's own repair legalised
the die and routed the changed nets again after every buffer it added: it
ran over two hours on T14 and T15 and did not end. The stage now reads the
endpoints under 3 ps with the routes' parasitics, puts one delay buffer
(``BUFx2_ASAP7_75t_R``) in front of each endpoint whose setup slack is at
least 40 ps, and then legalises and routes incrementally once a batch:

::

    hold top-up batch 1: 228 endpoints under 3.0 ps, worst -6.9 ps
    hold top-up batch 1: 228 buffers, 0 endpoints left
    hold top-up batch 2: 2 endpoints under 3.0 ps, worst -5.0 ps
    hold top-up batch 3: 0 endpoints under 3.0 ps
    hold top-up until 17:10:15, 230 buffers

Three minutes in all, against more than two hours unfinished.

.. list-table::
   :header-rows: 1

   * - stage (flow's merged mode)
     - setup SS
     - hold SS
     - hold FF
     - hold buffers
     - other
   * - clock tree (placement parasitics)
     - +13.9 ps
     - +16.3 ps
     - +10.9 ps
     - 3,658, 6.88% of 3,877.4 um2
     - 28,528 cells, 583 clock buffers, 0 slew or capacitance violators
   * - global route, after repair and top-up
     - +8.3 ps
     - +11.3 ps
     - +3.0 ps
     - 7.28% of 3,895.8 um2
     - 28,592 cells, no overflow (M2 16.8%, M6 12.6%, M7 3.8% used), 0 violators
   * - detailed route (extracted)
     - +56.6 ps
     - +9.2 ps
     - -3.5 ps (TNS -11.1 ps)
     -
     - 1 slew violator

T15's setup miss through ``drop_increment[2]``'s D pin did not come back:
the clock tree's repair met it (+15.5 ps at that endpoint). The clock tree
buffered three long leaves (``rd_en[8]`` at 95.9 ps, ``op_data[20]`` at 63.6
ps, and the five shift-phase registers at about 70.6 ps slew at SS).

Detailed routing took 2 hours 50 minutes on 12 threads, 33.1 GB at its peak,
and converged in nine passes: 12,547, 1,612, 1,125, 22, 9, 9, 1, 1 and 0
violations. Passes 4 to 7 held a cluster of M6 shorts and V5 cut-spacing
markers at the west edge of the FP register files (x 248.5 to 249.4 um,
y 116.9 to 121.2 um). Wire 942,571 um, 341,394 vias.

On the extracted route the resizer counted 38 endpoints with hold
violations against the ECO's 5 ps target.
The resizer's hold repair took two to three minutes a buffer there too and
was stopped after three. The stage now puts one delay buffer in front of
each endpoint under the target, like the global route's top-up, and routes
only the changed nets again. Its first run stopped on signal 11 in
``sta::Properties::getProperty``, since path ends read after the first
insertion had gone stale; the endpoints are now read first. The second run
read 61 endpoints under 5 ps, added 61 buffers and routed 99 nets again.

The ECO's detailed route had reached half of its first pass after 21.6
minutes (199 markers so far, 30.7 GB), with every worker of the die
checked again although only 99 nets had lost their wires. The rest of the
session could not hold that and a whole sign-off run, so the ECO was stopped
and the final database was written from the routed one with the repair off
(``make top-eco TOP_ECO_REPAIR=0``): setup +56.6 ps at SS, hold +9.2 ps at
SS and -3.5 ps at FF in the flow's merged mode, one slew violator, no router
violations. 28,592 cells (45.0% RVT, 41.9% LVT, 13.1% SLVT) in 3,895.8 um2,
hold buffers 7.28% of it.

.. image:: top_routed.png
   :width: 100%

The routed top of T16, signal and clock wiring without the supply grid and
the fill.

Own checks on T16
=================

On T16's final database (commit b084452 and after):

* Physical targets: 28,810 logic cells in 3,905.3 um2, 27.7% of the core;
  SLVT 13.0%; hold buffers 3,888, 7.26% of the cell area (the global
  route's ``hold_gr_`` buffers count since commit b084452; the pattern
  before it missed 230); four bank groups and two FP register files. Pass.
* Static drop (``make ir-top``), bumps as feed points:

  .. list-table::
     :header-rows: 1

     * - workload
       - rail
       - power
       - drop
       - at 1.25 times
       - limit
     * - func
       - VDD
       - 128.9 mW
       - 1.503%
       - 1.878%
       - 1.6% (2.0% at 1.25 times)
     * - func
       - VSS
       - 128.9 mW
       - 1.486%
       - 1.857%
       - 1.6% (2.0%)
     * - shift
       - VDD
       - 28.2 mW
       - 0.380%
       - 0.475%
       - 1.6%
     * - shift
       - VSS
       - 28.2 mW
       - 0.375%
       - 0.469%
       - 1.6%

  With the bank group's own 0.749% and 0.619% (R21) the functional sums are
  2.252% VDD and 2.105% VSS against 2.4%, and at 1.25 times the workload
  2.814% and 2.631% (with the bank group's 0.936% and 0.774%) against 3%.
* Flat timing (``make flat-timing``) with the top's sign-off parasitics of
  T16 and the bank group's of S7: func, capture and mbist read setup
  +12.1 ps and hold +9.2 ps at SS, and hold -2.4 ps (TNS -3.3 ps) at FF on
  the scan hop of sign-off's slack item. Both shift runs stopped on signal 11
  in sta after reading the parasitics; the crash was not analysed. A first
  try of these runs overlapped a new sign-off run, which empties its folder
  and took the parasitics away from the runs still queued; those were run
  again once the files were back.

The scan shift, four-state and BIST simulations were not run on T16's final
netlists in this session.

Routed ECO by threshold swaps
=============================

T16's routed database missed sign-off's hold by 2.4 ps at FF on three scan
hops and its slew limit by 2.3 ps on one buffer (S9). A delay buffer mends
either, but then its detailed route checks the whole die again, about 45
minutes a pass. Every ASAP7 cell comes in three threshold flavours (R, L and
SL, slowest first) with the same footprint and the same pin shapes, so a
swap changes no wire. The three launching registers were LVT
(``SDFHx1_ASAP7_75t_L``) with RVT hold buffers behind them, and the slew
pin was an LVT buffer. A what-if in OpenROAD's timer on S9's own database, libraries and
parasitics read, for the three registers in RVT, hold +6.2, +8.2 and
+8.4 ps at FF and their setup 9 ps lower (668 ps and more left), and for
the buffer in SLVT 275.0 ps of slew at SS against 322.3 ps.

The ECO stage (``flow/top/eco.tcl``) now swaps before it buffers. Each
endpoint under 5 ps of hold takes a slower flavour on a cell of its path,
the launching register first, wherever that cell keeps 40 ps of setup, and
each driver over 95% of the 320 ps slew limit takes a faster one. A swap is
undone if the timer then reads less setup than the reserve or a slew over
the margin, and only masters with equal pin shapes are swapped. Delay
buffers and their detailed route now come only with ``TOP_ECO_BUFFERS=1``,
and stay off. The swaps are listed in ``build/top/reports/6_eco_swaps.rpt``.

After the swaps the timer read setup at -2.8 ns, where a fresh extraction of
the same wires read +56.6 ps, so the stage now reads the routed SPEF again
once the swaps are done. Wires are unchanged, so that SPEF still fits them.

On T16 (commit be3f306), in 8 minutes on 12 threads, the stage made 41
swaps: 23 launching registers and 15 input buffers from LVT to RVT for hold,
and three drivers for slew (``place13531`` LVT to SLVT, ``place13516`` RVT
to LVT, ``u_read_crossbar.op_data[449]`` LVT to SLVT). No net was routed
again, and every net kept its wires.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (T16)
     - after the swaps
   * - flow, setup at SS
     - +56.6 ps
     - +56.6 ps
   * - flow, hold at SS
     - +9.2 ps
     - +15.7 ps
   * - flow, hold at FF (merged mode)
     - -3.5 ps
     - -0.3 ps (``rq_tag[53]`` on the shift clock's port budget)
   * - flow, slew and capacitance violators
     - 1
     - 0
   * - sign-off, hold at FF, every mode
     - -2.4 ps, 3 endpoints (S9)
     - +6.2 ps (S11)
   * - sign-off, setup at SS
     - +41.5 ps (S9)
     - +41.5 ps (S11)
   * - sign-off, worst slew at SS
     - 0.3223 ns on ``place13531/Y`` (S9)
     - 0.3065 ns on ``_20875_/B1`` (S11)
   * - cells R, L, SL
     - 12,864, 11,976, 3,752
     - 12,901, 11,937, 3,754

S11 (``signoff run --only slack,electrical``) passed every item of both
checks and failed only on their two pending rows, which nothing failed
under any more; the rows were then removed.

Own checks on the final databases
=================================

Every own check ran on the final databases: T16 after its threshold swaps
(commit be3f306 and after) and R21. The simulations read the netlists that
the checks write from those databases.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim-top``
     - SCAN SHIFT PASS: 16 chains through bank groups 3 to 0 and the top's
       segment, longest 1,192 stages, 3,576 shifts (two loads back to back
       and a flush) from an unknown divider state, 38,294 scan-out bits and
       56,814 stage values, 0 errors; least margin at a segment boundary
       1.01 ns of hold and 3.25 ns of setup
   * - ``make scan-sim-bank-group``
     - SCAN SHIFT PASS: 16 chains, longest 236 stages, 7,582 scan-out bits,
       0 errors
   * - ``make four-state-netlist``
     - FOUR-STATE PASS: 6,309 core cycles, no unknown sample of a control
       output after any reset; ``scan_out`` is not checked on stitched chains
   * - ``make bist-netlist``
     - BIST PASS: the five runs of ``tests/cases/bist_planted_faults.txt``
       give their expected ``BIST_FAIL`` (0x000 good, 0x0FF and 0x300 with
       every macro of a size faulted, 0x020 and 0x200 with bank 5 or bank 9
       alone), each run 2,566 cycles
   * - ``make targets-top``
     - pass: 28,810 logic cells in 3,905.3 um2, 27.7% of the core; SLVT 3,754
       cells, 13.0% (at most 32%); hold buffers 3,888, 283.4 um2, 7.26% of the
       cell area (under 8%)
   * - ``make ir-top``, functional
     - pass: VDD 1.503%, VSS 1.486% at 128.9 mW, of which 108.6 mW in the
       macros and bank groups; 1.878% and 1.857% at 1.25 times (against 2.0%)
   * - ``make ir-top``, shift
     - pass: VDD 0.380%, VSS 0.375% at 28.2 mW
   * - ``make wells-top``, ``make wells-bank-group``
     - pass: the top's GDS holds 1,496 merged n-wells and 14,593 tap cells,
       and every n-well holds a tap's n-well, the 224 of each bank group
       among them; the bank group's own GDS, 224 n-wells, passes too
   * - ``make flat-timing``
     - pass in every mode: func, capture and mbist setup +12.1 ps and hold
       +22.7 ps at SS, hold +6.2 ps at FF; shift setup +102.0 ps and hold
       +18.0 ps at SS, hold +9.0 ps at FF

The bank group's targets and drop stand as measured on R21 after S7, since
its database is unchanged. Each register file takes the larger of its
Liberty power at the workload's activity and the specification's figure, and
Liberty's is the larger in every case:

.. list-table::
   :header-rows: 1

   * - macro
     - workload
     - Liberty
     - specification
     - taken
   * - 64x64 (bank group)
     - functional
     - 4.983 mW
     - 2.5 mW
     - 4.983 mW
   * - 64x64 (bank group)
     - shift
     - 1.205 mW
     - 0.1 mW
     - 1.205 mW
   * - 128x64 (top)
     - functional
     - 4.992 to 4.993 mW
     - 3.0 mW
     - 4.992 to 4.993 mW
   * - 128x64 (top)
     - shift
     - 0.129 mW
     - 0.1 mW
     - 0.129 mW

With the bank group's own drop (0.749% VDD, 0.619% VSS; 0.936% and 0.774% at
1.25 times) the functional sums are 2.252% and 2.105% against 2.4%, and 2.814%
and 2.631% at 1.25 times against 3%. The shift sums are 0.571% and 0.574%.

Flat timing's shift runs had stopped on signal 11 in sta. The scan inputs'
``set_input_delay`` names bank group 3's clock pin as ``-reference_pin``. In
sign-off that pin is a leaf pin of the hardened block, but in the flat
netlist it is hierarchical and has no timing vertex, and OpenSTA dereferences
the missing vertex at the next timing update (``Search::seedInputDelayArrival``).
A ten-line netlist with one flop behind a hierarchical clock pin shows the
same crash. The script now gives such a delay the nearest leaf pins: the
top's driver of the net for ``-min`` and the latest clock input behind the
pin for ``-max``, 8 ps apart at FF, so that the flat figure is never better
than the pin's own. It stops when no single leaf pin fits, and it was seen to
stop on a small netlist whose submodule clock comes straight from a port.

Sign-off's lvs ``wells`` item stays a 'tool:' row at the top: it counts the
896 n-wells of the four bank groups as without a tap, though it traces the
bank group only to its pins. The own check ``make wells-top``
(``scripts/well_taps.py``) stands in. It merges every n-well of the top's
GDS, the bank groups' inside it too, and requires each to touch the n-well of
a ``TAPCELL*`` cell. On T16 it passes in 18 seconds, and on a copy of the GDS
with the bank group's 1,350 tap cells removed it fails with 904 n-wells
without a tap, every bank group's 226 among them.
