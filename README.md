# Bastrop-FWD engine

`fwd_engine` is one profile-HMM Forward scoring engine of a protein homology
search accelerator. It scores streamed sequences against a loaded profile of
up to 256 nodes with a bit-exact 16-bit float, in four lanes that share seven
SRAM macros, and is a flat ASAP7 block closed at 800 MHz at SS (0.63 V,
100 C). Release 1.1 adds an output-valid status bit by an ECO of 12 cells on the
routed 1.0 database, 1.2 (`fwd_engine_lp`) lays 1.1 out again for power and
area, 1.3 (`fwd_engine_dense`) puts 1.1's logic with 1.2's flow settings
in a die a quarter smaller, 1.4 (`fwd_engine_fast`) closes 1.1 at
900 MHz in 1.0's outline, 1.5 (`fwd_engine_spare`) is 1.4 with 38
groups of spare cells in its base layers, 1.6 (`fwd_engine_eco2`) adds
`STATUS.PROFILE_VALID` (revision 1.2) to 1.5 by rewiring 13 spares, a change
of metal alone, and 1.7 (`fwd_engine_eco3`) mends the completion of an APB
crossing whose transfer the master drops at an APB reset (revision 1.3) on
1.6 by rewiring six more spares.

![routed engine](runs/layout-1.7-eco3.png)

The picture is release 1.7's GDS (run `signoff-eco3-1`), drawn faint by
`flow/eco2/picture.py` with a red ring round each of the 18 taken spares and
ECO 3's 19 rerouted nets in blue, reduced to 800 pixels with ImageMagick
(`convert -resize 800x -colors 64`): release 1.0's floorplan, with the four
large macros in the corners, the previous-row register files in the centre
and the monitor keep-out west of them. The long blue net on the south edge is
`s_apb_penable` from its buffer to the APB registers. Release 1.6's picture is
`runs/layout-1.6-eco2.png`, and release 1.5's spare groups are in
`runs/layout-1.5-spares.png`.

## Targets and results

A figure is the sign-off's (`signoff-6`, `signoff-eco1-1`, `signoff-lp-1`,
`signoff-dense-2`, `signoff-fast-1`, `signoff-spare-1`, `signoff-eco2-1`, `signoff-eco3-1`) unless the last
column names another run. Release 1.3's figures come from the clean checkout of `closure-5`, and
1.4's from a clean checkout of 19d3821. Figures that rest on the SRAM
macros are estimates (integration notes, Estimates).

