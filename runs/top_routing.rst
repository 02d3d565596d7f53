==========================================
Top level: global and detailed route, GDS
==========================================

These runs take the top (RTL 1dde9ff) from its clock tree (T10, on the routed
bank group's views) through global and detailed routing to its final
database and GDS. Timing is the flow's merged mode, setup at SS and hold at
FF, unless a sign-off run is named.

T11: why the bands overflowed
=============================

T9's global route overflowed only over the east bank groups, and its
congestion report gave a capacity of 4 for band gcells that hold 8.9 M6
tracks. Probes on the T10 clock-tree database, each a scratch OpenROAD
session (not a flow stage):

* With every signal net removed, the router's usage map showed 5 of the 9 M6
  tracks of every band gcell over a bank group as used, and none at the same
  rows over the spine. Removing the bank group's supply straps on M7 changed
  nothing; removing the bank group instances cleared it.
* The router halves a layer's capacity in every gcell that a hard macro's
  obstruction on the layer below spans (its transition-layer rule, meant for
  room around fat vias; every default via of this kit is wide enough to
  trigger it). The bank group's view covers its whole outline on M5, so M6
  over a group keeps 4 of 9 tracks even in the open bands.
* Destroying a master's obstruction boxes from Tcl does nothing (the count
  stays at 40), so the view itself cannot be edited in a session.
* The router's alternative engine (``global_route -use_cugr``) left 1,343
  overflow and -192.5 ps of setup.

``flow/top/band_capacity.tcl`` gives the capacity back: M6 doubled by a layer
adjustment of -1.0, then halved again by region adjustments in 49 slabs
outside the bank groups' outlines. Over an outline only the bands have M6
capacity, so only they keep the doubling. The region adjustment wraps below
zero (GRT-0113, reduced capacity 65,535) where a gcell on a region's first or
last row or column has no capacity, which the M6 straps cause, so the slabs
stand two tracks clear of the straps; the gcells along the straps keep the
doubling, about 400,000 track-gcells more than the real M6 capacity of
2.47 million.

.. list-table:: Global route of the T10 tree
   :header-rows: 1

   * - run
     - iterations
     - time
     - overflow
     - M6 demand
     - M7 demand
     - wire length
   * - T9 (earlier tree), bands at capacity 4
     - 50
     - 75 min
     - 410
     - 302,895
     - 131,721
     - not reached
   * - T11, bands at their capacity
     - 4
     - 1.5 min
     - 0
     - 354,987
     - 102,999
     - 989,338 um

The first full stage on this route (repair included) did not end: the hold
repair at a 10 ps margin ran 45 minutes on 680 endpoints without ending. Stack samples
showed each hold buffer re-running the router's overflow and congestion
passes and the legaliser's grid set-up over the whole die. The clock-tree
stage already repairs hold to 8 ps with placement parasitics, so the global
route stage now mends only what the routes' parasitics push below 3 ps, with
two router passes an update: 54 hold buffers in 44 s, setup +9.9 ps and
hold +3.0 ps, 0 overflow.

T12: denser mesh, global and detailed route
===========================================

The top's drop on the T10 clock-tree database was 3.87% VDD against its 1.6%
share, most of it in the M8 and M9 mesh (1.6 um straps, 50 um apart per
rail). Grid probes on the same database, the grid rebuilt in a scratch
session and measured by ``scripts/ir_drop.tcl`` (functional workload):

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD
     - VSS
   * - 1.6 um every 50 um (T10)
     - 3.87%
     - 3.50%
   * - 2.0 um every 50 um
     - 3.41%
     - 3.50%
   * - 1.6 um every 16.7 um
     - 1.87%
     - 2.30%
   * - 2.0 um every 16.7 um
     - 1.65%
     - 2.11%
   * - 1.6 um every 10 um
     - 1.39%
     - 1.93%
   * - 2.0 um every 10 um
     - 1.20%
     - 1.77%
   * - 2.0 um every 10 um, M7 straps 1.088 um
     - 1.20%
     - 1.77%

2.0 um is the layers' widest (PDN-0107 refused 4 um). ``flow/top/grid.tcl``
now builds 2.0 um straps every 10 um per rail; the bumps, 50 um apart per
rail, still land on crossings of their own rail. Wider M7 straps changed
nothing, so M7 stays as it was. VSS stays over its share.

The top was rebuilt from its grid with this mesh (``build/top_b`` while T10's
database stayed as fallback). Signals stay on M2 to M7, and the scan, placement,
stitching and clock-tree stages came out as in T10 (setup +5.6 ps, hold
+6.2 ps, 1,527 hold buffers, 26,387 cells). Global route, commit 277aed9:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow
     - 0 (M6 demand 355,000, M7 103,000 of 2.65 million)
   * - wire length
     - 989,067 um
   * - setup WNS (SS), route parasitics
     - +4.3 ps
   * - hold WNS (FF)
     - +3.1 ps, after 131 hold buffers in 1.7 minutes
   * - hold buffers
     - 120.9 um2, 3.25% of cell area
   * - electrical
     - 2 slew violations
   * - cells
     - 26,313 and 3,724.6 um2, without fill and taps

