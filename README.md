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

The picture is the final GDS of run `closure-1`, drawn by
`flow/scripts/layout_picture.py`: emission macros north and transition macros
south at both ends, the previous-row register files in the centre, the monitor
keep-out (the square west of centre), and the M9 straps over all. Its static
drop map is `runs/closure-1-ir.png`.

## Targets and results

Figures come from run `closure-1` (build of commits 05ca952 to 25dc809; the
stages' checksums equal those of the closing commit) and its sign-off runs
`signoff-4` and `signoff-5`, unless a row names another run. The block is
**not signed off**: the sign-off command ends in SIGNOFF OPEN, with one item
class listed in `signoff/pending`, the clock pin slew at TT. Every other check
passes or has nothing to judge. Figures that rest on the SRAM macros (paths
through them, power, and the Liberty models' arcs) are estimates, because the
macros have a typical view only; a 10% cell derate on the macros stands in
for the missing corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | `signoff-4` (bench workload) |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +30.1 ps; hold +6.8 ps at SS, +6.4 ps at TT, +3.9 ps at FF, in both modes | `signoff-4` |
| size | about 50,000 cells planned, ceiling 100,000 | 76,835 synthesized, 86,539 placed in the final database | `signoff-4` |
| outline | fixed at RTL freeze, die area 37,400 to 38,200 um2 | 229.554 x 164.700 um (37,807.5 um2), core 227.394 x 162.540 um; 51.9% of it at the start, 54.8% routed | `signoff-4` (goals), `closure-1` |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check on the placed and final databases | `signoff-5` |
| Vt mix | SLVT at most 28% of cells | 26.7% placed, 23.0% final | `closure-1` |
| scan | eight chains | eight chains of 879 or 880 flip-flops, one lockup latch; the shift handover is timed in `shift` mode | `closure-1`, `signoff-4` |
| coverage | 90% of lines and branches | 98.8% and 98.9% | `signoff-4`, and CI |
| mutants | 85% of all, 70% of control | 100% and 100% of the drawn sample | `signoff-4` |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 markers after eight router passes; the routing check finds 0 violations, opens and shorts, and the DRC deck nothing in its judged rules | `closure-1`, `signoff-4` |
| clock tree | clock pins at most 60 ps at TT; port registers near the mean | **6 of 7,042 clock pins over, worst 70.7 ps (open)**; port registers within 22.6 ps of the mean at SS (limit 62.5) | `signoff-4` |
| design rules | Liberty and SDC slew and capacitance | 0 pins over; worst 272.5 ps and 18.2 fF | `signoff-4` |
| IR drop | 2% per rail, at the feed points of the integration notes | 0.95% on VDD, 1.29% on VSS | `signoff-4` |
| power | reported at the workload | 76.2 mW on the workload test at TT, `func` mode (estimate, see above) | `signoff-4` |
| LVS, equivalence, gate-level, RTL match, crossings | pass | all pass; ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device | `signoff-4` |
| hand-off models | Liberty at SS and FF agree with the block's own timing | within 3 ps at every port (own check) | `signoff-5` |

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
  scan stitching, clock trees with the memories on leaves of their own,
  global routing with design-rule, setup and hold repair against margins
  measured on the extracted wires, detailed routing with fill, an ECO stage
  that swaps threshold voltages and, where a miss is left, adds and resizes
  cells and routes only the changed nets, GDS through KLayout, and the
  hand-off views.
- Hand-off views with Liberty models that match the block's own timing at
  its ports at SS and FF (own check), an abstract LEF with every pin, the M9
  supplies and the keep-out, and integration notes.
- Whole `make signoff` runs to a verdict on the routed GDS in both modes at
  SS, TT and FF: `signoff-4` failed only the clock pin slew at TT with an
  empty pending list, and `signoff-5`, with that item listed, ends in SIGNOFF
  OPEN and recorded `runs/signoff.csv`. Hold, slew and capacitance, and IR drop
  pass since `closure-1`.
- The project's own checks of `make signoff`: floorplan and outline on the
  placed and final databases, a scan shift through every chain of the final
  netlist, a four-state reset check on the synthesized and final netlists, and
  the views check. Each was seen to fail on a broken input (test plan).
- Synthesis repeats exactly from any checkout path (`synth-repeat`).

Open:
- Clock pin slew at TT (in `signoff/pending`): 6 pins on two leaves of
  `u_lane1.pipe_clk`, whose sinks stand on both sides of the register-file
  column, read up to 70.7 ps against 60 ps. Three trees have missed this bar;
  an obstruction-aware tree was not tried.
- The ECO stage's cell path (hold and design-rule repair with incremental
  routing) ran on `route-3` to its first routing pass (17 markers left, record
  `eco-1`); its second pass, fill and a sign-off of its result were not
  reached. The closing run needed no cell change.
- CI takes about 51 minutes against the aim of 20 (`ci-1`), because it runs
  synthesis and the whole placement stage; placement's first timing-driven
  iteration alone takes 22 minutes.
- The scan shift check has no delays, and the reset check runs on gates
  because Icarus cannot elaborate the RTL. The test plan lists both.
- The ASAP7 technology LEF has no antenna rules, so the antenna check is not
  applicable and nothing was measured.
- Release 1.0 is not made. The release bars (`signoff run --release`, run
  `release-1` on commit ad4955f and the `closure-1` build) pass 28 checks and
  fail only the clock pin slew at TT, which nothing may leave open there. No
  tag is set. The best routed database is that of `closure-1`, and its views
  are built by `make views`; a rebuild from a clean checkout was not run.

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
