=================================
Own checks on the routed netlists
=================================

The project's own checks (see Own checks in the verification notes) ran on
the bank group's routed database (R16, RTL 1dde9ff) and on the top's newest
databases, since the top has no final database yet. One thread each.

Scan shift
==========

``make scan-sim-bank-group`` on the routed bank group::

    load A: 236 shifts, 0 stage mismatches
    load B while A unloads: 472 shifts, 0 stage mismatches
    flush while B unloads: 708 shifts, 0 stage mismatches
    FIGURE wbx_bank_group_least_hold_ns 1.000
    FIGURE scan_out_bits_checked 7582
    FIGURE stage_values_checked 11286
    SCAN SHIFT PASS

``make scan-sim-top SCAN_SIM_TOP_STAGE=3_stitch``, the stitched top (T7) with
the routed bank group in its four places, 16 chains of up to 1,189 stages,
13 minutes::

    load A: 1189 shifts, 0 stage mismatches
    load B while A unloads: 2378 shifts, 0 stage mismatches
    flush while B unloads: 3567 shifts, 0 stage mismatches
    FIGURE u_bank_group3_least_hold_ns 1.010
    FIGURE scan_out_bits_checked 38150
    FIGURE stage_values_checked 56814
    SCAN SHIFT PASS

BIST
====

``make bist-netlist SIM_TOP_STAGE=4_cts``, the top after its clock tree (T8)
with the routed bank group::

    BIST good             BIST_FAIL 0x000, expected 0x000, STATUS 0xc, window 2566 cycles
    BIST package 64x64    BIST_FAIL 0x0ff, expected 0x0ff, STATUS 0x4, window 2566 cycles
    BIST package 128x64   BIST_FAIL 0x300, expected 0x300, STATUS 0x4, window 2566 cycles
    BIST bank 5 only      BIST_FAIL 0x020, expected 0x020, STATUS 0x4, window 2566 cycles
    BIST bank 9 only      BIST_FAIL 0x200, expected 0x200, STATUS 0x4, window 2566 cycles
    BIST PASS

Four-state
==========

``make four-state`` on the RTL: 6,309 core cycles, no unknown sample of a
control output after any reset. The same bench on the top's clock-tree netlist
and an earlier routed bank group also passed, with ``scan_out`` left out
because each chain ends on a flop without a reset.

Physical targets and static drop
================================

.. list-table::
   :header-rows: 1

   * - figure
     - bank group, routed
     - top, clock tree (T8)
     - target
   * - starting utilization
     - 46.1%
     - no target
     - 46%
   * - SLVT cells
     - 0%
     - 14.2%
     - at most 32%
   * - hold buffers
     - 2,587, 188.6 um2, 5.34%
     - 1,378, 100.5 um2, 2.69%
     - under 8% of cell area
   * - static drop, functional
     - VDD 1.120%, VSS 0.751%
     - VDD 3.871%, VSS 3.803%
     - 0.8% and 1.6%
   * - static drop, shift
     - VDD 0.244%, VSS 0.210%
     - VDD 0.780%, VSS 0.766%
     - 0.8% and 1.6%

The functional drop misses at both levels. The bank group's is sign-off's
miss too (run S2). At the top, cutting the resistance of one part of the grid
to a quarter at a time showed the M8 and M9 mesh as the largest part of the
drop (20.2 mV to 12.2 mV) and the M7 straps over the bank groups second
(16.9 mV). The top's figure rests on a database without routing and on the
bank group's power from its own run.

Not run
=======

Flat timing (``make flat-timing``) needs the top's routed netlist and
parasitics, which do not exist yet. It was seen to stop on parasitics of the
wrong design. No check has run on a final top netlist.

On the routed top (T12)
=======================

The same checks on the top's final database of T12 (commit e0c0c35) with the
routed bank group in its four places, one after another on a machine shared
with the top's sign-off run.

