# Squilla-WBX

Squilla-WBX is the banked physical register file and writeback crossbar of one
core of a 64-core server processor. It holds 512 integer and 256 FP registers
of 64 bits for two threads, takes eight results a cycle from the execution
pipes into write queues in front of ten single-read, single-write banks, and
answers twelve operand requests a cycle with one read per bank, reading a
register once and copying it to every port that asked. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C), as the top level `squilla_wbx`
and the bank-group partition `wbx_bank_group`, placed four times.

<img src="runs/top_routed_small.png" width="800" alt="Routed top level of release 1.3">

The routed top of release 1.3 (T21: T20 after its routed ECO), with the four
bank groups against the west and east edges. `make readme-picture` scales it
from runs/top20_routed.png (2000 pixels), and runs/ also holds release 1.1's
routed top (runs/top_routed.png, T18), the routed bank group (R21, which
every rebuild has repeated exactly) and both placed levels.

## Targets and results

**Release 1.3.** Release 1.3 is release 1.1's RTL with the patches of ECO 1
and ECO 2 (a mend of two faults around a core reset, below), and its top is
laid out anew from the patched sources. The bank group is release 1.1's,
rebuilt exactly (R21). The top, T20, was laid out from the sources of commit
c443b26 and the global-route script of 132de6f; its routed ECO, with delay
buffers and the port-register clock and far-load steps of commit f13751f,
gives T21. Both levels give SIGNOFF PASS with `--record` (S27, S31) and
`--release` (S28, S32); S31 and S32 ran at f13751f. Release 1.3 was built
step by step in the working build, not by one `make signoff` from a clean
clone (see Open). Figures come from S27, S31 and the own checks on R21 and
T21; runs/release.rst, "Release 1.3", records what ran.

| target | required | measured | run |
|---|---|---|---|
| sign-off, bank group, four modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock compared | S27 |
| sign-off, top, four modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared | S31 |
| release bars | `signoff run --release` passes | SIGNOFF PASS: bank group 29 checks, top 30 checks, with the lock and the recorded figures compared | S28, S32 |
| core clock at SS, bank group | 1.111 ns, no negative slack in any mode | setup +10.7 ps (SS), hold +9.9 ps (FF) | S27 |
| core clock at SS, top | 1.111 ns, no negative slack in any mode | setup +8.3 ps (SS), hold +5.8 ps (FF, func) and +5.2 ps (FF, shift), 96 slack items pass | S31 |
| clock skew at the ports | at most 5% of the period, 55.55 ps | 45.9 ps at SS, 38.2 ps at TT, 33.9 ps at FF (0 of 1,544 port registers over) | S31 |
| flat timing across both levels | no negative slack | func, capture, mbist: setup +8.4 ps, hold +24.3 ps (SS) and +5.8 ps (FF); shift: setup +60.9 ps, hold +20.5 ps (SS) and +5.8 ps (FF) | own check on S31's and S27's parasitics |
| slew and capacitance | within the libraries' limits | no pin over at either level (top's worst slew 0.3149 ns against 0.32 at SS) | S27, S31 |
| routing, DRC, LVS | no violations | 0 router violations; DRC and LVS (7 items, wells among them) pass at both levels | S27, S31 |
| ECO 2 bench | each new test fails on release 1.2 and passes after the mend | `+test=core_resets` fails on release 1.2's sources and passes on release 1.3's; all twelve runs pass in sign-off's bench and with the bound checkers (`make assertions`) | S31, own runs, doc/verification.rst "ECO 2 bench" |
| throughput, latency | 8 results and 10 registers a cycle, at most 5 and 4 cycles | 8.0, 10.0, 5, 0 | S31 (bench `+test=throughput`) |
| mutants caught, all modules and control logic | 85% and 70% | bank group 100% and 95.0%; top 93.3% (28 of 30) and 95.0% (19 of 20, 2 more equivalent) | S27, S31 |
| RTL lines and branches covered | 90% each | top 98.3% and 92.4%, bank group 100% and 100% | S31, S27 |
| top's size | about 17,000 cells | 18,650 cells (synthesis of the patched RTL), 29,043 placed, 3,913.7 um2 | S31 |
| SLVT share, hold buffers | at most 32%, under 8% of cell area | bank group 0%, 5.48%; top 11.0%, 7.21% | own checks on R21 and T21 |
| static drop, functional | 0.8% bank group, 1.6% top, 2.4% summed (3% at 1.25 times) | sign-off 0.640% (bank group), 1.117% (top, 100.37 mW); own check bank group 0.749% and 0.619%, top 1.503% and 1.486%, sums 2.252% and 2.105% (2.814% and 2.631% at 1.25 times) | S27, S31, own checks on R21 and T21 |
| static drop, shift | 0.8% and 1.6% | bank group 0.191% and 0.199%, top 0.380% and 0.375% | own checks on R21 and T21 |
| scan shift, every chain | passes | 16 chains, longest 1,191 stages, 38,243 scan-out bits, 0 errors; bank group alone 7,582 bits | own checks on T21 and R21 |
| four-state after each reset | no unknown control output | 6,309 cycles, 0 unknown samples | own check on T21 and R21 |
| BIST, ten macros, planted faults | each fault found | the five runs of tests/cases/bist_planted_faults.txt pass | own check on T21 and R21 |
| hand-off views | built and held to their databases | `make views`: 17 and 18 items pass | own check on R21 and T21 |
| wait states while the link comes up | the interface's table ("Transfers"); release 1.2 stated 8 to 11 and up to 7 | after `hresetn` 12 for every length, phase and `hclk` period tried; after `STATUS` bit 0 falls up to 8 (link up: 7 or 8 with the access in the read's data phase, 6 or 7 a cycle later) and up to 11 (close to another reset); after a reset's flag that came and went between the read and the access, up to 12, within the 5 to 12 of any OKAY access; with synchronizers one edge slower at most 16, 12 and 16 against the chip figures 17, 13 and 16. Missed against release 1.2's figures (below) | own checks W4 and W6 at 8d07c3d, W10 at 17dd510, on the release RTL |

