=======================================================
Bank group: scan, clock tree, global and detailed route
=======================================================

These runs carried ``wbx_bank_group`` (WQ_DEPTH 20, RTL 281053e) from the
placed database of R8 through scan stitching, the clock tree and global
routing, and into detailed routing. 4 threads, 8 for detailed routing.

R9: scan stitching
==================

``flow/bank_group/stitch.tcl`` cuts the scan flops into eight bands of equal
count from south to north, splits each band at its median x, and walks each
of the 16 regions in four-row strips, starting at the strip nearest the scan
pins. Scan enable goes on the buffered ``scan_en`` net, and the temporary tie
cells of the swap are removed::

    chains          16
    scan flops      3762
    chain lengths   235 236
    hop length      8160.0 um (longest 86.0 um)
    setup wns slow  9.9 ps
    hold wns fast   12.0 ps

Setup fell from +30.7 to +9.9 ps because each flop's output now also drives
the next flop's scan input. ``build/bank_group/scan_chains.txt`` gives each
chain's order for the scan simulation.

R10 and R11: clock tree
=======================

Three faults on the way:

* ``[ERROR CTS-0114] Clock shift_clk overlaps a previous clock.`` The flow
  mode puts both clocks on the port. The tree is now built with ``core_clk``
  alone and the flow SDC is read after it.
* Hung on the nearest leaf net, the register files landed behind the drain
  clock gate, and would have been clocked only while draining. Only leaves that
  reach the port through buffers alone now qualify. That put the macros 40 to
  50 ps after the flops' mean and cost 3,008 hold buffers (6.1% of cell area).
* A BUFx4 of its own at each macro gave an 86 ps slew on the two 25 fF clock
  pins, against the 60 ps clock-slew limit. It is now a BUFx12.

The tree builder puts the 52 clock gates on one tree and the ungated flops on
another, so a gate sees the clock about 150 ps before the flops it gates. The
enable paths into the gates lost that much (-112.3 ps from the BIST engine's
busy register to a queue entry's gate) and ``repair_timing`` closed them. This
is also the timing of the macro handover between BIST and the queues that the
second review asked for: its paths are timed and repaired in every functional
mode.

.. list-table:: After the clock tree (R11, placement parasitics)
   :header-rows: 1

   * - corner
     - insertion min
     - median
     - max
     - skew
   * - SS
     - 259 ps
     - 274 ps
     - 317 ps
     - 58 ps
   * - FF
     - 136 ps
     - 145 ps
     - 167 ps
     - 31 ps

Setup +7.8 ps at SS and hold +8.0 ps at FF, 2,388 hold buffers (174.1 um2,
4.94% of cell area, under the 8% limit). The port registers stay within the
55 ps that sign-off allows around the mean arrival. Most hold buffers sit in
front of scan inputs and of the result and read-index inputs, whose 30 ps
minimum input delay counts from the mean arrival.

R12: global route
=================

Signals on M2 to M6, clocks on M4 to M6, adjustment 0.25, with the reserved
M6 bands obstructed::

    M2   167317   95229   56.92%   0 / 0 / 0
    M3   239036  137338   57.45%   0 / 0 / 0
    M4   183396   58032   31.64%   0 / 0 / 0
    M5   179838   34058   18.94%   0 / 0 / 0
    M6    79288    3002    3.79%   0 / 0 / 0

No overflow on any layer. After repair with global-route parasitics, setup
+12.1 ps at SS and hold +11.7 ps at FF. An early sign-off run on the clock-tree
database failed sdc on the stitched scan ports in func, capture and mbist,
which no port entry named. They joined the functional entries of the
configuration, and the rerun passed 38 of 38.

R13: detailed route stops on the register files' pins
=====================================================

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_bank.g_macro_64.u_regfile.write_data\[51\] ...
    Failed to find a path between pin g_bank\[1\].u_bank.g_macro_64.u_regfile.u_macro/wdata_in[51] and source aps:
    ( 627 565 3 ) (Idx) / ( 11970 89772 ) (coords)

Eight such errors, all at macro pins, in the first iteration. The macro's pins
are 24 nm squares centred 12 nm above a multiple of 48 nm in its own frame,
and the die's M4 tracks lie 12 nm above a multiple of 48 nm. The floorplan had
put the macros on the row grid, 18 nm off the track grid, so every pin sat
between two tracks. The macro origins now step by 2.16 um, the least common
multiple of the 0.27 um row and the 48 nm M4 pitch, and the floorplan stops
if any signal pin of a macro is off the M4 tracks. With a 0.27 um step it
stops as it must::

    Error: floorplan.tcl, 86 register file g_bank\[0\].u_bank.g_macro_64.u_regfile.u_macro has 206 signal pins off the M4 tracks

R14: rebuild with the macros on the track grid
==============================================

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - other
   * - placement
     - +26.1 ps
     - +9.0 ps
     - 52.8%, 22,722 cells with 3,762 scan ties
   * - scan stitching
     - +14.9 ps
     - +13.4 ps
     - 16 chains of 235 and 236
   * - clock tree
     - +17.4 ps
     - +8.3 ps
     - 2,390 hold buffers, 4.95% of cell area, 22,298 cells, 3,520 um2
   * - global route
     - +12.5 ps
     - +12.0 ps
     - no overflow, 38.3% usage, no guide in a band

Detailed routing of R14 on 8 threads was still in its first iteration after
40 minutes, at 90% of it with 10,482 violations and 8.4 GB, when this record
was written::

    Completing 80% with 10482 violations.
    elapsed time = 00:30:21, memory = 8366.61 (MB).
    Completing 90% with 10482 violations.
    elapsed time = 00:39:12, memory = 8395.71 (MB).

Not run yet: detailed routing to the end, GDS, the views for the top and the full sign-off
run. Timing here rests on placement or global-route parasitics and on the
macros' typical-only Liberty, so it is an estimate.
