====
Runs
====

One row per run that decided something. Timing is at SS for setup and FF for
hold, in the flow's merged mode, with 5% OCV and 3% setup uncertainty.
Placement figures use ideal clocks. "RTL" names the commit whose RTL the run
built. Figures on the register-file macros rest on their typical-only Liberty
and are estimates.

RTL freeze
==========

The RTL and the macro models are frozen at commit 1dde9ff, the RTL of every
run from R15 and T7 on, and closure starts from it. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded here with
it. From the freeze on, CI runs coverage with the bench.

The scan-order change of the closure moves the six clock muxes' shift inputs
(bank group g on ``shift_clk{g+1}``, the top on ``shift_clk0``), because the
chain now runs through the bank groups first and the top's own segment last
(runs/closure.rst, "Scan order"). Runs from T14 on build that RTL.

Run table
=========

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - R1
     - bank group
     - 9e82ec2
     - synthesis
     - -148.1 ps (netlist)
     - -273,636 ps
     - not run
     - not run
     - not run
     - 2,795 um2, 15,433 cells
     - bank_group_placement.rst
   * - R3
     - bank group
     - 9e82ec2
     - global placement, stopped
     - -353 ps
     - -613,832 ps
     - not run
     - not run
     - not run
     - not reached
     - bank_group_placement.rst
   * - R7
     - bank group
     - ef96676
     - placement
     - +42.9 ps
     - 0
     - +9.7 ps
     - not run
     - not run
     - 51.5% of 7,847 um2 core, 24,857 cells
     - bank_group_placement.rst
   * - R8
     - bank group
     - 281053e
     - placement
     - +30.7 ps
     - 0
     - +8.6 ps
     - not run
     - not run
     - 52.8%, 22,749 cells
     - bank_group_placement.rst
   * - R11
     - bank group
     - 281053e
     - clock tree
     - +7.8 ps
     - 0
     - +8.0 ps
     - not run
     - not run
     - 3,527 um2, 22,336 cells
     - bank_group_backend.rst
   * - R13
     - bank group
     - 281053e
     - detailed route, stopped on macro pins
     - +12.1 ps at global route
     - 0
     - +11.7 ps
     - 0
     - not reached
     - as R11
     - bank_group_backend.rst
   * - R14
     - bank group
     - 281053e
     - global route
     - +12.5 ps
     - 0
     - +12.0 ps
     - 0
     - not run
     - 3,520 um2, 22,298 cells
     - bank_group_backend.rst
   * - R15
     - bank group
     - 1dde9ff
     - global route, M2 and M3 held back
     - +5.6 ps
     - 0
     - +12.0 ps
     - 0
     - not run
     - as R14
     - bank_group_backend.rst
   * - R16
     - bank group
     - 1dde9ff
     - detailed route
     - +6.1 ps (extracted)
     - 0
     - +7.2 ps
     - 0
     - 0 router violations
     - 3,529.1 um2, 22,367 cells
     - bank_group_backend.rst
   * - R17
     - bank group
     - 1dde9ff
     - ECO, stopped
     - not reached
     - not reached
     - not reached
     - re-routed every net
     - 671,746 at 60% of iteration 0
     - not reached
     - bank_group_backend.rst
   * - S1
     - bank group
     - 1dde9ff
     - whole sign-off run on R16
     - +6.1 ps
     - 0
     - -12.6 ps (shift), +9.1 ps (func)
     - 0
     - 0 (DRC and LVS pass)
     - 3,534.7 um2, 22,495 cells, 55.8%
     - bank_group_signoff.rst
   * - S2
     - bank group
     - 1dde9ff
     - slack, power and drop after the shift budget, stopped
     - +6.1 ps
     - 0
     - all 72 slack items pass
     - 0
     - 0
     - as S1
     - bank_group_signoff.rst
   * - S3
     - bank group
     - 1dde9ff
     - whole sign-off run, SIGNOFF OPEN (ir)
     - +6.1 ps
     - 0
     - +9.1 ps
     - 0
     - 0 (DRC and LVS pass)
     - 3,534.7 um2, 22,495 cells, 55.8%
     - bank_group_signoff.rst
   * - T1
     - top
     - edad73c
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,727 cells of its own
     - top_placement.rst
   * - T2
     - top
     - edad73c
     - placement, constraint faults
     - -135.5 ps
     - -2,331 ps
     - -496 ps
     - 13.8% tiles at global placement
     - not run
     - not reached
     - top_placement.rst
   * - T3
     - top
     - edad73c
     - placement
     - +24.7 ps
     - 0
     - -8.4 ps
     - not run
     - not run
     - 3,097 um2 cells, 23,422 cells
     - top_placement.rst
   * - T4
     - top
     - edad73c
     - global route (analysis of T3)
     - not run
     - not run
     - not run
     - 1,031 (M6 128, M7 832)
     - not run
     - as T3
     - top_placement.rst
   * - T7
     - top
     - 1dde9ff
     - scan and placement
     - +19.0 ps
     - 0
     - -4.7 ps (ideal clocks)
     - 6,343 (5-iteration probe)
     - not run
     - 27% utilization
     - top_backend.rst
   * - T8
     - top
     - 1dde9ff
     - clock tree
     - -44.8 ps (flow mode only)
     - -111.8 ps
     - +7.0 ps
     - not run
     - not run
     - 3,740.3 um2, 26,237 cells
     - top_backend.rst
   * - T9
     - top
     - 1dde9ff
     - global route, stopped at 50 iterations
     - not reached
     - not reached
     - not reached
     - 410 (M5 17, M6 132, M7 261)
     - not run
     - as T8
     - top_backend.rst
   * - T10
     - top
     - 1dde9ff
     - clock tree on the routed bank group's views
     - +5.6 ps
     - 0
     - +6.2 ps
     - not run
     - not run
     - 3,722.2 um2, 26,387 cells
     - top_backend.rst
   * - T11
     - top
     - 1dde9ff
     - global route probes of the T10 tree (M6 band capacity)
     - +9.9 ps
     - 0
     - +3.0 ps
     - 0
     - not run
     - 3,719.0 um2, 26,236 cells
     - top_routing.rst
   * - T12
     - top
     - 1dde9ff
     - denser M8/M9 mesh; global and detailed route, GDS
     - +42.7 ps (extracted)
     - 0
     - -21.3 ps
     - 0
     - 0 router violations
     - 3,724.6 um2, 26,313 cells, 27.6%
     - top_routing.rst
   * - S4
     - top
     - 1dde9ff
     - sign-off of T12 in three parts, open (slack, electrical, equiv, rtl, lvs)
     - passes
     - 0
     - -31.6 ps (shift, SS)
     - 0
     - LVS open: 12 shorts
     - as T12
     - top_signoff.rst
   * - T13
     - top
     - 1dde9ff
     - final database with the router's patches; routed ECO trials E1 to E4, none converged
     - +42.7 ps (extracted)
     - 0
     - -30.5 ps (with the shift-mode port budgets; -41.2 ps at SS)
     - 0
     - 0 router violations; ECO trials stalled at 84 or more
     - 3,734.2 um2, 26,531 logic cells, 27.6%
     - top_routing.rst
   * - S5
     - top
     - 1dde9ff
     - whole sign-off run of T13 (commit c72b0db)
     - passes
     - 0
     - -31.6 ps (shift, SS)
     - 0
     - routing passes; LVS open: 12 shorts
     - as T13
     - top_signoff.rst
   * - R17
     - bank group
     - 1dde9ff
     - global route; stopped before detailed routing (scan_in budget counted from the clock pin)
     - -16.2 ps (GR, scan_in into its first flop)
     - -24.6 ps
     - -10.4 ps (shift)
     - 0
     - not routed
     - 3,536.0 um2 at the clock tree, hold buffers 5.35%
     - closure.rst
   * - R18
     - bank group
     - 1dde9ff
     - detailed routing, stopped after five passes at 1,618 violations (17,297, 5,995, 1,670, 1,622, 1,618)
     - -1.7 ps (GR)
     - -1.7 ps
     - +12.0 ps (GR)
     - 0
     - 1,618 (router, not converging)
     - 3,523.2 um2 at the clock tree, hold buffers 5.00%
     - closure.rst
   * - T14a
     - top
     - 4823303
     - clock tree, stopped by RSZ-0060 (hold margin 30 ps, 6,812 buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - T14b
     - top
     - 4823303
     - first global route, stopped by GRT-0183 (M6 capacity wrapped below zero beside the bank groups)
     - +15.9 ps (clock tree)
     - 0
     - +7.4 ps (clock tree)
     - n/a
     - n/a
     - 3,849.7 um2, hold buffers 6.16%
     - closure.rst
   * - R19
     - bank group
     - 1dde9ff
     - global route (M5 straps at 5.4 um with a pair by each edge); detailed routing not started
     - +10.4 ps (GR)
     - 0
     - +8.6 ps (GR)
     - 0
     - not routed
     - 3,524.1 um2 at the clock tree, hold buffers 5.02%
     - closure.rst
   * - T14
     - top
     - 4823303
     - scan stitch in the new order (16 chains, 3,890 flops), clock tree (3 leaf buffers, hold repaired to 12 ps), global route with no overflow; hold top-up at global route still running at the end of the session
     - +15.9 ps (clock tree)
     - 0
     - +7.4 ps (clock tree)
     - 0 (before repair)
     - not routed
     - 3,849.7 um2 at the clock tree, hold buffers 6.16%
     - closure.rst
   * - R20
     - bank group
     - 1dde9ff
     - rebuild from the committed files (d727255) to detailed routing; stopped in pass 3, since the pin strip's corridors kept only the minimum spacing from blockages that the router counts as wide metal
     - +10.4 ps (GR)
     - 0
     - +8.6 ps (GR)
     - 0
     - 16,131, 5,684, 5,045 after passes 0 to 2 (1,557 at the strip's edge)
     - 3,524.1 um2 at the clock tree, hold buffers 5.02%
     - closure.rst
   * - R21
     - bank group
     - 1dde9ff
     - corridors at the wide-metal spacing (7d0a8fa); detailed route converged in six passes (1 h 54 min, 8 threads); final database and GDS
     - +10.7 ps (extracted)
     - 0
     - +6.8 ps (extracted)
     - 0
     - 0 router violations
     - 3,542.7 um2, 22,568 cells, 55.9%, hold buffers 5.48%
     - closure.rst
   * - S6
     - bank group
     - 1dde9ff
     - whole sign-off run of R21 with --record: SIGNOFF FAIL, only on the pending row of the static drop, which no longer failed (VDD 0.640%, VSS 0.408% against 0.8%)
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - 0 (DRC and LVS pass)
     - as R21
     - closure.rst
   * - S7
     - bank group
     - 1dde9ff
     - whole sign-off run of R21 with --record, after the stale pending row was removed: SIGNOFF PASS, 28 checks pass
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - 0 (DRC and LVS pass)
     - 3,542.7 um2, die 7,446.9 um2
     - bank_group_signoff.rst
   * - T15
     - top
     - 4823303
     - rebuild on R21's abstract (wide-metal openings) and its clock-tree views; clock tree; global route's hold top-up (337 endpoints) unfinished after two hours, stopped
     - -28.0 ps (clock tree; a shift-clock path through a D pin in the merged mode), -10.4 ps after global route's setup repair
     - -77.2 ps (clock tree)
     - +9.2 ps (clock tree)
     - 0 (before repair)
     - not routed; pin access to every bank-group pin
     - 3,883.0 um2 at the clock tree, hold buffers 6.98%
     - closure.rst
   * - T16
     - top
     - 4823303
     - rebuild from placement on R21's final views; global route's hold top-up in batches; routed clean in nine passes; the routed ECO stopped in its detailed route, final database written with it off
     - +56.6 ps (routed, extracted)
     - 0
     - -3.5 ps (routed, extracted; +3.0 ps at global route)
     - 0
     - 0 router violations
     - 3,895.8 um2, 28,592 cells, hold buffers 7.28%
     - closure.rst
   * - S8
     - top
     - 4823303
     - whole sign-off run of T16 with --record (commit b084452): SIGNOFF FAIL on stale pending rows and two unlisted crossings to scan_out; open on slack and electrical
     - +41.5 ps
     - 0
     - -2.4 ps (every mode, FF, 3 endpoints)
     - 0
     - routing, DRC and LVS shorts pass; lvs wells a tool row
     - 3,905.3 um2, die 127,730 um2, wire 942,571 um
     - top_signoff.rst
   * - S9
     - top
     - 4823303
     - whole sign-off run of T16 with --record after the crossing listing and the pending cleanup (commit 76a0d8b): SIGNOFF OPEN, 26 checks pass; open on slack, electrical and the lvs wells tool row
     - +41.5 ps
     - 0
     - -2.4 ps (every mode, FF, 3 endpoints)
     - 0
     - routing, DRC pass; LVS open on the wells tool row only
     - as S8
     - top_signoff.rst
   * - S10
     - bank group
     - 1dde9ff
     - whole sign-off run of R21 with --record on the stronger bench (commit cb4e6f6): SIGNOFF PASS, 28 checks pass, 30 of 30 mutants caught
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - 0 (DRC and LVS pass)
     - as S7
     - bank_group_signoff.rst
   * - T16 ECO
     - top
     - 4823303
     - the ECO stage's threshold swaps on T16's routed database (commit be3f306): 41 swaps, no net routed again
     - +56.6 ps (extracted)
     - 0
     - -0.3 ps (extracted, merged mode; +15.7 ps at SS)
     - 0
     - 0 router violations, no electrical violator
     - 3,895.8 um2, 28,592 cells, hold buffers 7.28%
     - closure.rst
   * - S11
     - top
     - 4823303
     - slack and electrical only (--only), on T16 after the ECO: every item passes, both checks fail on their pending rows alone
     - +41.5 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - not run
     - as S8
     - top_signoff.rst
   * - S12
     - top
     - 4823303
     - whole run with --record on T16 after the ECO (commit e5641c5), started while the bank group's S10 had emptied its folder: levels failed and the bank groups' power was left out; not counted
     - +41.5 ps
     - 0
     - +6.2 ps
     - 0
     - routing, DRC pass; lvs wells a tool row
     - as S8
     - top_signoff.rst
   * - S13
     - top
     - 4823303
     - whole sign-off run of T16 after the ECO with --record (commit e5641c5): SIGNOFF OPEN, 28 checks pass, open only on the lvs wells tool row
     - +41.5 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - routing, DRC pass; LVS open on the wells tool row only
     - as S8
     - top_signoff.rst
   * - S14
     - bank group
     - 16db18a
     - release 1.0: whole run with --record on the rebuilt R21 from a clean make signoff: SIGNOFF PASS, 28 checks
     - +10.7 ps
     - 0
     - +9.9 ps (FF)
     - 0
     - routing, DRC, LVS pass
     - as S10
     - release.rst
   * - S15
     - top
     - 16db18a
     - release 1.0: whole run with --record on T17 (the rebuilt top after its ECO, 38 threshold swaps) from a clean make signoff: SIGNOFF OPEN, 28 checks pass, open only on the lvs wells tool row
     - +37.2 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - routing, DRC pass; LVS open on the wells tool row only
     - 28,586 cells, 3,903.7 um2 (sign-off), hold buffers 7.27%
     - release.rst
   * - T18
     - top
     - 4823303
     - release 1.1 (commit 3122fb7): rebuilt in one clean make signoff with the bank group's tap master (TAPCELL_ASAP7_75t_R) at the top; repeats T17 through its ECO: 233 top-up buffers at global route, detailed routing 12,826, 1,607, 1,117, 52, 31, 31, 2, 2, 0 violations in 1 h 18 min, 38 threshold swaps
     - +54.5 ps (flow, routed)
     - 0
     - +2.3 ps (flow, FF, after the swaps)
     - 0
     - 0 router violations
     - 28,586 cells, 3,894.1 um2, hold buffers 7.28%
     - release.rst
   * - S16
     - bank group
     - 3122fb7
     - release 1.1: whole run with --record on the rebuilt R21: SIGNOFF PASS, 27 checks (lock not compared: the clone had no lock beside it when the run started)
     - +10.7 ps
     - 0
     - +9.9 ps (FF)
     - 0
     - routing, DRC, LVS pass
     - as S10
     - release.rst
   * - S17
     - top
     - 3122fb7
     - release 1.1: whole run with --record on T18: SIGNOFF PASS, 28 checks (lock not compared, as S16), lvs wells passes
     - +37.2 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - 28,586 cells, 3,903.7 um2 (sign-off), hold buffers 7.27%
     - release.rst
   * - S18
     - bank group
     - 3122fb7
     - release 1.1: signoff run --release on R21: SIGNOFF PASS, 29 checks, lock and recorded figures compared
     - +10.7 ps
     - 0
     - +9.9 ps (FF)
     - 0
     - routing, DRC, LVS pass
     - as S10
     - release.rst
   * - S19
     - top
     - 3122fb7
     - release 1.1: signoff run --release on T18: SIGNOFF PASS, 30 checks, lock and recorded figures compared
     - +37.2 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - as S17
     - release.rst
   * - X1
     - top, ECO 1
     - 3122fb7 + eco/eco1
     - ECO 1 on T18: 732 cone cells in, 557 dead cells out, 4 hold buffers; detailed route stopped in its third pass with DRT-1231 on an untouched scan-enable pin 63 um from the change
     - (not reached)
     -
     -
     - 0
     - 785, 338 violations, then stopped
     - 
     - eco1.rst
   * - X2
     - top, ECO 1
     - 3122fb7 + eco/eco1
     - stage split in two, access points kept: the same DRT-1231 after passes of 1,035 and 255
     - (not reached)
     -
     -
     - 0
     - stopped
     -
     - eco1.rst
   * - X3
     - top, ECO 1
     - 3122fb7 + eco/eco1
     - X2's marker nets ripped first: routed clean in 4 passes (32.7 min); sign-off probe: frozen passes, shift-mode hold misses 4.8 ps on two error flags, 1,764 nets rerouted over the first bound
     - +54.7 ps (flow, routed)
     - 0
     - -5.2 ps (flow, FF, shift clock)
     - 0
     - 0 router violations
     - 
     - eco1.rst
   * - X4
     - top, ECO 1
     - 3122fb7 + eco/eco1
     - hold repair in every clock: 25 BUFx2 on 20 endpoints; routed clean in 3 passes (29.9 min); 757 cells added, 557 removed, 0 moved
     - +54.7 ps (flow, routed)
     - 0
     - +2.6 ps (flow, FF)
     - 0
     - 0 router violations
     - 29,004 cells, 3,919.0 um2, hold buffers 7.27% (with the ECO's 25)
     - eco1.rst
   * - S20
     - top, ECO 1
     - 4b10700
     - ECO 1: whole run with --record on X4: SIGNOFF PASS, 30 checks in four modes (frozen against T18, goals, equiv against the patched synthesized netlist)
     - +36.9 ps
     - 0
     - +5.9 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - 29,004 cells, 3,919.0 um2 (sign-off)
     - eco1.rst
   * - S21
     - top, ECO 1
     - 082a1b0
     - ECO 1: signoff run --release on X4: SIGNOFF PASS, 31 checks, lock and recorded figures compared (19 items)
     - +36.9 ps
     - 0
     - +5.9 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - as S20
     - eco1.rst
   * - T19
     - top
     - 4823303
     - release 1.2 (commit 313155f): release 1.1's top rebuilt in one clean make signoff; gives T16's layout again, not T18: 230 top-up buffers at global route (setup +8.3 ps, hold +3.0 ps, no overflow), detailed routing 12,547, 1,612, 1,125, 22, 9, 9, 1, 1, 0 violations in 57 min, 41 threshold swaps
     - +56.6 ps (flow, routed)
     - 0
     - -0.3 ps (flow, FF, after the swaps)
     - 0
     - 0 router violations
     - 28,592 cells, 3,895.8 um2, hold buffers 7.28%
     - release.rst
   * - X5
     - top, ECO 1
     - 313155f + eco/eco1
     - release 1.2: the ECO stage on T19: 732 cone cells and 26 hold buffers added, 557 removed, 0 moved; routed clean in one attempt, 6 passes (32 min)
     - +56.8 ps (flow, routed)
     - 0
     - -0.0 ps (flow, FF)
     - 0
     - 0 router violations
     - 29,011 cells, 3,920.7 um2, hold buffers 7.21%
     - release.rst
   * - S22
     - bank group
     - 1dde9ff
     - release 1.2: whole run with --record on the rebuilt R21: SIGNOFF PASS, 28 checks, lock compared
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - routing, DRC, LVS pass
     - 22,568 cells, 3,542.7 um2
     - release.rst
   * - S23
     - top
     - 4823303
     - release 1.2: whole run with --record on T19: SIGNOFF PASS, 29 checks, lock compared
     - +41.5 ps
     - 0
     - +6.2 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - 28,810 cells, 3,905.3 um2 (sign-off)
     - release.rst
   * - S24
     - top, ECO 1
     - 313155f + eco/eco1
     - release 1.2: whole run with --record on X5: SIGNOFF PASS, 30 checks in four modes (frozen against T19, goals 758, 557, 0 and 1,747 nets rerouted, equiv against the patched synthesized netlist)
     - +39.6 ps
     - 0
     - +6.0 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - 29,011 cells, 3,920.7 um2 (sign-off)
     - release.rst
   * - S25
     - bank group
     - 1dde9ff
     - release 1.2: signoff run --release on the rebuilt R21: SIGNOFF PASS, 29 checks
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - routing, DRC, LVS pass
     - as S22
     - release.rst
   * - S26
     - top, ECO 1
     - 313155f + eco/eco1
     - release 1.2: signoff run --release on X5: SIGNOFF PASS, 31 checks, lock and recorded figures compared
     - +39.6 ps
     - 0
     - +6.0 ps (every mode, FF)
     - 0
     - routing, DRC, LVS pass
     - as S24
     - release.rst
   * - S27
     - bank group
     - 1dde9ff
     - release 1.3: whole run with --record on the rebuilt R21: SIGNOFF PASS, 28 checks, lock compared
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - routing, DRC, LVS pass
     - as S22
     - release.rst
   * - S28
     - bank group
     - 1dde9ff
     - release 1.3: signoff run --release on the rebuilt R21: SIGNOFF PASS, 29 checks
     - +10.7 ps
     - 0
     - +9.9 ps
     - 0
     - routing, DRC, LVS pass
     - as S22
     - release.rst
   * - T20
     - top
     - 4823303 + eco/eco1 + eco/eco2 (c443b26)
     - release 1.3: the top from the patched sources; global route with no overflow and no hold top-up buffer, one setup miss of -9.1 ps in shift mode; detailed routing 11,928, 1,750, 1,191, 46, 16, 16, 2, 2, 0 violations in 93 min; routed ECO of 99 threshold swaps
     - +26.7 ps (flow, routed)
     - 0
     - -1.9 ps (flow, FF, after the swaps)
     - 0
     - 0 router violations; 18 pins over the slew limit in the flow
     - 28,989 cells, 3,909.7 um2 (sign-off), hold buffers 7.12%
     - release.rst
   * - S29
     - top
     - as T20
     - release 1.3: whole run with --record on T20, stopped after its crossings check failed (scan_out[1] from access_select[1] taken by the access fields' qualified entry)
     - 
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - S30
     - top
     - as T20
     - release 1.3: whole run with --record on T20: SIGNOFF FAIL, 26 checks pass; electrical (slew, 18 pins up to 0.3283 ns at SS), slack (hold) and clocks (port skew 66.3 ps against 55.55 ps) fail
     - +9.8 ps
     - 0
     - -0.76 ps (func, capture, mbist, FF)
     - 0
     - routing, DRC, LVS pass
     - 28,989 cells, 3,909.7 um2 (sign-off), hold buffers 7.12%
     - release.rst
   * - T21
     - top
     - as T20
     - release 1.3: T20's routed database through the routed ECO of commit f13751f with delay buffers: 113 threshold swaps (14 of them slowing the leaves of early port registers), clkbuf_leaf_139 moved to the nearest net of its depth (cr_free[1] to [3] 68 ps after the mean), one buffer for 23 far loads of net13059, 53 hold buffers; 89 nets routed again, 437, 318, 308 and 0 violations in 45 min of detailed routing (12 threads, 35.8 GB peak), 55 min for the stage
     - +27.6 ps (flow, final)
     - 0
     - +4.5 ps (flow, FF)
     - 0
     - 0 router violations; 0 pins over a slew or capacitance limit in the flow
     - 29,043 cells, 3,913.7 um2 (sign-off), hold buffers 7.21%
     - release.rst
   * - S31
     - top
     - as T21
     - release 1.3: whole run with --record on T21: SIGNOFF PASS, 29 checks in four modes; port skew 45.9 ps at SS (at most 55.55), worst slew 0.3149 ns (at most 0.32)
     - +8.3 ps
     - 0
     - +5.2 ps (shift, FF); +5.8 ps (func, FF)
     - 0
     - routing, DRC, LVS pass
     - 29,043 cells, 3,913.7 um2 (sign-off), hold buffers 7.21%
     - release.rst
   * - S32
     - top
     - as T21
     - release 1.3: signoff run --release on T21: SIGNOFF PASS, 30 checks, lock and recorded figures compared (record 19 of 19)
     - +8.3 ps
     - 0
     - +5.2 ps (shift, FF)
     - 0
     - routing, DRC, LVS pass
     - as S31
     - release.rst