T20's first routed ECO used threshold swaps only, and the top's first
sign-off run on it (S30) failed on slew (18 far loads of one net), on hold
(-0.76 ps at FF, `core_rst_n` to its synchronizer) and on port clock skew
(66.3 ps, `cr_free[1]` to `[3]` behind a leaf buffer placed 100 um from its
driver); the stage now buffers far loads, moves such a leaf to the nearest
net of its depth, slows the leaves of early port registers by threshold
swaps, and adds delay buffers by default.

## Earlier releases

**Release 1.2, commit 313155f.** Release 1.1 with ECO 1 (a write to a
counter clears it, below). It was made by one `make signoff` in a clean
clone with an empty `build/` and a fresh home folder, started once: it
rebuilt release 1.1's two levels, applied the ECO to the rebuilt top and
signed off both; 0 of 23 steps failed, 257 minutes in all (runs/release.rst,
"Release 1.2"). The ECO's configuration and the bank group give SIGNOFF
PASS with `--record` (S24, S22) and with `--release` (S26, S25); the rebuilt
release 1.1 top under the ECO, T19, gives SIGNOFF PASS with `--record`
(S23). T19 is not release 1.1's T18 but T16's layout again, since the top's
placement does not repeat itself (see Open). The ECO's run on T19 is X5;
its picture is runs/eco1_routed.png. The hand-off views of release 1.2 come
from X5 (`make eco1-views`). Figures come from S24 and S22 and from the own
checks of the same `make signoff` on the same databases.