``make targets-top``::

    logic cells                26531
    cell area                  3734.2 um2
    core area                  124478.2 um2
    utilization                27.6%
    SLVT cells                 3725, 14.0%             at most 32%            pass
    hold buffers               1658, 120.9 um2, 3.24%  under 8% of cell area  pass
    wbx_bank_group macros      4                       4                      pass
    fakeregfile_128x64 macros  2                       2                      pass
    physical targets passed

``make scan-sim-top``, 16 chains of up to 1,192 stages::

    load A: 1192 shifts, 0 stage mismatches
    load B while A unloads: 2384 shifts, 0 stage mismatches
    flush while B unloads: 3576 shifts, 0 stage mismatches
    FIGURE squilla_wbx_least_hold_ns 1.750
    FIGURE squilla_wbx_least_setup_ns 3.250
    FIGURE u_bank_group3_least_hold_ns 1.010
    FIGURE scan_out_bits_checked 38294
    FIGURE stage_values_checked 56814
    FIGURE errors 0
    SCAN SHIFT PASS

``make bist-netlist`` on both final netlists::

    BIST good             BIST_FAIL 0x000, expected 0x000, STATUS 0xc, window 2566 cycles
    BIST package 64x64    BIST_FAIL 0x0ff, expected 0x0ff, STATUS 0x4, window 2566 cycles
    BIST package 128x64   BIST_FAIL 0x300, expected 0x300, STATUS 0x4, window 2566 cycles
    BIST bank 5 only      BIST_FAIL 0x020, expected 0x020, STATUS 0x4, window 2566 cycles
    BIST bank 9 only      BIST_FAIL 0x200, expected 0x200, STATUS 0x4, window 2566 cycles
    BIST PASS

On the top's final database of T13
==================================

The same checks on T13's final database (T12's routing with the router's
patches kept, commit 4a58c7d) with the routed bank group, run beside the
top's sign-off run S5.

``make targets-top``: 26,531 logic cells, 3,734.2 um2, utilization 27.6%,
SLVT 14.0% (pass), hold buffers 3.24% of cell area (pass), 4 bank groups and
2 FP register files (pass), the same as on T12.

``make scan-sim-top``, 16 chains of up to 1,192 stages, two loads back to
back from an unknown divider state::

    load A: 1192 shifts, 0 stage mismatches
    load B while A unloads: 2384 shifts, 0 stage mismatches
    flush while B unloads: 3576 shifts, 0 stage mismatches
    FIGURE scan_out_bits_checked 38294
    FIGURE stage_values_checked 56814
    FIGURE errors 0
    SCAN SHIFT PASS

``make bist-netlist`` on both final netlists::

    BIST good             BIST_FAIL 0x000, expected 0x000, STATUS 0xc, window 2566 cycles
    BIST package 64x64    BIST_FAIL 0x0ff, expected 0x0ff, STATUS 0x4, window 2566 cycles
    BIST package 128x64   BIST_FAIL 0x300, expected 0x300, STATUS 0x4, window 2566 cycles
    BIST bank 5 only      BIST_FAIL 0x020, expected 0x020, STATUS 0x4, window 2566 cycles
    BIST bank 9 only      BIST_FAIL 0x200, expected 0x200, STATUS 0x4, window 2566 cycles
    BIST PASS

``make ir-top``, both workloads at the locked split, fed at the bumps::

    workload rail  feed     power mW    drop mV   drop % x1.25 drop %  limit %  result
    func     VDD   bumps     105.000      8.425    1.204        1.504     1.60  pass
    func     VSS   bumps     105.000     12.400    1.771        2.214     1.60  FAIL
    shift    VDD   bumps      18.800      1.690    0.241        0.302     1.60  pass
    shift    VSS   bumps      18.800      2.483    0.355        0.443     1.60  pass

The functional VSS drop stays over the top's share, as on T12; the shift
workload passes on both rails.