| target | specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 | run |
|---|---|---|---|---|---|---|---|---|---|---|
| throughput at M = 256 | at least 3.5 cells per cycle | 3.5795 | 3.5795 | 3.5795 | 3.5795 | 3.5795 | 3.5795 | 3.5795 | 3.5795 | bench workload |
| clock at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | setup +29.6 ps; hold +4.6 ps SS, +5.7 ps TT, +3.8 ps FF, both modes | the same; new cells +681.8 ps setup (SS), +21.8 ps hold (FF) | setup +16.6 ps; hold +13.0 ps SS, +11.4 ps TT, +2.1 ps FF, both modes | setup +19.0 ps; hold +28.5 ps SS, +17.1 ps TT, +7.1 ps FF, both modes | 1.111 ns: setup +11.3 ps; hold +15.8 ps SS, +10.3 ps TT, +5.2 ps FF, both modes | 1.111 ns: setup +10.8 ps; hold +13.6 ps SS, +8.4 ps TT, +3.9 ps FF, both modes | 1.111 ns: setup +10.8 ps; hold +13.9 ps SS, +8.6 ps TT, +4.1 ps FF, both modes; new paths +422.6 ps setup, +19.7 ps hold | 1.111 ns: setup +10.8 ps; hold +13.9 ps SS, +8.6 ps TT, +4.1 ps FF, both modes; new paths +2188.1 ps setup, +33.2 ps hold | `signoff-6`, `signoff-eco1-1`, `eco1-1`, `signoff-fast-1` |
| size | about 50,000 cells planned, ceiling 100,000 | 76,835 synthesized, 86,196 placed | 76,862 resynthesized, 86,208 placed (12 added) | 76,851 synthesized, 76,763 placed | 76,851 synthesized, 76,655 placed | 76,851 synthesized, 76,937 placed | 76,851 synthesized, 78,007 placed (1,068 spares) | 76,929 resynthesized (1.2), 78,007 placed, as 1.5 | 76,815 resynthesized (1.3), 78,007 placed, as 1.5 | all |
| ECO | at most 60 cells added, 500 nets routed again | - | 12 added, 40 routed again, 0 moved, removed or resized | - | - | - | - | 0 added, removed, resized or moved; 37 routed again; masks M1 to M6, V1 to V5 | 0 added, removed, resized or moved; 20 routed again; masks M1 to M6, V1 to V5 | `signoff-eco1-1`, `signoff-eco2-1` |
| spare cells | about 1 to 2% of cell area; every flip-flop within 50 um of a spare flip-flop on its clock | - | - | - | - | - | 1,068 in 38 groups, 129.79 um2 (1.31%); farthest flip-flop 28.7 um | 13 taken, 1,055 left; farthest flip-flop 28.7 um | 18 taken, 1,050 left; farthest flip-flop 28.7 um | `signoff-spare-1`, `signoff-eco2-1` |
| recovery | at most 74.0 mW, 10,250 um2 of cells, 3,000 hold-fix cells; setup at least +10 ps at SS | 76.05 mW, 10,512 um2, 10,569 cells, +29.6 ps | 76.05 mW, 10,513 um2 | 73.76 mW, 9,868 um2, 1,079 cells (333 on scan links alone), +16.6 ps | 73.94 mW, 9,864 um2, 708 cells (350 on scan links alone), +19.0 ps | 83.06 mW (goal 85.5 mW at 900 MHz), 9,870 um2, 704 cells (308 on scan links alone), +11.3 ps | 83.18 mW, 10,000 um2 (130 of spares), 703 cells (300 on scan links alone), +10.8 ps | 83.18 mW, 10,000 um2, 703 cells, +10.8 ps | 83.18 mW, 10,000 um2, 703 cells, +10.8 ps | `signoff-lp-1`, `recovery-1` |
| outline | die 37,400 to 38,200 um2, fixed at RTL freeze | 229.554 x 164.700 um (37,807.5 um2), core 227.394 x 162.540 um; 51.9% at start, 54.7% routed | 1.0's outline, pins and pin order | the same; 52.9% routed | 199.206 x 142.290 um (28,345.0 um2), core 197.046 x 140.130 um; 69.5% at start, 70.7% routed; 1.0's ports and pin order | 1.0's outline, pins and pin order; 53.0% routed | 1.0's outline, pins and pin order; 53.3% routed | 1.5's outline, pins and pin order; 53.3% routed | 1.6's outline, pins and pin order; 53.3% routed | all |
| monitor keep-out | 15 x 15 um, 40% from west, centre line, placement and M1-M4 | in place | in place | in place | in place | in place | in place | in place | in place | all |
| Vt mix | SLVT at most 28% of cells | 26.7% placed, 23.1% final | 23.1% | 26.1% placed, 3.1% final | 26.8% placed, 3.6% final | 26.6% placed, 7.1% final | 26.6% placed, 7.2% final | 7.2% final | 7.2% final | floorplan check |
| scan | eight chains | 7 x 879 and 1 x 880 flip-flops, one lockup latch; handover 4.54 ns setup slack at SS in `shift` | unchanged, shifted through | 877 and 878 flip-flops, one lockup latch; shifted through | 877 and 878 flip-flops, one lockup latch; shifted through | 877 and 878 flip-flops, one lockup latch; shifted through | 877 and 878 flip-flops, one lockup latch; shifted through; 76 spare flip-flops off the chains | as 1.5, chain 1 now 878 flip-flops and non-inverting; shifted through; 75 spare flip-flops off the chains | as 1.6; shifted through; 75 spare flip-flops off the chains | all |
| coverage | 90% of lines and branches | 98.8%, 98.9% | 98.8%, 98.9% | 98.8%, 98.9% | 98.8%, 98.9% | 98.8%, 98.9% | 98.8%, 98.9% | 99.2%, 99.1% | 99.2%, 99.1% | all, and CI |
| mutants | 85% of all, 70% of control | 100%, 100% of the drawn sample | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100%; 12 of 12 hand-made on the new logic, as the sign-off's faults | 100%, 100%; 13 of 13 hand-made on the new logic, as the sign-off's faults | all |
| operators | bit-exact | all 2^32 pairs of each operator | unchanged units | unchanged units | unchanged units | unchanged units | unchanged units | unchanged units | unchanged units | `make -C tests/arith` |
| routing | M1-M7 signals, no DRC marker | 0 markers after seven router passes; 0 routing violations, opens and shorts; DRC deck clean in its judged rules | 0 router markers, 0 routing and DRC deck violations | as 1.1 | as 1.1 | 0 router markers, DRC deck clean in its judged rules | 0 router markers, DRC deck clean in its judged rules | 0 router markers, DRC deck clean in its judged rules | 0 router markers, DRC deck clean in its judged rules | `closure-2`, `eco1-1`, sign-offs |
| clock tree | clock pins at most 60 ps at TT; port registers near the mean | 0 of 7,042 pins over, worst 30.6 ps; port registers within 21.9 ps of the mean at SS (limit 62.5) | 1.0's tree and figures | 0 over, worst 35.2 ps; port registers within 37.6 ps of the mean at SS | 0 over, worst 38.3 ps; port registers within 21.7 ps of the mean at SS | 0 over, worst 32.3 ps; port registers within 18.2 ps of the mean at SS (limit 55.6) | 0 over, worst 31.9 ps; port registers within 18.2 ps of the mean at SS (limit 55.6) | 1.5's tree: worst 31.9 ps; port registers within 18.1 ps | 1.6's tree: worst 31.9 ps; port registers within 18.1 ps | all |
| design rules | Liberty and SDC slew and capacitance | 0 pins over; worst 270.3 ps, 18.4 fF | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | all |
| IR drop | 2% per rail | 0.95% VDD, 1.29% VSS | 0.95%, 1.29% | 1.26% worst rail | 0.98% VDD, 1.21% VSS | 1.01% VDD, 1.42% VSS, macro power scaled by 9/8 | 1.02% VDD, 1.42% VSS, macro power scaled by 9/8 | 1.02% VDD, 1.42% VSS | 1.02% VDD, 1.42% VSS | all |
| power | at the workload | 76.0 mW at TT, `func` (estimate) | 76.0 mW | 73.76 mW | 73.94 mW | 83.06 mW at 900 MHz | 83.18 mW at 900 MHz | 83.18 mW at 900 MHz | 83.18 mW at 900 MHz | all |
| LVS, equivalence, gate-level, RTL match, crossings | pass | pass | pass; RTL match on random cycles for one register | pass; RTL match a full proof | pass; RTL match a full proof | pass | pass | pass; the new flip-flop paired by the equivalence check under its spare name | pass | all |
| hand-off models | Liberty at SS and FF within 3 ps of the block's timing | within 0.05 ps | within 3 ps | within 3 ps | 0.0 ps at every group (one decimal) | 0.0 ps at every group (one decimal) | 0.0 ps at every group (one decimal) | 0.0 ps at every group (one decimal) | 0.0 ps at every group (one decimal) | all |