| target | required | measured | run |
|---|---|---|---|
| sign-off, bank group, four modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock compared | S22 |
| sign-off, ECO 1 (the top), four modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, with [frozen] against the rebuilt release 1.1 top (T19) and equiv against the patched synthesized netlist | S24 |
| release bars | `signoff run --release` passes | SIGNOFF PASS: bank group 29 checks, ECO 31 checks, with the lock and the recorded figures compared | S25, S26 |
| core clock at SS, bank group | 1.111 ns, no negative slack in any mode | setup +10.7 ps (SS), hold +9.9 ps (FF) | S22 |
| core clock at SS, top with the ECO | 1.111 ns, no negative slack in any mode | setup +39.6 ps (SS), hold +6.0 ps (FF), 96 slack items pass | S24 |
| flat timing across both levels | no negative slack | func, capture, mbist: setup +12.1 ps, hold +22.8 ps (SS) and +6.0 ps (FF); shift: setup +101.8 ps, hold +20.0 ps (SS) and +9.0 ps (FF) | own check on S24's and S22's parasitics |
| slew and capacitance | within the libraries' limits | no pin over at either level (top's worst slew 0.3065 ns against 0.32 at SS) | S22, S24 |
| routing, DRC, LVS | no violations | 0 router violations; DRC and LVS (7 items, wells among them) pass at both levels | S22, S24 |
| frozen | ports, pins, pin order, outline, clock tree, placement kept | 0 changes but the 557 removed cells listed in signoff/squilla_wbx_eco1.frozen.toml | S24 |
| ECO goals, set from the count before the stage | cells added at most 769, removed at most 593, moved 0, nets rerouted at most 2,260 | 758, 557, 0, 1,747 | S24 |
| throughput, latency | 8 results and 10 registers a cycle, at most 5 and 4 cycles | 8.0, 10.0, 5, 0 | S24 (the ECO's bench) |
| mutants caught, all modules and control logic | 85% and 70% | bank group 100% and 95.0%; top with the ECO 93.3% (28 of 30) and 95.0% (19 of 20) | S22, S24 |
| RTL lines and branches covered | 90% each | top with the ECO 98.2% and 92.2%, bank group 100% and 100% | S22, S24 |
| top's size | about 17,000 cells | 18,645 cells (synthesis of the patched RTL), 29,011 placed | S24 |
| SLVT share, hold buffers | at most 32%, under 8% of cell area | bank group 0%, 5.48%; top 13.2%, 7.21% | own checks on R21 and X5 |
| static drop, functional | 0.8% bank group, 1.6% top, 2.4% summed (3% at 1.25 times) | sign-off 0.640% (bank group), 1.117% (top, 100.52 mW); own check bank group 0.749% and 0.619%, top 1.503% and 1.486%, sums 2.252% and 2.105% (2.814% and 2.631% at 1.25 times) | S22, S24, own checks on R21 and X5 |
| static drop, shift | 0.8% and 1.6% | bank group 0.191% and 0.199%, top 0.380% and 0.375% | own checks on R21 and X5 |
| scan shift, every chain | passes | 16 chains, longest 1,192 stages, 38,294 scan-out bits, 0 errors; bank group alone 7,582 bits | own checks on X5 and R21 |
| four-state after each reset | no unknown control output | 6,309 cycles, 0 unknown samples | own check on X5 and R21 |
| BIST, ten macros, planted faults | each fault found | the five runs of tests/cases/bist_planted_faults.txt pass | own check on X5 and R21 |
| hand-off views | built and held to their databases | `make eco1-views`: 17 and 18 items pass | own check on R21 and X5 |

What changed for software and for the chip is in doc/integration.rst,
"ECO 1 (release 1.2)": counter writes clear; the top's whole views change,
since T19 is routed otherwise than T18.

**Release 1.1, commit 3122fb7.** It was made by one `make signoff` in a clean
clone with an empty `build/`, started once: 0 of 19 steps failed, 286
minutes in all (runs/release.rst). Both levels give SIGNOFF PASS, the bank
group in S16 and the top in S17, each a whole run with `--record`, and
`signoff run --release` passes on both (S18 and S19, in the same `make
signoff`). The figures come from S16 (bank
group R21 rebuilt), S17 (top T18, the rebuilt top after its ECO) and the own
checks of the same `make signoff` on the same databases.

| target | required | measured | run |
|---|---|---|---|
| sign-off, bank group, four modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (lock compared in S18) | S16 |
| sign-off, top, four modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (lock compared in S19) | S17 |
| release bars | `signoff run --release` passes | SIGNOFF PASS at both levels: bank group 29 checks, top 30 checks, with the lock and the recorded figures compared | S18, S19 |
| core clock at SS, bank group | 1.111 ns, no negative slack in any mode | setup +10.7 ps (SS), hold +9.9 ps (FF), 72 slack items pass | S16 |
| core clock at SS, top | 1.111 ns, no negative slack in any mode | setup +37.2 ps (SS), hold +6.2 ps (FF), 96 slack items pass | S17 |
| flat timing across both levels | no negative slack | func, capture, mbist: setup +12.1 ps, hold +21.7 ps (SS) and +6.2 ps (FF); shift: setup +105.0 ps, hold +17.3 ps (SS) and +7.2 ps (FF) | own check on S17's and S16's parasitics |
| slew and capacitance | within the libraries' limits | bank group and top: no pin over (top's worst slew 0.3077 ns against 0.32 at SS) | S16, S17 |
| routing | no violations | 0 router violations, DRC and LVS pass at both levels | S16, S17 |
| n-well taps | every n-well tied | lvs `wells` passes at both levels: the top places the bank group's tap master, so the groups' own taps count at the top | S16, S17 |
| top global route over the bank groups | no overflow | 0, after the hold top-up too (233 top-up buffers) | T18 |
| results written per cycle | 8 | 8.0 | S17 (bench `+test=throughput`) |
| distinct registers read per cycle | 10 | 10.0 | S17 |
| request to operand without conflict | at most 5 cycles | 5 | S17 |
| result to a request that reads it | at most 4 cycles | 0 (same cycle at the pins) | S17 |
| mutants caught, all modules and control logic | 85% and 70% | bank group 100% (30 of 30) and 95.0% (19 of 20); top 93.3% (28 of 30) and 95.0% (19 of 20); survivors in doc/verification.rst | S16, S17 |
| RTL lines and branches covered | 90% each | top 98.2% and 92.1%, bank group 100% and 100% | S16, S17 |
| bank group size | about 19,000 cells, WQ_DEPTH 12 to 24 | 19,195 cells at WQ_DEPTH 20 (synthesis), 22,568 routed | S16, own check on R21 |
| top's own size | about 17,000 cells | 18,341 cells (synthesis), 28,804 routed without fill and taps | S17, own check on T18 |
| bank group starting utilization | 46% | 46.1% (55.9% routed) | own check on R21 |
| SLVT share | at most 32% of cells | bank group 0%, top 13.0% | own checks on R21 and T18 |
| hold buffers | under 8% of cell area | bank group 5.48%, top 7.27% | own checks on R21 and T18 |
| static drop, functional, bank group share | 0.8% | sign-off 0.640% VDD, 0.408% VSS (fed at the top's straps); own check 0.749% and 0.619%, 0.936% and 0.774% at 1.25 times | S16, own check on R21 |
| static drop, functional, top share | 1.6% | sign-off 1.117% VDD, 1.109% VSS at 100.54 mW; own check 1.503% and 1.486% at 128.9 mW, 1.878% and 1.857% at 1.25 times (against 2.0%) | S17, own check on T18 |
| static drop, functional, sum of both levels | 2.4% (3% at 1.25 times) | 2.252% VDD, 2.105% VSS; 2.814% and 2.631% at 1.25 times | own checks on R21 and T18 |
| static drop, shift | 0.8% and 1.6% | bank group 0.191% VDD, 0.199% VSS at 6.27 mW; top 0.380% and 0.375% at 28.2 mW | own checks on R21 and T18 |
| power of the throughput run | | bank group 16.29 mW, top 100.54 mW at TT (sign-off, register files at Liberty's figure) | S16, S17 |
| scan shift, every chain | passes | pass on the final netlists: 16 chains through bank groups 3 to 0 and the top, longest 1,192 stages, 38,294 scan-out bits; bank group alone 7,582 bits | own checks on T18 and R21 |
| four-state after each reset | no unknown control output | pass on the final netlists, 6,309 cycles, 0 unknown samples | own check on T18 and R21 |
| BIST, ten macros, planted faults | each fault found | pass on the final netlists: the five runs of tests/cases/bist_planted_faults.txt | own check on T18 and R21 |
| hand-off views | built and held to their databases | both levels pass `make check-views` (17 and 18 items) | own check on T18 and R21 |

Figures that rest on the register files' typical-only Liberty are estimates.

## Closed and open

Closed in the flow:

- the register files' power counts once, and both levels' grids are mended
  where the drop builds up;
- the bank group's abstract covers its whole outline but the pins, and its
  own routing keeps out of the strip along its pin edge; no LVS short and no
  DRC marker outside the stock rules at either level;
- the top places the bank group's tap cell (TAPCELL_ASAP7_75t_R), so one tap
  master serves the hierarchy and sign-off's lvs `wells` passes at the top;
  the 'tool:' row and the own well-tap check that stood in for it are gone;
- the scan chains run through bank groups 3 to 0 and the top's own segment
  last, so stitching touches only the top's own flops; equiv and rtl pass;
- the top's flow repairs hold against every mode's budgets at the clock tree
  and tops it up at global route;
- the routed ECO mends the last hold and slew misses by threshold swaps, which
  keep every wire (runs/closure.rst, "Routed ECO by threshold swaps");
- flat timing counts the port budgets from the top's own registers and runs
  in shift mode too;
- every stage of both levels depends on each file it reads, the top's timing
  views are moved in whole, the bank group's final stage no longer runs again
  on every `make` call, and `make -n signoff` runs nothing;
- `make views` builds and checks the hand-off views, and doc/integration.rst
  holds the integration notes;
- the global route's setup repair legalises and routes the buffers it adds
  (T20 had stopped on unplaced buffers), and the routed ECO also takes a
  faster flavor on a setup miss's path where hold allows (T20's one miss, a
  shift-mode path from bank group 3's `err_drop`, met by an SL capture
  register) and on the driver of a load pin over its slew limit;
- the routed ECO adds delay buffers by default, buffers the far loads of a
  long net, moves a clock leaf placed far from its driver to the nearest net
  of its depth, and slows the leaves of early port registers by threshold
  swaps, so that the registers on port paths keep within sign-off's port
  skew (T21: from 66.3 ps to 45.9 ps at SS, against 55.55).

Missed:

- release 1.3 misses release 1.2's stated wait states while the link to the
  core domain comes up. The first access after `hresetn` waits 12 wait
  states in simulation, against release 1.2's 8 to 11 (17 in the chip
  either way), because ECO 2 holds the link down for 4 `hclk` cycles after
  the release. An access right after `STATUS` bit 0 has read 0 waits up to 8
  after a core reset that found the link up, and up to 11 where the core
  reset came close to an AHB reset or to another core reset, against
  release 1.2's "up to 7" (11 in the chip; release 1.3: 13 and 16). Release
  1.2's own RTL waited up to 9 in the second kind of case. The interface
  ("Transfers") gives the figures that hold; the RTL is not changed. Runs
  W1 to W10 (runs/release.rst, "Wait states while the link comes up").

