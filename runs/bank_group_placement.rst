===================================
Bank group: first placement at size
===================================

These runs took ``wbx_bank_group`` from its first synthesis to a placed
database at the 1.111 ns core clock, with scan flops, clock gates, 5% OCV and
3% setup uncertainty in. They ran on the RTL of the commits named in the run
table, with 4 threads. Placement timing uses an ideal clock, so skew is not in
these figures.

R1: first synthesis and the choice of WQ_DEPTH
==============================================

ORFS synthesis at the WC corner, RVT only, an empty adder map and DFFHQx4 in
the dont-use list, so that flops map to DFFHQN, which has the scan twin SDFH.
Only ``WQ_DEPTH`` was changed between these runs::

    15433 2.79E+03 cells        (WQ_DEPTH 16, incl. 2 fakeregfile_64x64)
     3192  930.787   DFFHQNx1_ASAP7_75t_R

.. list-table:: Cells of one bank group by write-queue depth
   :header-rows: 1

   * - WQ_DEPTH
     - cells, RTL before the group-number register
     - cells, current RTL
   * - 16
     - 15,433
     - 15,406
   * - 19
     -
     - 18,135
   * - 20
     - 18,703
     - 19,197
   * - 21
     - 18,923
     - 22,182
   * - 24
     - 20,691
     -

Each queue entry costs about 210 cells per bank. The count jumps between 20
and 21 on the current RTL because ABC maps the larger forwarding mux
differently. We set ``WQ_DEPTH`` to 20, the depth nearest the planned 19,000
cells on the RTL as it stands.

R1 to R3: the group number in series with the write select
==========================================================

The first netlist failed at SS only from the tied ``group_id`` input::

    Startpoint: group_id[1] (input port clocked by core_clk)
    Endpoint: g_bank[1].u_bank.u_queue.g_entry[13].above_data[0]$_DFF_P_/D
      550.0  input external delay
      ... XOR2 (bank compare) -> AND5 (match) -> lowest-two select -> entry placement -> AO221
      required 1047.7   arrival 1195.9   slack -148.1 ps

At global placement the same path stood at -353 ps and ``repair_timing``
thrashed between -258 and -317 ps for ten minutes (1,700 iterations, +2.2%
area) without converging, so we stopped it. The input is tied at the top but
timed as an ordinary input, so its 550 ps budget ran straight into the bank
compare. The fix is in the RTL: the bank group registers ``group_id`` once
before the compare. Register-to-register paths had +66 ps before repair.

R4 and R5: placement and the setup margin
=========================================

With the register in, placement met timing with no repair of note. The worst
path was the forwarding compare from the queue's compare register through the
youngest-match select to the read register, +27.2 ps. A second run with a
30 ps setup margin in ``repair_timing`` and the scan flops allowed to be sized
gave +50.2 ps at no cost in area, and went into the flow.

R6: static drop estimate
========================

``analyze_power_grid`` on the placed database at TT, with a guessed activity
(0.2, inputs 0.3) and placement parasitics, fed at the M6 supply pins::

    Worstcase IR drop: 6.34e-03 V   Percentage drop  : 0.91 %   (VDD)

The worst nodes were the macros' supply pins, whose M4 rails met only one core
M5 strap pair over an 8.36 um wide macro. A macro grid with its own M5 straps
at 1.08 um pitch brought the drop to 0.36% (VDD) and 0.33% (VSS), against the
bank group's 0.8% share. This is an estimate. The sign-off ir check on the
routed block with the workload's activity decides.

R7: full rebuild
================

``make bg-place`` from a clean build folder, WQ_DEPTH 21: synthesis 2 min,
floorplan 11 s, scan swap 10 s, placement 8 min::

    setup wns slow  42.9 ps        (SS, flow mode, ideal clock, 5% OCV, 33 ps uncertainty)
    hold wns fast   9.7 ps         (FF, 8 ps uncertainty)
    utilization     51.5 %         (cells, taps and macros over the core, 45.8% at the start)
    cells           24857          (taps excluded; 3,904 of them scan tie cells)

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - hold WNS (FF)
     - cells
     - utilization
   * - R3, group number unregistered
     - -353 ps at global placement
     - not reached
     - not reached
     - not reached
   * - R4
     - +27.2 ps
     - +10.3 ps
     - 24,870
     - 51.5%
   * - R7
     - +42.9 ps
     - +9.7 ps
     - 24,857
     - 51.5%

``make bg-check`` passed on R7, and failed with five items (orientation, west
edge, pin edge, keep-out, buffer strip) on a scratch copy with bank 0's macro
turned R0. ``signoff run --early`` on the placed database passed lock, taps,
sdc, constrained and exceptions.

R8: WQ_DEPTH 20 and port buffers
================================

The sign-off's electrical check wants a buffer between every switching port
and the logic, and the result and read-index inputs went straight to flop D
pins. The placement stage now runs ``buffer_ports`` after global placement::

    [INFO RSZ-0027] Inserted 618 BUFx2_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 136 BUFx2_ASAP7_75t_R output buffers.

With ``WQ_DEPTH`` 20 synthesis gave 3,329 um2 including the macros and 3,762
flops. Placement took 7 min: setup +30.7 ps at SS, hold +8.6 ps at FF, 52.8%
utilization, 22,749 cells of which 3,762 are scan tie cells.

Not run here: the clock tree, routing, extraction and the full sign-off run.
The scan tie cells stand until the chains are stitched. The die outline
(63.45 x 126.90 um) follows from the count at WQ_DEPTH 21 and shrinks with 20.
