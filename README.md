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

Figures come from commit 71f7c6b (flow, run `place-3`, a clean checkout in
CI) and b0cd65a (bench), as named in each row. The block is not signed off: no routed layout exists yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | `signoff --only bench`, workload run, b0cd65a |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | WNS +85.0 ps, TNS 0 after placement, ideal clocks | `place-3`, 71f7c6b |
| size | about 50,000 cells planned, ceiling 100,000 | 80,851 synthesized, 78,651 placed; planned size corrected to about 81,000 | `place-3` |
| outline | near 1.4:1 at 53% starting utilization | 227.4 x 162.5 um (1.40), 53% | `place-3` |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place, held by the floorplan check | `place-3` |
| Vt mix | SLVT at most 28% of cells | 21.1% (16,568 of 78,651 placed cells) | `place-3` |
| scan | eight chains | eight stitched, not balanced (seven of about 1,009 flip-flops, one of 45) | `place-3` |
| coverage | 90% of lines and branches | 98.8% and 98.7% | `signoff --only coverage` |
| mutants | 85% of all, 70% of control | 96.7% and 95% | `signoff --only mutants`, b0cd65a |
| operators | bit-exact to the specification | all 2^32 pairs of each operator pass | `make -C tests/arith` |
| after the clock tree | setup and hold at SS and FF | SS setup +33.4 ps, FF hold +8.6 ps, SLVT 19.0%; +25.7 ps after repair at global route, 0 overflow | `cts-1`, 3aa30d7 |
| layers, IR drop, DRC, LVS | M1-M7 signals, 2% drop per rail, sign-off at SS and FF | not run: detailed routing had not finished | none |

## What is closed and what is open

Closed:
- Specification, interface, review table, reference model and full-size RTL.
- The self-checking testbench: twelve runs pass, including every finding of
  the plan's review and the three cases of the second review.
- Constraints for the `func` and `shift` modes, and the flow through placement
  with the floorplan check and the early sign-off.

Open:
- Detailed routing, fill and GDS: the stages exist (`make cts route finish`)
  and the clock tree is built, but no routed database has been completed. The
  hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) are not built
  yet.
- A whole `signoff run` in both modes at SS, TT and FF (gate-level simulation,
  equivalence, crossings, timing with extracted parasitics, power, IR drop,
  DRC and LVS) has not been made.
- Balanced scan chains with lockup latches, the scan shift simulation, the
  four-state reset simulation and the SLVT and utilization scripts of `make
  signoff`.
- Two mutants survive. One sits in the score buffer's result store, which the
  sequencer's early credit reservation never fills, so that store is logic no
  input reaches. The other only shortens the first APB read after an APB reset.
  Both are described in the test plan.
- The design is about 81,000 cells against the plan's 50,000, because the 73
  operators are mapped for speed at about 740 cells each.

## Using it

Tools: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, GNU make and Python 3, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only a run of `signoff` that ends in SIGNOFF PASS
signs the block off.

| command | does |
|---|---|
| `make check` | the test command: model self-check, `signoff` on bench, coverage and mutants, the flow through placement, the floorplan check and the early sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts route finish` | clock trees, routing, final database and GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make -C tests/arith` | exhaustive operator check (about 20 minutes on four threads) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the reference model |

The engine specification (the plan), the interface specification, the design
review, the test plan and the integration notes are in `doc/`. Run records are
in `runs/`.