Open:

- release 1.3 was built step by step in the working build as the flow
  scripts were mended (runs/release.rst, "Release 1.3"), not by one
  `make signoff` from a clean clone: T20's layout, its routed ECO (T21) and
  the sign-off runs and own checks ran as single stages and make targets.
  A clean rebuild would lay the top out again, and since the top's placement
  does not repeat itself (below), it need not give T20;
- the top's placement stage does not repeat itself: its
  `optimize_mirroring` mirrored 5,934 instances in the release and 5,933 in
  a rerun from the same files (runs/release.rst, "Repeatability"). A clean
  rebuild can therefore give T16 (230 top-up buffers, as a run at 14c01e3
  did) or T17/T18 (233, as releases 1.0 and 1.1 did). Release 1.1's figures
  come from T18 as built in its start. Mending it changes the top and needs
  a new release;
- the recorded runs S16 and S17 of release 1.1 report the lock as not
  applicable, because no copy of the lock lay beside the clone when they
  started; the release runs S18 and S19 compared it and pass. In release 1.2
  every run compared it;
- the top's placement not repeating itself showed again in release 1.2:
  its start rebuilt release 1.1's top as T19, T16's layout (230 top-up
  buffers, 41 threshold swaps), not T18 (233, 38). The ECO and its sign-off
  passed on T19, and its frozen table, which `make signoff` now writes from
  the build's own stage, came out unchanged (the 19 flow-inserted cells it
  names kept their names). Release 1.2's GDS therefore differs from release
  1.1's outside the ECO too;