Detailed route of T12 (``flow/top/route.tcl``, 12 threads, 315,610 fill and
decap cells of all three threshold flavours placed first): 2 hours 43 minutes
and 33 GB at its peak, with one worker on a single thread for most of the
fourth to sixth iterations.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
   * - 0
     - 12,542 (M2 end-of-line keep-out 2,649, M6 shorts 942)
   * - 1
     - 1,838
   * - 2
     - 986
   * - 3
     - 25
   * - 4, 5
     - 10
   * - 6
     - 0

Wire 933,305 um (M2 253,231, M3 166,711, M4 154,317, M5 96,772, M6 201,595,
M7 60,677), 327,764 vias. The stage's summary then stopped on
``expected integer`` where it summed the nets' wire lengths (dbWire's length
comes back as a pointer in this Tcl interface), after the database had been
written; the summing is gone and the database was kept.

Final database (``flow/top/eco.tcl``, repair off): the extracted route reads,
in the flow's merged mode with ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS and FF
     - +42.7 ps and +264.5 ps
   * - hold WNS, SS and FF
     - -17.8 ps and -21.3 ps
   * - slew or capacitance violators
     - 22
   * - cells (without fill and taps), cell area
     - 26,313 and 3,724.6 um2; 40.4% RVT, 45.5% LVT, 14.2% SLVT
   * - hold buffers
     - 120.9 um2, 3.25% of cell area

The worst hold path is a scan hop inside the top's own segment,
``g_fp_result[0].data_q[42]`` to ``g_fp_result[4].data_q[42]/SI`` through one
hold buffer, timed on ``core_clk`` because the merged mode leaves ``scan_en``
free. The ECO repair stays off (see the bank group's R17), so these misses go
to sign-off as they are. The stage first crashed in sta's fanout check
(signal 11 in ``CheckFanouts``) on the extracted database, as the bank
group's had, and the GDS stage first failed because KLayout takes the format
from the file name (``final.gds.tmp``); both are mended and the routed
database was not rebuilt.

The picture of T12's wiring that stood here has been replaced by T16's
(runs/top_routed.png, runs/closure.rst).

The own drop script on T12's final database (``make ir-top``, functional
workload) gives 1.204% VDD (pass) and 1.771% VSS (over the 1.6% share), as
the grid probe on the clock-tree database had; sign-off's own figures are in
S4.

T13: final database with the router's patches, and the routed ECO
=================================================================