## Building

The flow needs the `signoff` command, Yosys with `read_slang`, SymbiYosys
with ABC and Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 and NumPy, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.
A release is signed off only by a `signoff` run that ends in SIGNOFF PASS.

| command | does |
|---|---|
| `make check` | the test command that CI calls, logs in `build/check/` |
| `make gpl`, `place`, `cts`, `route`, `eco`, `finish`, `views` | release 1.0's stages in `build/flow/` |
| `make eco1-src`, `eco1-synth`, `eco1`, `eco1-views` | release 1.1 in `build/eco1` |
| `make lp-STAGE`, `make dense-STAGE` | a stage of release 1.2 in `build/lp`, or of 1.3 in `build/dense` |
| `make fast-STAGE`, `make spare-STAGE` | a stage of release 1.4 in `build/fast`, or of 1.5 in `build/spare` |
| `make eco2-src`, `eco2-synth`, `eco2-fix`, `eco2-views` | release 1.6 in `build/eco2`, on release 1.5's final database |
| `make eco3-src`, `eco3-synth`, `eco3-fix`, `eco3-views` | release 1.7 in `build/eco3`, on release 1.6's final database |
| `make signoff`, `signoff-eco1`, `signoff-lp`, `signoff-dense`, `signoff-fast`, `signoff-spare`, `signoff-eco2`, `signoff-eco3` | builds 1.0 to 1.7, then runs `signoff run` on its configuration in `signoff/` and the own checks |
| `make check-spares`, `tests/spares/faults.sh`, `tests/spares/fix_faults.sh` | the spare check on a database of the spare build, and on faulty copies of one before and after a fix |
| `tests/masks/faults.sh`, `tests/eco2/fix_faults.sh BASE [ECO3_BASE]`, `[REVISION=eco3] tests/eco2/mutants.sh` | the mask list, the fix stage's guards for ECO 2 and 3, and hand-made mutants of revision 1.2 or 1.3 |
| `scripts/sdc.py --check` | the generated constraints of 1.4 against its configuration |
| `make -C tests/arith` | all operator pairs, about 20 minutes on four threads |