- the ECO's router stopped twice (X1, X2) on a pin without access point far
  from the change (DRT-1231); it routed clean once the nets of X2's markers
  lost their wires first (X3, X4). The stage now reads that list
  (eco/eco1/route_markers.txt) and, should the router stop so again, rips
  the pin's net and the last pass's marker nets and retries, up to three
  runs; the retry itself has not been seen to run (X5 also routed in one attempt). Why the router, started
  on release 1.1's clean routing, finds some 1,000 markers over the whole
  die, most on clock nets beside clock gates, is not known;
- X3 and X4 read the marker list with a parse that dropped names holding a
  bracket (99 of 162 names read). The parse is mended, and the committed
  list keeps only those 99 names, so that a rebuild repeats X4.

runs/closure.rst records the closure work and runs/release.rst both releases.
The RTL is frozen at commit 1dde9ff except for the clock muxes' shift phases
that the scan order needs (commit 4823303), and `rtl/` is in the lock.

## ECOs

The RTL is frozen, so each change after release 1.1 comes as patches that
make applies to a copy (`make sources`, build/sources/): `eco/eco1/` and then
`eco/eco2/`. The top's flow, its sign-off configuration, the RTL simulations
and the bound checkers read that copy. The bank group is unpatched.

**ECO 1 (counter clear, release 1.2).** A write to a counter clears it
(specification, "ECO 1: counter clear"; interface, "Counter clear (ECO 1)").
The changed plan had its review (doc/design_review.rst, "ECO 1 review", E1
to E9). Release 1.2 applied it as a scripted stage on release 1.1's routed
top (runs/eco1.rst): the 173 changed registers' fan-in cones (732 cells) went
into the database with every other cell locked, the 557 cells that then
drove nothing went, hold buffers went in front of changed endpoints, and
only the changed nets and the router's neighbours were routed again. Release
1.3 lays the top out from the patched sources instead, so that stage's rules
(`eco/eco1.mk`, `eco/eco1/*.tcl`, `eco/eco1/config.mk`,
`eco/eco1/route_markers.txt`, `scripts/eco_cones.py`, `scripts/eco_frozen.py`,
`signoff/squilla_wbx_eco1.toml` and its frozen table) stay in the tree
outside the build and CI. They run as they stand at commit 7960a26, whose
`make signoff` (the release 1.2 run was at 313155f) includes them.

