# Squilla-WBX

Squilla-WBX is the banked physical register file and writeback crossbar of one
core of a 64-core server processor. It holds 512 integer and 256 FP registers
of 64 bits for two threads, takes eight results a cycle from the execution
pipes into write queues in front of ten single-read, single-write banks, and
answers twelve operand requests a cycle with one read per bank, reading a
register once and copying it to every port that asked. It is built in ASAP7
for 900 MHz at the SS corner (0.63 V, 100 C), as the top level `squilla_wbx`
and the bank-group partition `wbx_bank_group`, placed four times.

<img src="runs/top_routed.png" width="800" alt="Routed top level, run T16">

The routed top of run T16, with the four bank groups against the west and east
edges; runs/ also holds the routed bank group (R21) and both placed levels.

The design is **not signed off**. The bank group is: its whole sign-off run
S7 on the routed database of R21 gives SIGNOFF PASS in all four modes
(commit 070a0fd), and its own checks pass on the same database. The top is
not. Its last whole run, S9 on T16 (commit 76a0d8b, with `--record`), gives
SIGNOFF OPEN with 26 checks passing: it is open on hold (-2.4 ps at FF in
every mode, three endpoints, 3.3 ps in all), on one pin's slew at SS
(0.3223 ns against 0.32) and on the 'tool:' row of lvs `wells`. The three
hold endpoints and the slew pin are what the routed ECO repairs; its delay
buffers were placed on T16, but its detailed route was stopped for time, so
the final database is the routed one.

Closure work that has landed in the flow:

- the register files' power is counted once (Liberty's figure, which is above
  the specification's), and the grid of both levels is mended where the drop
  builds up (S7: bank group 0.640% VDD, 0.408% VSS; S8: top 1.117% VDD,
  1.109% VSS);
- the bank group's abstract covers its whole outline but the pins, with the
  wide-metal spacing open around each pin, and its own routing keeps out of
  the strip along its pin edge except on each pin's own track; S8 has no LVS
  short and no DRC marker outside the stock rules;
- the scan chains run through bank groups 3 to 0 first and the top's own
  segment last, so stitching touches only the top's own flops (reviewed as
  C1 to C5 in the design review); equiv and rtl pass in S8;
- the top's flow repairs hold against every mode's budgets at the clock tree
  (12 ps), tops it up at global route with the routes' parasitics (3 ps, in
  batches), buffers long clock leaves at the tree, and its ECO routes only
  the nets it changes;
- flat timing counts the port budgets from the top's own registers;
- `make views` builds and checks the hand-off views, and doc/integration.rst
  holds the integration notes.

Release 1.0 has not been made. `signoff/pending` lists every open item with
its figure, and runs/closure.rst records the closure work. The RTL is frozen
at commit 1dde9ff except for the clock muxes' shift phases that the new scan
order needs (commit 4823303).

