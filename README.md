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
`signoff-6`. Release 1.1 figures come from run `closure-3`, in which `make
signoff` and `make signoff-eco1` rebuilt both databases in one clean clone,
at commit a59038e for both sign-off runs, `signoff-7` (1.0) and
`signoff-eco1-1` (1.1). Rows name another run where one applies. Both
revisions are **signed off**: each sign-off run ends in SIGNOFF PASS with an
empty `signoff/pending`, and every own check passes. Figures that rest on the
SRAM macros (paths through them, power, and the Liberty models' arcs) are
estimates, because the macros have a typical view only; a 10% cell derate on
the macros stands in for the missing corners.

| target | specification | 1.0 | 1.1 (ECO 1) | run |
|---|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | 3.5795 | bench workload |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +29.6 ps; hold +4.6 ps at SS, +5.7 ps at TT, +3.8 ps at FF, in both modes | the same; worst path through the new cells +681.8 ps setup (SS), +21.8 ps hold (FF) | `signoff-6`, `signoff-eco1-1`, `eco1-1` |
| size | about 50,000 cells planned, ceiling 100,000 | 76,835 synthesized, 86,196 placed | 76,862 resynthesized, 86,208 placed (12 added) | both |
| ECO targets | at most 60 cells added and 500 nets routed again | - | 12 cells added, 40 nets routed again, 0 cells moved, removed or resized | `signoff-eco1-1` (goals and frozen) |
| outline | fixed at RTL freeze, die area 37,400 to 38,200 um2 | 229.554 x 164.700 um (37,807.5 um2), core 227.394 x 162.540 um; 51.9% of it at the start, 54.7% routed | the same outline, pins and pin order (frozen check) | both |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check on the placed and final databases | in place (floorplan check on the final database) | both |
| Vt mix | SLVT at most 28% of cells | 26.7% placed, 23.1% final | 23.1% final (the new cells are LVT) | floorplan check |
| scan | eight chains | seven chains of 879 flip-flops and one of 880, one lockup latch; the shift handover is timed in `shift` mode (4.54 ns setup slack at SS) | unchanged chains, shifted through by the scan check | both |
| coverage | 90% of lines and branches | 98.8% and 98.9% | 98.8% and 98.9% | both, and CI |
| mutants | 85% of all, 70% of control | 100% and 100% of the drawn sample | 100% and 100% | both |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | unchanged units | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 markers after seven router passes; the routing check finds 0 violations, opens and shorts, and the DRC deck nothing in its judged rules | 0 router markers, 0 routing and DRC deck violations | `closure-2`, `eco1-1`, both sign-offs |
| clock tree | clock pins at most 60 ps at TT; port registers near the mean | 0 of 7,042 clock pins over, worst 30.6 ps; port registers within 21.9 ps of the mean at SS (limit 62.5) | the same tree (frozen check), the same figures | both |
| design rules | Liberty and SDC slew and capacitance | 0 pins over; worst 270.3 ps and 18.4 fF | 0 pins over | both |
| IR drop | 2% per rail, at the feed points of the integration notes | 0.95% on VDD, 1.29% on VSS | 0.95% and 1.29% | both |
| power | reported at the workload | 76.0 mW on the workload test at TT, `func` mode (estimate, see above) | 76.0 mW | both |
| LVS, equivalence, gate-level, RTL match, crossings | pass | all pass; ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device | all pass; equivalence against the resynthesized patched RTL; the RTL match rests on random cycles for one register (Open) | both |
| hand-off models | Liberty at SS and FF agree with the block's own timing | every figure within 0.05 ps, against a 3 ps tolerance (own check) | within the same tolerance (own check) | both |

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

Open:
- The 1.0 ECO stage's cell path still routes over the whole block, as in
  `eco-2`; only the ECO 1 flow uses the windowed router. It now fails where
  it leaves a marker, and the 1.0 build does not take that path.
- The ECO's RTL match rests on 20,000 random cycles for the hold flip-flop
  `u_seq.hold_q`, listed as retimed in the ECO configuration. Synthesis
  registers part of its next-state logic in three flip-flops of its own; the
  RTL check partners them on 1.0 but not on any netlist or RTL that differs
  from 1.0, although `u_seq` is unchanged. The cause was not found.
  Equivalence with the resynthesized patched RTL proves every register.
- No repair round has completed on a real miss. The ECO 1 build had none, and
  a test with a 100 ps slew limit on the whole design stopped the round
  where the fix needed a buffer among the loads of unchanged cells; the
  stage then fails with that reason (`eco1-1`).
- The windowed router fails with exit code 134 (a crash while the session
  closes, after its error message) rather than 1, and no run has yet shown it
  failing on a marker that the router itself left (`eco-3`).
- The full placement stage, which `make signoff` runs, still takes about 20
  minutes in its first timing-driven iteration: its script is frozen with
  release 1.0.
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
| `make check` | the test command: model self-check, the score unit's formal check, `signoff` on bench, coverage and mutants, and the ECO configuration's lock, design and bench, beside the flow through global placement, then the floorplan check and the early sign-off on its database; logs in `build/check/` |
| `make gpl` | synthesis, floorplan, power grid and global placement with scan chains into `build/flow/3_1_gpl.odb`, for CI |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the ECO stage on the routed database (threshold-voltage swaps, then cell repair with incremental routing where a miss is left), final database and GDS |
| `make views` | hand-off views in `build/flow/views/` |
| `make signoff` | every stage to the views, then `signoff run` and the project's own checks (floorplan on the placed and final databases, scan shift, reset on two netlists, views); fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make eco1-src`, `make eco1-synth` | the patched sources of revision 1.1 in `build/eco1/src`, and their synthesis |
| `make eco1`, `make eco1-views` | the ECO database from the 1.0 database, and its views in `build/eco1/views` |
| `make signoff-eco1` | everything above from a clean checkout, then `signoff run signoff/fwd_engine_eco1.toml` and the own checks on the ECO database (floorplan on the final database, scan shift, reset on two netlists, views) |
| `make -C tests/arith` | exhaustive operator check (about 20 minutes on four threads) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |
| `python3 scripts/ir_map.py` | draws a drop map from the sign-off's `ir/*.voltage.csv` |
| `GAP_DB=... GAP_PARASITICS=... GAP_OUT=... openroad -exit scripts/parasitics_gap.tcl` | slack and slew of a routed database on global-route estimates or extracted parasitics, for the route stage's margins |

The engine specification (the plan), the interface specification, the design
review, the test plan and the integration notes are in `doc/`. Run records are
in `runs/`.