T12's final database was written after an extraction in the same session,
and extraction re-encodes every wire: the database lost the detailed router's
50,019 patches (``RECT`` pieces, mostly on M2), which S4's drc read as 15,240
``V1.M2.EN.2`` markers in 60 windows, and KLayout then joined short end
segments of five M2 wires and cut them short (S4's ``gds/wires``). The ECO
stage now reads the routing stage's SPEF instead of extracting, and writes the
final database before the extraction for its own reports. The GDS rule also
takes a copy of the bank group's GDS with its copies of the library cells
emptied, since KLayout added their shapes to the library's, and fails on any
joined path in KLayout's log.

A probe of sign-off on that final database (``--only drc,lvs``, stopped after
28 of 266 drc windows) read:

* ``gds/wires`` passes; ``V1.M2.EN.2`` fell to 2 markers, ``M2.S.6`` and
  ``M3.S.6`` to none. Rules outside the stock list left in those windows:
  ``M4.W.5`` 22, ``GCUT.AUX.1`` 13, ``M2.A.1`` 7, ``M3.W.1`` 4, ``M3.A.1`` 4,
  ``V1.M2.EN.2`` 2.
* ``shorts`` still 12 and ``wells`` still 896 (below).

Shorts in the bank groups' pin strips
-------------------------------------

The bank group's view keeps M1 to M5 and the M6 outside the bands blocked up
to 0.3 um short of its pin edge, so that the top can reach the pins. The
bank group's own router used that strip too: its final database has 1,509
wire and via shapes there (M2 288, M3 456, M4 443, M5 273, M6 49) on nets
other than the pin they lie on. The top's router saw an empty strip, and 243
top nets touch or come within spacing of those shapes; the 12 shorts are
among them (``g_result[0].data_q[13]`` has an M5 jog on bank group 0's
``wb_data[207]`` wire). ``flow/top/pin_strip.tcl`` lists the shapes from the
bank group's database, and the ECO stage can reroute the 243 nets with the
shapes as blockages (``TOP_ECO_PIN_STRIP=1``). That reroute did not converge
(below), so it is off, and the shorts stay open. The lasting fix is a view
that blocks those shapes, or a bank-group route that keeps out of the strip,
and a new top route after either.

Routed ECO
----------

The ECO stage mends hold, slew and clock-pin slew on the routed database and
routes only the nets that changed:

* The flow's merged mode times the result, request and AHB ports against the
  core and AHB clocks only, while shift mode budgets them from the shift
  clock with no hold margin outside; that was sign-off's worst hold miss. The
  stage adds those shift-mode budgets before repair, which moves the routed
  hold WNS from -17.8 to -41.2 ps at SS and from -21.3 to -30.5 ps at FF.
* Clock pins over 55 ps of slew at SS (``retry_read_stage[11]`` at 106.1 ps,
  ``retry_read_stage[6]`` at 60.5 ps, and the five shift-phase registers at 76
  to 77 ps, at the end of long wires) get a buffer beside them, one for each
  net.
* ``repair_design``, then ``repair_timing -hold`` to an 8 ps margin; unchanged
  cells stay locked while the new ones are legalized.
* Every net whose pins changed or moved loses its wires. Every other routed
  net becomes a special net for the route, its shapes copied to special
  wires and its guides removed, so the global and detailed routers take only
  the changed nets and see the rest as fixed metal; afterwards the special
  wires go and the nets are plain again with their own wiring. The router's
  access-point catalog is cleared first, since the router crashed (signal 11
  in ``dbITerm::setAccessPoint``) writing it back over the routing stage's.

A probe of the method on T12's routed database, with the wires of 67 nets
removed and nothing else changed, routed them to 0 violations in five
iterations (14.7 minutes on 12 threads). The ECO trials:

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - nets routed
     - detailed route violations by iteration
     - outcome
   * - E1: buffers, pin strips rerouted
     - 3,195 buffers
     - 5,933
     - 6,480, 3,194, 2,900, 2,281, 2,104
     - stopped, not converging
   * - E2: pin strips only (3 threads)
     - none
     - 243
     - 845 at 80% of the first
     - stopped
   * - E3: buffers only
     - 3,195 buffers
     - 5,709
     - 4,960, 2,935
     - stopped for E4
   * - E4: delay cells allowed, pin strips not rerouted
     - 1,139 (HB1 to HB4 and buffers)
     - 2,275
     - 1,830 and 522, then 84 by the eleventh (its log was overwritten by E5, whose first route is the same)
     - stopped, stalled at 84
   * - E5: E4, router stopped after ten, then the nets of the markers again
     - 1,139
     - 2,275, then 77
     - 1,830, 522, 399, 156, 126, 110, 107, 98, 91, 85, 84; second route stopped
     - stopped on DRT-0218

All trials start from T12's routed database with the same repair: 6
violations fixed by ``repair_design``, the two clock-pin buffers, and hold
repaired to +8.0 ps in the flow's estimate (from -41.2 ps at SS with the
shift-mode budgets). E1 and E3 placed 3,195 buffers (+0.7% area); allowing
the platform's delay cells (E4) took 1,139 cells (+0.3%) and less than half
the nets, and its route converged much faster, but the router cannot move
the held wires, and 84 violations stayed. E5 stopped the router after ten
iterations and routed the 77 nets named in the remaining markers again, held
neighbours included, with everything else held; the second
``detailed_route`` of the same session stopped on ``DRT-0218`` (a guide not
connected to the design) for over a thousand nets that had been held, so
that pass needs a session of its own and was taken out of the stage again.
No trial has yet written a final database. In E5 the second global route
also took nets that had been held through the first route (``op_data`` and
``cr_free`` among them) as nets to route, so the router's write-back may
remove a held net's own wiring; that was not checked, and the stage's check
for unrouted nets covers only the rerouted ones. The second global route,
given no report file, also wrote its congestion report to a file with a
garbled name in the working folder. The routed repair therefore stays off,
and
T13's final database is T12's routed database with its patches
(``TOP_ECO_REPAIR=0``, ``TOP_ECO_PIN_STRIP=0``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS and FF
     - +42.7 ps and +264.5 ps
   * - hold WNS, SS and FF, with the shift-mode port budgets
     - -41.2 ps and -30.5 ps
   * - slew or capacitance violators
     - 22
   * - cells, cell area, utilization
     - 26,531 logic cells, 3,734.2 um2, 27.6% (``make targets-top``)
   * - SLVT cells, hold buffers
     - 14.0%, 3.24% of cell area
   * - router patches kept
     - 50,019

runs/top_routed.png showed this database (T12's wiring) until T16's final
database replaced it (runs/closure.rst).
