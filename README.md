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

Release 1.0 figures come from run `closure-2`, the build that `make signoff`
made from a clean checkout of commit fb3f990, and from its sign-off run
`signoff-6`. Release 1.1 figures come from run `closure-3` and its sign-off
`signoff-eco1-1`. Release 1.2 figures come from run `closure-4`, one clean
clone in which `make signoff`, `make signoff-eco1` and `make signoff-lp`
rebuilt 1.0 and 1.1 byte for byte and built 1.2, and from the sign-off runs
`signoff-8` (1.0, at 62af7ef), `signoff-eco1-2` (1.1, at f8245cb) and
`signoff-lp-1` (1.2, at 1d5465d). Rows name another run where one applies. All
three releases are **signed off**: each sign-off run ends in SIGNOFF PASS with
an empty `signoff/pending`, and every own check passes (for 1.2 after a fix
of the floorplan check, below). Figures that rest on
the SRAM macros (paths through them, power, and the Liberty models' arcs) are
estimates, because the macros have a typical view only; a 10% cell derate on
the macros stands in for the missing corners.

| target | specification | 1.0 | 1.1 (ECO 1) | 1.2 (recovery) | run |
|---|---|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | 3.5795 | 3.5795 | bench workload |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +29.6 ps; hold +4.6 ps at SS, +5.7 ps at TT, +3.8 ps at FF, in both modes | the same; worst path through the new cells +681.8 ps setup (SS), +21.8 ps hold (FF) | setup +16.6 ps; hold +13.0 ps at SS, +11.4 ps at TT, +2.1 ps at FF, in both modes | `signoff-6`, `signoff-eco1-1`, `eco1-1` |
| size | about 50,000 cells planned, ceiling 100,000 | 76,835 synthesized, 86,196 placed | 76,862 resynthesized, 86,208 placed (12 added) | 76,851 synthesized, 76,763 placed | all three |
| ECO targets | at most 60 cells added and 500 nets routed again | - | 12 cells added, 40 nets routed again, 0 cells moved, removed or resized | - | `signoff-eco1-1` (goals and frozen) |
| recovery targets (1.2) | power at most 74.0 mW, cell area at most 10,250 um2, at most 3,000 hold-fix cells, setup at least +10 ps at SS | 76.05 mW, 10,513 um2, 10,569 cells, +29.6 ps | the same | 73.76 mW, 9,868 um2, 1,079 cells (333 on scan links alone), +16.6 ps | `signoff-lp-1` (goals), `recovery-1` |
| outline | fixed at RTL freeze, die area 37,400 to 38,200 um2 | 229.554 x 164.700 um (37,807.5 um2), core 227.394 x 162.540 um; 51.9% of it at the start, 54.7% routed | the same outline, pins and pin order (frozen check) | the same outline, pins and pin order as 1.0 (frozen check against the 1.0 floorplan); 52.9% routed | all three |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check on the placed and final databases | in place (floorplan check on the final database) | in place (floorplan check on the placed and final databases) | all three |
| Vt mix | SLVT at most 28% of cells | 26.7% placed, 23.1% final | 23.1% final (the new cells are LVT) | 26.1% placed, 3.1% final | floorplan check |
| scan | eight chains | seven chains of 879 flip-flops and one of 880, one lockup latch; the shift handover is timed in `shift` mode (4.54 ns setup slack at SS) | unchanged chains, shifted through by the scan check | eight chains of 877 and 878 flip-flops, stitched by clock leaf after the tree, one lockup latch; shifted through by the scan check | all three |
| coverage | 90% of lines and branches | 98.8% and 98.9% | 98.8% and 98.9% | 98.8% and 98.9% (ECO 1 bench) | all three, and CI |
| mutants | 85% of all, 70% of control | 100% and 100% of the drawn sample | 100% and 100% | 100% and 100% | all three |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | unchanged units | unchanged units | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 markers after seven router passes; the routing check finds 0 violations, opens and shorts, and the DRC deck nothing in its judged rules | 0 router markers, 0 routing and DRC deck violations | 0 router markers; 0 routing and DRC deck violations | `closure-2`, `eco1-1`, both sign-offs |
| clock tree | clock pins at most 60 ps at TT; port registers near the mean | 0 of 7,042 clock pins over, worst 30.6 ps; port registers within 21.9 ps of the mean at SS (limit 62.5) | the same tree (frozen check), the same figures | 0 clock pins over, worst 35.2 ps; port registers within 37.6 ps of the mean at SS | all three |
| design rules | Liberty and SDC slew and capacitance | 0 pins over; worst 270.3 ps and 18.4 fF | 0 pins over | 0 pins over | all three |
| IR drop | 2% per rail, at the feed points of the integration notes | 0.95% on VDD, 1.29% on VSS | 0.95% and 1.29% | 1.26% worst rail | all three |
| power | reported at the workload | 76.0 mW on the workload test at TT, `func` mode (estimate, see above) | 76.0 mW | 73.76 mW | all three |
| LVS, equivalence, gate-level, RTL match, crossings | pass | all pass; ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device | all pass; equivalence against the resynthesized patched RTL; the RTL match rests on random cycles for one register (Open) | all pass; the RTL match is a full proof | all three |
| hand-off models | Liberty at SS and FF agree with the block's own timing | every figure within 0.05 ps, against a 3 ps tolerance (own check) | within the same tolerance (own check) | within the same tolerance (own check) | all three |

## Release 1.0

Release 1.0 is commit 125b4b1. Its RTL, constraints, flow scripts and settings
are those of fb3f990, from whose clean checkout `make signoff` built every
stage and the hand-off views and signed them off (`signoff-6`). On that build,
`signoff run signoff/fwd_engine.toml --release` (run `release-2`) ends in
SIGNOFF PASS with 29 checks passed, lock and record included. The frozen design
is still rebuilt by `make signoff`: in `closure-3`, a clean checkout of the
same flow, synthesis, placement and the final database, DEF and netlist came
out equal to those of `closure-2` bit for bit, and `signoff-7` signed them off
again. Since then the GDS and SPEF carry no build time, so a rebuild reproduces
every view byte for byte; `runs/release-3.rst` lists the checksums of both
releases' views, and `release-2` lists the dated ones of the original build.

## Release 1.1

Release 1.1 is commit cfa19be. It changes the register map alone (interface
specification, APB registers): `ID` reads 0x46570101, and `STATUS` bit 3,
`OUTPUT_VALID`, gives `m_axis_tvalid` at the edge at which the core takes the
request. It is made as an ECO on the routed 1.0 database. Its flow, patches and
configurations are those of a59038e, from which `closure-3` built it; cfa19be
adds the recorded figures and records.

- The frozen RTL, model, testbench and cases stay as released. The change is
  a patch in `eco/` (`eco1-rtl.patch` for the RTL and model,
  `eco1-bench.patch` for the testbench), which `make eco1-src` applies to a
  copy in `build/eco1/src`; `make eco1-synth` synthesizes the copy as the
  reference netlist.
- `make eco1` runs `flow/scripts/eco1.sh` on the 1.0 final database: 12
  cells added and connected by query, placed on free sites next to what they
  connect, 40 nets routed again in a window of the block in about three
  minutes, then extraction and timing of both modes at both corners, with
  rounds of repair on the extracted wires while a miss is left. The stage
  fails on a router marker, an open, a slew, capacitance or fanout miss or a
  setup or hold miss. Run record: `runs/eco1-1.rst`, with the picture
  `runs/eco1-cells.png` of where the cells went.
- The ECO's sign-off configuration, `signoff/fwd_engine_eco1.toml`, includes
  the locked limits of `fwd_engine_eco1`, proves the ECO netlist equal to the
  resynthesized patched RTL, runs the patched bench, coverage and mutants,
  holds ports, pins, pin order, outline, clock tree and placement to the 1.0
  database (`[frozen]`), and sets the ECO's targets as goals.
- `make signoff-eco1` builds everything from a clean checkout (1.0 first),
  signs the ECO database off and runs the own checks on it. In `closure-3` it
  ended in SIGNOFF PASS (`signoff-eco1-1`), and `signoff run
  signoff/fwd_engine_eco1.toml --release` on that build (run `release-3`)
  passed too. The views are built by `make eco1-views` into
  `build/eco1/views`.

## Release 1.2

Release 1.2 is commit 3bd9486, on which `release-4` ran. It is revision 1.1 laid out again for power
and area as `fwd_engine_lp`, a drop-in replacement at the chip: the same
function, register map and `ID`, and release 1.0's outline, pins and pin
order, which its sign-off configuration holds by `[frozen]` against the 1.0
floorplan. `make signoff-lp` builds it from the sources that `make eco1-src`
patches, in `build/lp`, with the settings `flow/lp/settings.tcl` and the
scripts that they add to the stages from `flow/lp/`. Run records:
`runs/recovery-1.rst` (the changes and figures) and `runs/closure-4.rst`
(all three releases from one clean checkout).

- Synthesis without FSM extraction, so every register has its RTL name and
  the RTL check is a full proof with no `[[retimed]]` entry.
- Placement with the supply pins off during global placement (10.4 min
  against 23.1 min for the stage).
- The tree stage feeds the memories' clock two buffers up the tree, stitches
  the scan chains again by clock leaf, and repairs hold with the kit's hold
  cells on margins derived from the measured parasitics gap (specification,
  Hold margins); the route stage locks clock cells and sinks before its hold
  repair.
- A recovery stage on the routed database (`make lp-recover`) swaps SLVT
  cells with 60 ps of setup slack or more to their LVT twins, times both
  modes on a new extraction, and repairs there by taking back its own
  changes, down to a setup floor of 10 ps at SS. It can also downsize cells
  in one window and route their nets with the windowed router, which
  release 1.2 does not use (Open).

Against 1.1, release 1.2 takes 73.76 mW on the workload (76.05), 9,868 um2 of
cells (10,513) and 1,079 hold-fix cells (10,569), of which 333 sit on scan
links alone, with setup +16.6 ps at SS (+29.6) and hold +2.1 ps at FF (+3.8).
The combinational power fell from 18.70 to 16.37 mW: 1.32 mW from the hold
cells and about 1 mW from the threshold-voltage swaps, which took SLVT from
23.1% to 3.1% of cells. The abstract LEF equals 1.0's byte for byte, and the
constraint files differ from 1.0's only in the internal register clock pin
that their port delays refer to (integration notes, Hand-off views).
`signoff run signoff/fwd_engine_lp.toml --release` on the build (`release-4`)
ends in SIGNOFF PASS with 30 checks passed, lock and record included. Of the
own checks of `make signoff-lp`, the floorplan check of the final database
failed first, because it knew the lockup latch by its master and the tree
stage's repair had sized it up to DLLx2; it now finds the latch by name, and
run again by hand it passes on all three releases' final databases.

## What is closed and what is open

Closed at 1.0:
- Specification, interface, review table, reference model and full-size RTL,
  frozen at commit e64b5ad with one change after it (cd86eef).
- The self-checking testbench: twelve runs, every finding of the plan's
  review, wait states on every APB access, and a run for each place where
  requests meet. Coverage and mutants run in CI.
- Constraints for the `func` and `shift` modes, the flow from RTL to GDS, one
  checkpointed script per stage driven by make, closure in both modes at SS,
  TT and FF, the hand-off views and the integration notes.
- The project's own checks of `make signoff`: floorplan and outline, scan
  shift, a four-state reset check and the views check, each seen to fail on a
  broken input (test plan).

Closed at 1.1:
- Revision 1.1 as an ECO with its own sign-off (above).
- The ECO flow routes cleanly and quickly (`eco-3`, `eco1-1`). The router
  visited the whole block in every pass because pin access and every pass
  cover the whole die, however few nets carry guides; the changed nets are
  now routed in a copy of the database cut to a window around them, with
  every other wire as an obstruction, and copied back. The shorts of `eco-2`
  came from new cells legalized under existing M2 wires; new cells now go
  only where no other net's M1, V1 or M2 lies over their pins. The ECO is
  timed and its design rules judged on its extracted wires, with no
  estimate.
- The 1.0 flow's ECO stage now fails when its cell path leaves a router marker
  or a slew or capacitance miss (seen to fail on the `eco-2` report, 19
  markers). The 1.0 database rebuilt unchanged with it (`closure-3`).
- The views' GDS and SPEF carry no build time, so rebuilt views repeat byte
  for byte (`release-3`).
- CI runs the flow through global placement and the ECO configuration's lock,
  design and bench checks, and took 881 s against 2,067 s (`ci-2`). The
  first timing-driven iteration of global placement spent most of its 20
  minutes walking the 82,336 pins of each supply net; CI's global placement
  takes the supply pins off while it runs, which placed every cell the same
  in a comparison of both runs. A second clean run took 1,039 s beside two
  sign-off runs.

Closed at 1.2:
- Release 1.2 with its own sign-off (above), and releases 1.0 and 1.1 rebuilt
  byte for byte and signed off again from the same clean checkout
  (`closure-4`).
- The RTL check of release 1.2 is a full proof. The three flip-flops that
  fed `u_seq.hold_q` were the binary `boundary` register that Yosys's FSM
  extraction leaves beside its one-hot recoding; release 1.2 synthesizes
  without FSM extraction.
- A repair round completed on a real miss: the recovery stage's router took a
  changed path to -6.7 ps at SS, and the round took back four of its
  changes and routed nine nets again (`recovery-1`).
- The windowed router ends with exit code 1 on a failure, and failed so on
  five markers that it left itself in a test with one router pass
  (`recovery-1`).
- Hold-fix cells are counted, on scan links and on functional paths
  (`scripts/hold_cells.tcl`), and the hold margins are derived per stage
  (specification, Hold margins).
- Release 1.2's placement stage takes the supply pins off for global
  placement. CI runs release 1.2's flow through global placement, its
  floorplan check and early sign-off, and its lock and design checks, in
  1,094 s beside the release builds (`ci-3`).
- The README no longer claims tags: a clean checkout has none.

Open:
- The 1.0 ECO stage's cell path still routes over the whole block, as in
  `eco-2`; only the ECO 1 flow uses the windowed router. It now fails where
  it leaves a marker, and the 1.0 build does not take that path.
- Release 1.1's RTL match still rests on 20,000 random cycles for
  `u_seq.hold_q` (listed as retimed), since its netlist is released; the
  cause is now known (Closed at 1.2).
- The ECO 1 repair script (`flow/scripts/eco1_repair.tcl`) calls the resizer
  without an incremental global route, which crashed the resizer in the
  recovery stage's trials, and marks fill cells as fixed, which stops the
  ECO placement (ODB-0362). It is release 1.1's and was left unchanged.
- The recovery stage makes threshold-voltage swaps alone, and no cell of
  release 1.2 was downsized. In a trial build, 168 cells resized in one 40 um
  window and their 362 nets, routed by the windowed router with 0 markers,
  left four M4 and two M5 spacing misses that the sign-off's DRC deck found
  (`recovery-1`). The cause in the router was not found. The deck runs on a
  sample of windows (79 of 391 there), so it need not have covered ECO 1's 40
  rerouted nets either. The windowed router also crashed in global routing
  (`initBlockedIntervals`) on a window over most of the die.
- The exit code 134 of `eco-3` was not reproduced, so the windowed router's
  new exit path is not proven against that crash.
- `duplicates` lists code that the recovery stage repeats: a 17-line
  collection of the changed nets shared by `recover_resize.tcl`,
  `recover_repair.tcl` and `eco1_repair.tcl`, the opening lines of
  `recover_check.tcl` and `recover_extract.tcl`, and the placement stage's
  loop over the scan flip-flops in `cts_scan_leaves.tcl`. Merging them would
  change the inputs of built stages, so it waits for the next change there.
- The 1.0 placement stage, which `make signoff` runs, still takes about 20
  minutes in its first timing-driven iteration: its script is frozen with
  release 1.0.
- `scripts/power_estimate.tcl` reads the workload's power within 0.3% where
  every pin of the simulated netlist is annotated, but a netlist with other
  gate names gets its combinational activity by propagation, which reads about
  five times high. Tree-stage figures of release 1.2 are therefore compared
  with 1.0's read the same way, not taken as absolute.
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
| `make check` | the test command: model self-check, the score unit's formal check, `signoff` on bench, coverage and mutants, the ECO configuration's lock, design and bench and release 1.2's lock and design, beside release 1.2's flow through global placement, then the floorplan check and the early sign-off on its database; logs in `build/check/` |
| `make gpl` | synthesis, floorplan, power grid and global placement with scan chains into `build/flow/3_1_gpl.odb` |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the ECO stage on the routed database (threshold-voltage swaps, then cell repair with incremental routing where a miss is left), final database and GDS |
| `make views` | hand-off views in `build/flow/views/` |
| `make signoff` | every stage to the views, then `signoff run` and the project's own checks (floorplan on the placed and final databases, scan shift, reset on two netlists, views); fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make eco1-src`, `make eco1-synth` | the patched sources of revision 1.1 in `build/eco1/src`, and their synthesis |
| `make eco1`, `make eco1-views` | the ECO database from the 1.0 database, and its views in `build/eco1/views` |
| `make signoff-eco1` | everything above from a clean checkout, then `signoff run signoff/fwd_engine_eco1.toml` and the own checks on the ECO database (floorplan on the final database, scan shift, reset on two netlists, views) |
| `make lp-STAGE` | a stage of release 1.2 in `build/lp` (`lp-gpl`, `lp-place`, `lp-cts`, `lp-route`, `lp-eco`, `lp-recover`, `lp-finish`, `lp-views`), with the settings `flow/lp/settings.tcl` and the scripts it adds from `flow/lp/` |
| `make signoff-lp` | everything of release 1.2 and the 1.0 floorplan that its frozen check starts from, then `signoff run signoff/fwd_engine_lp.toml` and the own checks on it |
| `HOLD_DB=... openroad -exit scripts/hold_cells.tcl` | the flow's hold-fix cells of a database, on scan links and on functional paths |
| `POWER_DB=... POWER_ACTIVITY=... openroad -exit scripts/power_estimate.tcl` | the workload's power by group at any stage, from the activity file of a sign-off run |
| `make -C tests/arith` | exhaustive operator check (about 20 minutes on four threads) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 scripts/ir_map.py` | draws a drop map from the sign-off's `ir/*.voltage.csv` |
| `GAP_DB=... GAP_PARASITICS=... GAP_OUT=... openroad -exit scripts/parasitics_gap.tcl` | slack and slew of a routed database on global-route estimates or extracted parasitics, for the route stage's margins |

The engine specification (the plan), the interface specification, the design
review, the test plan and the integration notes are in `doc/`. Run records are
in `runs/`.