| target | required | measured | run |
|---|---|---|---|
| sign-off, bank group, four modes | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | S7 on R21, commit 070a0fd |
| sign-off, top, four modes | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 26 checks pass; open on slack, electrical and the lvs wells tool row | S9 on T16, commit 76a0d8b |
| core clock at SS, bank group, signed-off timing | 1.111 ns, no negative slack in any mode | setup +10.7 ps (SS), hold +9.9 ps (FF), all 72 slack items pass | S7, commit 070a0fd |
| core clock at SS, top, signed-off timing | 1.111 ns, no negative slack in any mode | setup +41.5 ps; hold -2.4 ps at FF in every mode, 3 of 10,564 endpoints | S8, commit b084452 |
| top global route over the bank groups | no overflow | 0, after the hold top-up too | T16, commit 5ec1ec6 |
| routing | no violations | bank group 0 router violations, DRC and LVS pass (R21, S7); top 0 router violations, routing and DRC pass, no LVS short, lvs wells open as a tool row | R21, S7; T16, S8 |
| results written per cycle | 8 | 8.0 | S7 (bench `+test=throughput`) |
| distinct registers read per cycle | 10 | 10.0 | S7 |
| request to operand without conflict | at most 5 cycles | 5 | S7 |
| result to a request that reads it | at most 4 cycles | 0 (same cycle at the pins) | S7 |
| mutants caught, all modules and control logic | 85% and 70% | bank group 96.7% (29 of 30) and 95.0% (19 of 20); top 93.3% (28 of 30) and 95.0% (19 of 20); survivors listed in doc/verification.rst | S7, S8 |
| RTL lines and branches covered | 90% each | top 98.2% and 92.1%, bank group 100% and 100% | CI and S7 |
| bank group size | about 19,000 cells, WQ_DEPTH 12 to 24 | 19,195 cells at WQ_DEPTH 20 (synthesis), 22,568 routed | S7, own check on R21 |
| top's own size | about 17,000 cells | 18,341 cells (synthesis, S8), 28,810 routed without fill and taps | S8, own check on T16 |
| bank group starting utilization | 46% | 46.1% (55.9% routed) | own check on R21 |
| SLVT share | at most 32% of cells | bank group 0%, top 13.0% | own check on R21 and T16 |
| hold buffers | under 8% of cell area | bank group 5.48%, top 7.26% | own check on R21 and T16 |
| static drop, functional, bank group share | 0.8% | 0.640% VDD, 0.408% VSS (sign-off, fed at the top's straps); own check 0.749% VDD, 0.619% VSS, and 0.936% and 0.774% at 1.25 times the workload | S7, own check on R21 |
| static drop, functional, top share | 1.6% | 1.117% VDD, 1.109% VSS (sign-off, 100.5 mW); own check 1.503% VDD, 1.486% VSS at 128.9 mW, 1.878% and 1.857% at 1.25 times it (against 2.0%) | S8, own check on T16 |
| static drop, shift | 0.8% and 1.6% | bank group 0.191% VDD, 0.199% VSS; top 0.380% VDD and 0.375% VSS | own check on R21 and T16 |
| power of the throughput run, bank group | | 16.29 mW (sign-off, register files at Liberty's figure); 24.66 mW in the own drop script's functional workload | S7, own check on R21 |
| power of the throughput run, top | | 100.5 mW at TT (sign-off), of which 75.1 mW in the register files and bank groups | S8 |
| scan shift, every chain | passes | bank group alone: pass on R21's final netlist (16 chains, 236 stages, 7,582 scan-out bits); top with the bank group: pass on T13's final netlists in the old order, and on T14's stitched netlist in the new order (38,294 bits) | own checks on R21, T13 and T14, runs/bank_group_signoff.rst, runs/closure.rst |
| BIST on the netlists, ten macros, planted faults | passes | passes on the routed bank group and the final top | own check on T13, runs/own_checks.rst |
| flat timing across both levels | no negative slack | func, capture and mbist: setup +12.1 ps and hold +9.2 ps at SS, hold -2.4 ps at FF (the scan hop of sign-off's slack row); shift stopped on signal 11 in sta at both corners | own check on T16 with the top's sign-off parasitics of T16 and the bank group's of S7 |

Figures that rest on the macros' typical-only Liberty and the register files'
stated power are estimates.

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
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits; `pending` lists every open item with its figure |
| `doc/` | specification, interface, integration notes, design review, protocol models, verification |
| `runs/` | run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model` only, `rumur` from Debian's
packages. Only the ASAP7 kit is used, read in place.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI run: lock, design, bench, coverage and mutants at the top, the bench of the partition where it stands, the four-state simulation, the partition's flow through placement with its floorplan check, and early constraint checks of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the scan, four-state, BIST, physical-target, static-drop and flat-timing checks; hours |
| `make bench` | `signoff run signoff/squilla_wbx.toml --only lock,design,bench` (nine runs, 3.7 s of simulation) |
| `make model` | the Murphi models (outside CI, about 2.5 minutes) |
| `make bg-place`, `make bg-check` | bank group through placement, and its floorplan check |
| `make bg-gds`, `make bg-views` | bank group to GDS, and its own views (LEF, Liberty and SPEF per corner, netlist) |
| `make views`, `make check-views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in `build/views/`, and their check against the databases |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-gds` | top level through the clock tree, its global route, detailed route, and final database and GDS |
| `make scan-sim-bank-group`, `make scan-sim-top` | scan shift simulation of the netlists |
| `make four-state`, `make bist-netlist` | four-state simulation after reset, BIST of all ten macros on the netlists |
| `make targets-bank-group`, `make ir-bank-group` (and `-top`) | utilization, SLVT share, hold buffers, and static drop of both workloads |
| `make flat-timing` | flat timing of both levels' final netlists in every mode at SS and FF |

`build/` holds every result. It is made anew from committed files.
