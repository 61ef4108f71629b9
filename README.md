# Bastrop-FWD engine

`fwd_engine` is one profile-HMM Forward scoring engine of a protein homology
search accelerator. It scores streamed protein sequences against one loaded
profile of up to 256 nodes, in local mode with uniform entry, summing all paths
in odds-ratio space with a bit-exact 16-bit float. Four lanes of pipelined
floating-point datapath share seven SRAM macros, two sequences alternate cycle
by cycle, and results leave on a 64-bit AXI4-Stream with an APB register port
on its own clock. It is a flat ASAP7 block closed at 800 MHz at SS (0.63 V,
100 C). Revision 1.1 adds an output-valid status bit and is made as an ECO of
12 cells on the routed release 1.0 database.

![routed engine](runs/layout.png)

The picture is the GDS of release 1.0 (run `closure-2`), drawn by
`flow/scripts/layout_picture.py`: emission macros north and transition macros
south at both ends, the previous-row register files in the centre, the monitor
keep-out (the square west of centre), and the M9 straps over all. Its static
drop map is `runs/closure-2-ir.png`.

## Targets and results

Figures come from run `closure-2`, the build that `make signoff` made from a
clean checkout of commit fb3f990, and from its sign-off run `signoff-6`,
unless a row names another run. The block is **signed off**: `signoff-6`
ends in SIGNOFF PASS with an empty `signoff/pending`, and every own check of
`make signoff` passes. Figures that rest on the SRAM macros (paths through
them, power, and the Liberty models' arcs) are estimates, because the macros
have a typical view only; a 10% cell derate on the macros stands in for the
missing corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | `signoff-6` (bench workload) |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +29.6 ps; hold +4.6 ps at SS, +5.7 ps at TT, +3.8 ps at FF, in both modes | `signoff-6` |
| size | about 50,000 cells planned, ceiling 100,000 | 76,835 synthesized, 86,196 placed in the final database | `signoff-6` |
| outline | fixed at RTL freeze, die area 37,400 to 38,200 um2 | 229.554 x 164.700 um (37,807.5 um2), core 227.394 x 162.540 um; 51.9% of it at the start, 54.7% routed | `signoff-6` (goals), `closure-2` |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check on the placed and final databases | `signoff-6` |
| Vt mix | SLVT at most 28% of cells | 26.7% placed, 23.1% final | `signoff-6` (floorplan check) |
| scan | eight chains | seven chains of 879 flip-flops and one of 880, one lockup latch; the shift handover is timed in `shift` mode (4.54 ns setup slack at SS) | `closure-2`, `signoff-6` |
| coverage | 90% of lines and branches | 98.8% and 98.9% | `signoff-6`, and CI |
| mutants | 85% of all, 70% of control | 100% and 100% of the drawn sample | `signoff-6` |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 markers after seven router passes; the routing check finds 0 violations, opens and shorts, and the DRC deck nothing in its judged rules | `closure-2`, `signoff-6` |
| clock tree | clock pins at most 60 ps at TT; port registers near the mean | 0 of 7,042 clock pins over, worst 30.6 ps; port registers within 21.9 ps of the mean at SS (limit 62.5) | `signoff-6` |
| design rules | Liberty and SDC slew and capacitance | 0 pins over; worst 270.3 ps and 18.4 fF | `signoff-6` |
| IR drop | 2% per rail, at the feed points of the integration notes | 0.95% on VDD, 1.29% on VSS | `signoff-6` |
| power | reported at the workload | 76.0 mW on the workload test at TT, `func` mode (estimate, see above) | `signoff-6` |
| LVS, equivalence, gate-level, RTL match, crossings | pass | all pass; ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device | `signoff-6` |
| hand-off models | Liberty at SS and FF agree with the block's own timing | every figure within 0.05 ps, against a 3 ps tolerance (own check) | `signoff-6` |

## Release 1.0

Release 1.0 is commit 125b4b1, tagged `v1.0` in this repository. Its RTL,
constraints, flow scripts and settings are those of fb3f990, from whose clean
checkout `make signoff` built every stage and the hand-off views and signed
them off (`signoff-6`); 125b4b1 adds only that run's `runs/signoff.csv` and
the pictures. On that build, `signoff run signoff/fwd_engine.toml --release`
(run `release-2`) ends in SIGNOFF PASS: 29 checks passed, lock and record
included, with frozen, antenna, rebuilt, levels and faults not applicable
for the reasons the record gives, and every figure equal to those in the
table above. The views (`build/flow/views`: GDS, abstract LEF, netlist, SPEF,
SDC for `func` and `shift`, and Liberty models at SS and FF, each with an
early model for hold) are not committed; `make views` rebuilds them, and
`runs/release-2.rst` lists their checksums. What stays open at the release
is listed below under Open.

## What is closed and what is open

Closed:
- Specification, interface, review table, reference model and full-size RTL.
  The RTL was frozen at commit e64b5ad. One change followed, with its reason
  in the commit message (cd86eef): the score unit's result store, which a
  formal check showed that no input reaches, is removed.
- The self-checking testbench: twelve runs pass, including every finding of
  the plan's review. Every APB access is held to the stated wait states, the
  first after each reset included, and the places where requests meet on one
  register or resource each have a run that checks their outcome. Coverage
  and mutants run in CI, and no drawn mutant survives.
- Constraints for the `func` and `shift` modes. In `shift` both clocks come
  from one source in phase, so chain 0's handover through its lockup latch is
  timed at setup and hold.
- The flow from RTL to GDS, one checkpointed script per stage driven by make:
  synthesis (repeatable from any checkout path), floorplan on the outline
  fixed at RTL freeze, a power grid sized for the IR budget, placement with
  scan stitching, clock trees with the memories on leaves of their own and no
  leaf reaching across a macro, global routing with design-rule, setup and
  hold repair against margins measured on the extracted wires, detailed
  routing with fill, an ECO stage that swaps threshold voltages and, where a
  miss is left, adds and resizes cells and routes only the changed nets, GDS
  through KLayout, and the hand-off views.
- Closure: `make signoff` from a clean checkout of fb3f990 ends in SIGNOFF
  PASS in both modes at SS, TT and FF, and all six own checks pass
  (`signoff-6`, which recorded `runs/signoff.csv`). The clock pin slew, open
  after three trees, closed with the fourth: leaves no longer reach across
  the register-file column (`closure-2`). Synthesis and placement of the
  clean checkout equal those of the earlier build bit for bit.
- Hand-off views, built by `make views` in the same clean checkout: GDS,
  netlist, SPEF, SDC for both modes, an abstract LEF with every pin, the M9
  supplies and the keep-out, and Liberty models at SS and FF that match the
  block's own timing at its ports (own check); integration notes.
- The project's own checks of `make signoff`: floorplan and outline on the
  placed and final databases, a scan shift through every chain of the final
  netlist, a four-state reset check on the synthesized and final netlists, and
  the views check. Each was seen to fail on a broken input (test plan).

Open:
- The ECO stage's cell path (hold and design-rule repair with incremental
  routing) is not usable as it stands. Run to its end on the `route-3`
  database (`eco-2`), it added 185 cells and routed only 377 of 89,619 nets
  again, but left 19 router markers (M2 shorts between changed nets and their
  neighbours) and 14 pins over a slew or capacitance limit, which its
  `repair_design` did not see, and it exited without failing. The release
  build needed no cell change, so its ECO stage took the threshold-voltage
  swap path only.
- CI takes 34 to 43 minutes against the aim of 20 (`ci-1`: 2,604 s at the
  landing of ecf6db1, 2,067 s for a clean clone of 2b5b107 on a quieter
  machine), because it runs synthesis and the whole placement stage;
  placement's first timing-driven iteration alone takes about 20 minutes. A
  placement for wire length alone took 4 min 41 s on the same netlist, but its
  SLVT share of 31.1% fails the floorplan check's 28% bar, which the
  timing-driven stage meets (26.7%), so CI keeps the full stage.
- The scan shift check has no delays, and the reset check runs on gates
  because Icarus cannot elaborate the RTL. The test plan lists both.
- The ASAP7 technology LEF has no antenna rules, so the antenna check is not
  applicable and nothing was measured.
- The commit message of a052509 says that the tree stage moved 45 sinks; its
  log lists 35 (`closure-2`).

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