## Closed and open

Releases 1.0 to 1.7 are signed off, each by a release run ending in
SIGNOFF PASS; 1.7 is released by `release-10` (SIGNOFF PASS under `--release`, 31
passed, faults 13 of 13) at 1d69337, on the databases that `signoff-eco3-1` built
from an emptied build folder, release 1.5's final database and release
1.6 first, both to their released sha256. 1.6 was released by `release-9` at f424789 on the databases of
`signoff-eco2-1`. Releases 1.0 to 1.3 were rebuilt from clean checkouts to their
released sha256 (`closure-6`, `closure-7`), and 1.4 from an empty build
folder (`closure-8`), each ending in SIGNOFF PASS with every own check
passing.
The release notes give what each release closed, and every open item in
full. Open:

- 1.3 starts at 69.5% utilization, against the requirements' 53%; the
  dense outline's die-area limit rules 53% out (`signoff/pending`).
- 1.5's spare flip-flops sit on each unit's main clock branch, so a state
  bit on another gated branch needs an AO22 as its enable.
- 1.7's abandon rule takes a transfer whose setup cycle ends at the
  abandoning edge up one edge later, with one more wait state; only a master
  that drops transfers meets it. Its long net `eco3_penable` (about 57 um)
  has over 2 ns of slack.
- The structure check with the `s_apb_pwdata` waiver narrowed to bits 31 to
  1 ran on the final netlists of 1.5 to 1.7 and passed; on 1.0 to 1.4 it ran
  on synthesized netlists only, whose final databases were not rebuilt
  (`structure-1`).
- 1.6's one long net (110 um) is beyond the spare plan's 50 um reach, with
  about 600 ps of slack. No drawn mutant of the sign-off fell on revision
  1.2's new logic; 12 hand-made ones, the sign-off's faults, did and were
  caught. A review draw
  (`--seed 1`) caught 23 of 30 mutants over all modules, under the 85% bar,
  with eight survivors in 1.1's unchanged arithmetic and control logic that
  no test was written for (`eco2-trial-1`).
- 1.4's hold at FF is +5.2 ps (1.5: +3.9 ps) and its setup at SS +11.3 ps
  (1.5: +10.8 ps). Register
  copies for its operand selects (`fast-2`) gained 13 ps at global route
  and stopped at the route stage's clock pin slew limit; a tree with a leaf
  on each side of the register-file column was not tried.
- CI's 20-minute aim held in the last runs, with revision 1.3's bench added
  (22 steps): 10 min 21 s on a quiet machine (`ci-17`) and 15 min 37 s beside
  a sign-off run (`ci-16`), but the machine's rate varies: the same chain
  took 23 min 56 s in `ci-10`.
  The spare build's chain of synthesis, power grid, global placement and
  early sign-off sets it.
- A sign-off run needs about 19 GB and a detailed route 17.5 GB, so a
  machine of 47 GB takes two such jobs at a time (`closure-5`).
- 1.1's RTL match rests on 20,000 random cycles for `u_seq.hold_q`, and its
  ECO keeps the router's old handling of held wires so that it rebuilds
  byte for byte. The DRC deck samples windows, so it may have missed ECO
  1's nets.
- The recovery stage swaps threshold voltages alone and downsizes no cell
  in 1.2 to 1.4, and 1.0's ECO stage routes its cell path over the whole block (`eco-2`).
- The scan shift check has no delays, the reset check runs on gates, and
  the kit has no antenna rules, so antenna was not measured.

Figures come from commits fb3f990 (1.0, build `closure-2`), a59038e (1.1,
`closure-3`), 1d5465d (1.2, `closure-4`), 1e3fcee (1.3, `closure-5`),
19d3821 (1.4, `signoff-fast-1`), 492e7fa (1.5, `signoff-spare-1`),
f1c3919 (1.6, `signoff-eco2-1`) and 83296af (1.7, `signoff-eco3-1`); 1.0 to
1.7 were released as 125b4b1, cfa19be, 3bd9486, 89bbabd, 2bfe218, ba1b179,
f424789 and 1d69337.

Documents, the release notes among them, are in `doc/`, run records in
`runs/`.
