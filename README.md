# Bastrop-FWD engine

`fwd_engine` is one profile-HMM Forward scoring engine of a protein homology
search accelerator. It scores streamed protein sequences against one loaded
profile of up to 256 nodes, in local mode with uniform entry, summing all paths
in odds-ratio space with a bit-exact 16-bit float. Four lanes of pipelined
floating-point datapath share seven SRAM macros, two sequences alternate cycle
by cycle, and results leave on a 64-bit AXI4-Stream with an APB register port
on its own clock. It is a flat ASAP7 block closed at 800 MHz at SS (0.63 V,
100 C).

![placed engine](runs/placed.png)

The picture is the placed database of run `place-3`: emission macros north
and transition macros south at both ends, the previous-row register files in
the centre, and the monitor keep-out (the white square) 40% in from the west
edge. Cells are coloured by unit.

## Targets and results

Flow figures come from run `route-1` (commit 55c4c6e) unless a row names
another run. The block is not signed off: detailed routing has not yet
finished, so there is no GDS and no whole sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | `signoff --only bench`, workload run, b0cd65a |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | after the tree: setup +35.2 ps, hold +14.7 ps; at global route +9.0 ps and +10.0 ps; FF hold +9.6 ps | `route-1` |
| size | about 50,000 cells planned, ceiling 100,000 | 80,851 synthesized, 78,666 placed, 88,336 after the tree; planned size corrected to about 81,000 | `route-1` |
| outline | near 1.4:1 at 53% starting utilization | 227.4 x 162.5 um (1.399), 53.1% placed | `route-1` |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check | `route-1` |
| Vt mix | SLVT at most 28% of cells | 21.1% placed, 19.0% after the tree | `route-1` |
| scan | eight chains | eight chains of 887 or 888 flip-flops, one lockup latch; the floorplan check and the scan shift simulation pass on the placed netlist | `route-1` |
| coverage | 90% of lines and branches | 98.8% and 98.7% | `signoff --only coverage` |
| mutants | 85% of all, 70% of control | 96.7% and 95% | `signoff --only mutants`, b0cd65a |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 global-route overflow; detailed routing stopped at 11,522 markers after pass 3; with the committed clock rule 28,174 after pass 0 (59,268 before) and 3,321 after pass 1, not finished | `route-1`, `route-2` |
| IR drop, DRC, LVS, power, crossings after layout | 2% drop per rail, sign-off at SS and FF | not run: no routed database | none |

## What is closed and what is open

Closed:
- Specification, interface, review table, reference model and full-size RTL.
  The RTL is frozen at commit e64b5ad; a later RTL change needs a reason from a
  report, a review row or a failing test, given in its commit message.
- The self-checking testbench: twelve runs pass, including every finding of
  the plan's review and the three cases of the second review. Coverage and
  mutants run in CI.
- Constraints for the `func` and `shift` modes, and the flow through the clock
  tree with the floorplan check and the early sign-off.
- Balanced scan chains with a lockup latch, and the project's own checks of
  `make signoff`: floorplan, outline, utilization and SLVT share on the placed
  and routed databases, a scan shift through every chain, and a four-state
  reset check. Each was seen to fail on a broken input.
- The hand-off views stage (`make views`: GDS, LEF, Liberty at SS and FF, each
  corner in a session of its own, netlist, SPEF and standalone SDCs), tried on
  an unrouted database only.
- Sign-off configuration for the APB handshake crossings, unread APB inputs,
  the lockup latch and IR drop feed points at the bumps.

Open:
- Detailed routing. With the clock rule of double width and spacing on M2 to
  M7 it had not converged after four passes (`route-1`). The committed route
  stage gives clock nets double spacing on M4 to M7 only, which removed the
  rectangle-only markers that made up most of what was left. A routed database,
  fill and GDS from it have not been made yet.
- The whole `signoff run` and `make signoff` on a routed GDS, with every miss
  in `signoff/pending` and the figures in `runs/signoff.csv`. No whole run has
  been made, so no pending rows exist.
- The SDC sets no slew limit on clock paths, so no clock slew script of the
  project's own exists; the sign-off's clock check holds clock pins to 60 ps at
  typical.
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

## Using it

Tools: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only a run of `signoff` that ends in SIGNOFF PASS
signs the block off.

| command | does |
|---|---|
| `make check` | the test command: model self-check, `signoff` on bench, coverage and mutants, the flow through placement, the floorplan check and the early sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts route eco finish` | clock trees, routing, the threshold-voltage swap ECO on the routed database, final database and GDS |
| `make views` | hand-off views in `build/flow/views/` |
| `make signoff` | every stage to the views, then `signoff run` and the project's own checks; fails unless the verdict is SIGNOFF PASS and every own check passes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -C tests/arith` | exhaustive operator check (about 20 minutes on four threads) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |

The engine specification (the plan), the interface specification, the design
review, the test plan and the integration notes are in `doc/`. Run records are
in `runs/`.
