# Bastrop-FWD engine

`fwd_engine` is one profile-HMM Forward scoring engine of a protein homology
search accelerator. It scores streamed protein sequences against one loaded
profile of up to 256 nodes, in local mode with uniform entry, summing all paths
in odds-ratio space with a bit-exact 16-bit float. Four lanes of pipelined
floating-point datapath share seven SRAM macros, two sequences alternate cycle
by cycle, and results leave on a 64-bit AXI4-Stream with an APB register port
on its own clock. It is a flat ASAP7 block closed at 800 MHz at SS (0.63 V,
100 C).

![routed engine](runs/layout.png)

The picture is the final GDS of run `signoff-2` (commit 9635099), drawn by
`flow/scripts/layout_picture.py`: emission macros north and transition macros
south at both ends, the previous-row register files in the centre, the monitor
keep-out (the square west of centre), and the M9 straps over all. The placed
database of run `place-3` is in `runs/placed.png`.

## Targets and results

Figures come from run `signoff-2`, a whole `make signoff` on commit 9635099
(on the build of run `route-3`, commit 36380d5), unless a row names another
run; its figures equal those of the first whole run, `signoff-1` (commit
bd9b0bf). The block is not signed off. `signoff-2` passed 21 checks, left
four open (ir, slack, clocks, electrical: every failed item is in
`signoff/pending` with its figure), and failed routing, drc and lvs only on
the pending rows of `signoff-1` under which nothing failed any more; those rows
are removed. A run of the sign-off command alone on the same build with
the renewed list (`signoff-3`, commit d499401) ended in SIGNOFF OPEN: 25
checks passed, the record check among them, and ir, slack, clocks and
electrical open. The runs are recorded in `runs/signoff-1.rst` and
`runs/signoff-2.rst`.

| target | specification | measured | run |
|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | `signoff-2` (bench workload) |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +45.2 ps; hold -10.3 ps at SS, -6.5 ps at TT, -6.2 ps at FF on one path (`scan_in[1]` to the first flip-flop of chain 1), in both modes | `signoff-2` |
| size | about 50,000 cells planned, ceiling 100,000 | 80,844 synthesized, 88,868 placed in the final database; planned size corrected to about 81,000 | `signoff-2` |
| outline | near 1.4:1 at 53% starting utilization | 227.4 x 162.5 um (1.399), 53.1% placed, 55.5% routed | `signoff-2` (floorplan checks) |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check on the placed and final databases | `signoff-2` |
| Vt mix | SLVT at most 28% of cells | 21.1% placed, 18.9% final | `signoff-2` |
| scan | eight chains | eight chains of 887 or 888 flip-flops, one lockup latch; the scan shift simulation passes on the final netlist | `signoff-2` |
| reset | no control output unknown after reset | four-state simulation passes on the synthesized and final netlists | `signoff-2` |
| coverage | 90% of lines and branches | 98.8% and 98.7% | `signoff-2`, and CI |
| mutants | 85% of all, 70% of control | 96.7% and 95% | `signoff-2` |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | the router ended with 0 markers after five passes; the sign-off's routing check finds 0 violations, opens and shorts, and the DRC deck nothing in its judged rules over its sample of 79 of 391 windows. In `signoff-1` the ECO stage's extraction had dropped the router's patch metal (33,236 routing markers, 28,513 deck markers, 8 shapes missing from the GDS) | `route-3`, `signoff-1`, `signoff-2` |
| clock tree | clock pins at most 60 ps at typical; port registers near the mean | 27 of 7,111 clock pins over, worst 73.6 ps; port registers within 13.4 ps of the mean | `signoff-2` |
| design rules | Liberty and SDC slew and capacitance | 18 to 33 pins over 320 ps, 2 to 4 outputs over capacitance, in each corner | `signoff-2` |
| IR drop | 2% per rail | 3.58% on VDD, 4.16% on VSS, at the centre register files | `signoff-2` |
| power | reported at the workload | 78.4 mW on the workload test at TT, `func` mode | `signoff-2` |
| LVS, equivalence, gate-level, RTL match, crossings | pass | all pass; ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins (0 opens, 0 shorts, every port labelled) and extracts no device | `signoff-2` |

## What is closed and what is open