**ECO 2 (core reset mends, release 1.3).** The AHB slave and the TAP hold
their link down for at least 4 `hclk` and 3 `tck` cycles, so that the core
side's answer has crossed before it falls and a link-ready level left in
flight by a second core reset is never taken for the link coming up
(specification, "Resets", links); each side's copy of a BIST result is no
longer reset with the core, so a core reset just after a run ends cannot
show it done with no fail bit. The counter checker now tests the cycle in
which the core takes a request. The held link down lengthens the wait
states while the link comes up, which release 1.3 lists as a miss (Closed
and open). doc/verification.rst, "ECO 2 bench", lists the tests and what
they printed on release 1.2's sources.

**ECO 1 on release 1.1's databases, S20 (X4).** Before release 1.2, the ECO
was run and signed off on the machine's copy of release 1.1's build (T18):
the figures below come from its whole sign-off run with `--record` (S20) and
the own checks on that database. Release 1.2's own figures, on the rebuilt
top T19 (X5, S24 and S26), are in the first table above.

| target | required | measured | run |
|---|---|---|---|
| sign-off of the ECO, four modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, with [frozen] against T18 and equiv against the patched synthesized netlist | S20 |
| release bars on the ECO | `signoff run --release` passes | SIGNOFF PASS, 31 checks, lock and recorded figures compared | S21 |
| core clock at SS | 1.111 ns, no negative slack in any mode | setup +36.9 ps (SS), hold +5.9 ps (FF) | S20 |
| frozen | ports, pins, pin order, outline, clock tree, placement kept | pass; the 557 removed cells listed in signoff/squilla_wbx_eco1.frozen.toml | S20 |
| goals from the count before the stage | cells added at most 769, removed at most 593, moved 0, nets rerouted at most 2,260 (raised from 1,412 after X3) | 757, 557, 0, 1,781 | S20 |
| mutants of the changed modules | caught, a survivor gets a better test | default draw and seeds 1 to 6: 35 in the two modules; two survivors now caught by new tests, two argued equivalent (doc/verification.rst, "ECO 1 bench") | mutants check with --seed |
| scan shift, four-state, BIST on the ECO's netlist | pass | pass: 38,294 scan-out bits, 6,309 cycles with 0 unknown samples, five BIST runs | own checks on X4 |
| static drop, physical targets | as release 1.1 | drop 1.503% and 1.486% (top, functional), sums 2.252% and 2.105%; SLVT 13.2%, hold buffers 7.27% | own checks on X4 |
| flat timing across both levels | no negative slack | func, capture, mbist: setup +12.1 ps, hold +21.8 ps (SS) and +5.9 ps (FF); shift: setup +106.5 ps, hold +21.3 ps (SS) and +7.2 ps (FF) | own check on S20's and S16's parasitics |
| hand-off views from the ECO's database | built and held to it | `make eco1-views`: 17 and 18 items pass | own check on X4 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the register-file macros and their fault-injection package |
| `tb/` | the top-level testbench, its reference model, unit benches under `tb/unit/`, gate-level benches under `tb/gate/` |
| `model/` | Murphi models of the credit, ready and replay rules and of the write-queue pipeline |
| `sdc/` | constraints of both levels, every mode in one file per level |
| `flow/bank_group/`, `flow/top/` | ORFS synthesis settings and our own OpenROAD stages |
| `flow/checks/` | make rules of the own checks |
| `scripts/` | the floorplan and scan check, the own checks' scripts, the CI driver |
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits; `squilla_wbx.common.toml` is the top's body, shared with the ECO's configuration; a `pending` file would list every open item with its figure |
| `doc/` | specification, interface, integration notes, design review, protocol models, verification |
| `runs/` | run table and a record of each run that decided something |
| `eco/` | ECO patches and their make rules, applied to a copy |
| `tests/cases/` | test inputs written for the project (the BIST runs' planted faults) |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model` only, `rumur` from Debian's
packages. Only the ASAP7 kit is used, read in place.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI run: lock, the patched sources, design, bench, coverage and mutants at the top, the bench of the partition where it stands, the four-state simulation, the bound checkers, the link-wait bench, the partition's flow through placement with its floorplan check, and early constraint checks of both levels |
| `make signoff` | a release from a clean checkout: both levels to GDS (the top from the patched sources), then two lanes side by side: `signoff run --record` and `--release` (in `build/signoff_release/`) on both levels and flat timing; and the hand-off views with the scan, four-state, BIST, physical-target and static-drop checks. Each step's result and minutes go to `build/signoff_steps/summary.txt`. Release 1.2's took 257 minutes for 23 steps at commit 313155f, whose target also ran ECO 1's stage |
| `make sources`, `make assertions` | release 1.1's RTL, bench and design description with the patches of `eco/eco1/` and `eco/eco2/` in build/sources/, and every bench run under Verilator with the bound checkers of `tb/wbx_counter_clear_checks.sv` |
| `make bench` | `signoff run signoff/squilla_wbx.toml --only lock,design,bench` (twelve runs on the patched sources) |
| `make model` | the Murphi models (outside CI, about 2.5 minutes) |
| `make bg-place`, `make bg-check` | bank group through placement, and its floorplan check |
| `make bg-gds`, `make bg-views` | bank group to GDS, and its own views (LEF, Liberty and SPEF per corner, netlist) |
| `make views`, `make check-views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in `build/views/`, and their check against the databases |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-gds` | top level through the clock tree, its global route, detailed route, the routed ECO (threshold swaps, and delay buffers unless `TOP_ECO_BUFFERS=0`), and final GDS |
| `make scan-sim-bank-group`, `make scan-sim-top` | scan shift simulation of the netlists |
| `make four-state`, `make four-state-netlist`, `make bist-rtl`, `make bist-netlist` | four-state simulation after each reset on the RTL and on the final netlists, BIST of all ten macros with the planted faults of `tests/cases/bist_planted_faults.txt` |
| `make targets-bank-group`, `make ir-bank-group` (and `-top`) | utilization, SLVT share, hold buffers, and static drop of both workloads |
| `make flat-timing` | flat timing of both levels' final netlists in every mode at SS and FF |
| `make link-waits`, `make link-waits-chip`, `make link-waits-drift`, `make link-waits-release-1.2` | the wait states while the link to the core domain comes up, on the release RTL against the interface's table: as simulated (in CI, about 3 minutes), with synchronizers that take one edge more (55 runs, `LINK_WAITS_JOBS` side by side), with `hclk` periods a few ps off 2 ns and the access also one and two cycles after the `STATUS` read (21 runs), and on release 1.2's RTL, where it must fail |

`build/` holds every result. It is made anew from committed files.