Closed:
- Specification, interface, review table, reference model and full-size RTL.
  The RTL is frozen at commit e64b5ad; a later RTL change needs a reason from a
  report, a review row or a failing test, given in its commit message.
- The self-checking testbench: twelve runs pass, including every finding of
  the plan's review and the three cases of the second review. Coverage and
  mutants run in CI.
- Constraints for the `func` and `shift` modes; the sign-off's sdc, constrained,
  exceptions and corners checks pass.
- The flow from RTL to GDS, one checkpointed script per stage driven by make:
  synthesis, floorplan, power grid, placement with scan stitching, clock
  trees, global and detailed routing with fill (clean from the router after
  five passes on 14 threads), an ECO stage of footprint-equal
  threshold-voltage swaps on the routed database, GDS through KLayout, and the
  hand-off views.
- Whole `make signoff` runs to a verdict on the routed GDS in both modes at
  SS, TT and FF (`signoff-1`, `signoff-2`), with the misses in
  `signoff/pending`. Routing, DRC and LVS pass since the ECO stage keeps the
  router's patch metal (commit 9635099).
- The project's own checks of `make signoff`, all passing in `signoff-1` and
  `signoff-2`:
  floorplan, outline, utilization and SLVT share on the placed and final
  databases, a scan shift through every chain of the final netlist, and a
  four-state reset check on the synthesized and final netlists. Each was seen
  to fail on a broken input.

Open (each in `signoff/pending`):
- One hold miss of 6 to 10 ps on `scan_in[1]`, which needs a delay cell and so
  an ECO that moves wires; the threshold-voltage swap ECO cannot make it.
- Clock pin slew at TT (27 pins over 60 ps), transition and capacitance limits
  on a few dozen pins (no design-rule repair runs after global routing), and
  IR drop of 3.6% and 4.2% against 2%.

Open, not measured by the sign-off command or not yet done:
- The SDC sets no slew limit on clock paths, so no clock slew script of the
  project's own exists; the sign-off's clock check holds clock pins to 60 ps at
  typical.
- The ASAP7 technology LEF has no antenna rules, so the antenna check is not
  applicable and nothing was measured.
- Two mutants survive. One sits in the score buffer's result store, which the
  sequencer's early credit reservation never fills, so that store is logic no
  input reaches. The other only shortens the first APB read after an APB reset.
  Both are described in the test plan.
- The design is about 81,000 cells against the plan's 50,000, because the 73
  operators are mapped for speed at about 740 cells each.
- Synthesis does not repeat exactly: a clean checkout's netlist differed from
  the build folder's in about 3,000 lines from the same inputs, and placed 78,692
  cells against 78,666 (CI on 6e0a796 against `route-1`). The cause has not been
  found.
- The scan shift check has no delays, so the lockup latch's phase rests on
  timing of the `shift` mode, and the reset check runs on gates because Icarus
  cannot elaborate the RTL. The test plan lists both.
- CI takes 55 to 75 minutes (a clean clone of 03a245e took 73 minutes beside a sign-off run), because it places the whole design.

## Using it

Tools: the `signoff` sign-off command, Yosys with `read_slang`, SymbiYosys
with ABC and Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 and NumPy, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only a run of `signoff` that ends in SIGNOFF PASS
signs the block off.

| command | does |
|---|---|
| `make check` | the test command: model self-check, the score unit's formal check and `signoff` on bench, coverage and mutants beside the flow through placement, then the floorplan check and the early sign-off; logs in `build/check/` |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the ECO stage on the routed database (threshold-voltage swaps, then cell repair with incremental routing where a miss is left), final database and GDS |
| `make views` | hand-off views in `build/flow/views/` |
| `make signoff` | every stage to the views, then `signoff run` and the project's own checks (floorplan on the placed and final databases, scan shift, reset on two netlists, views); fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -C tests/arith` | exhaustive operator check (about 20 minutes on four threads) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 scripts/ir_map.py` | draws a drop map from the sign-off's `ir/*.voltage.csv` |
| `GAP_DB=... GAP_PARASITICS=... GAP_OUT=... openroad -exit scripts/parasitics_gap.tcl` | slack and slew of a routed database on global-route estimates or extracted parasitics, for the route stage's margins |

The engine specification (the plan), the interface specification, the design
review, the test plan and the integration notes are in `doc/`. Run records are
in `runs/`.
