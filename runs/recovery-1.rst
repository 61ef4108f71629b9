recovery-1: power and area recovery of revision 1.1 (release 1.2)
==================================================================

Release 1.2, ``fwd_engine_lp``, is revision 1.1 laid out again from its
patched sources with its own settings (``flow/lp/settings.tcl``) and build
(``build/lp``). The logic is that of 1.1, and the outline, pins and pin order
are release 1.0's. The build is the one of ``closure-4``, made in one clean
clone; the figures after the change are its sign-off's (``signoff-lp-1``),
and those before are the sign-off of 1.1 (``signoff-eco1-1``).

Changes, each at its cause
--------------------------

Hold. Release 1.0's tree stage repaired 6,647 endpoints to a blanket 16 ps
and inserted 10,199 buffers; the route stage added 370 and the ECO stage none.
``scripts/hold_cells.tcl`` splits the 10,569 into 6,503 on scan links alone
and 4,066 that reach a functional load (1,545 of them feed both). Four causes
were taken up at once:

- Scan hops across clock leaves. Stitched by position before the tree, 4,964
  of 7,025 hops joined flip-flops of two leaves. The tree stage now stitches
  the chains again once the tree is built, leaf by leaf
  (``flow/lp/cts_scan_leaves.tcl``): 743 of 7,013 hops cross a leaf, with the
  same eight chains of 877 and 878 flip-flops and the lockup latch. On the
  release 1.2 placement with 1.0's margins this alone took the tree stage's
  hold buffers from 10,723 to 7,939.
- The memories' clock. Beside a register leaf, a memory clock pin arrived 15
  to 35 ps after the register mean at FF, and ``u_prev_i``'s write data is
  launched from the gated lane 2 clock 60 ps earlier still (-69 ps before
  repair). Each memory leaf buffer is now fed two buffers up the tree
  (``flow/lp/cts_memory_clock.tcl``). On 1.0's placement the buffers at memory
  pins fell from 845 to 99, and the tree stage's total from 10,199 to 8,049.
- Margins. Each stage's hold margin is derived from the measured gap between
  its parasitics and the extraction (specification, Hold margins): 9 ps at
  the tree, 12 ps at global route, 5 ps on the extracted wires.
- Hold cells. The kit's HB cells, barred with every ``xp`` cell by the
  don't-use list, serve the hold repair (``flow/lp/cts_hold_cells.tcl``).
  Detailed routing ended at 0 markers with 1,079 of them (below), so they stay.

Downsizing. The recovery stage (``flow/lp/recover.sh``) works on the routed
ECO database, on its extracted wires. It swaps SLVT cells with 60 ps of setup
slack or more to their LVT twins, which have the same outline and pins, and
can resize cells to their smallest LVT size in one 40 um window, whose nets
the windowed router lays again. Changes on paths that end short of the guards
are taken back at once. Both modes are then timed at both corners on a new
extraction, and a round of repair takes back the stage's own changes on each
path or net that misses, or that ends under 10 ps of setup at SS. The released
build makes swaps alone, because the resized cells' new wires broke the DRC
deck (attempts below).

Clock network. The sign-off's 5.12 mW of clock power of 1.1 splits into 2.63
mW of internal power of the 1,119 tree cells, 0.90 mW of switching power in the
tree's wires and 1.60 mW in the pins that the tree drives (the next tree
buffers' inputs and the sinks); the sinks' own internal power is counted with
the registers (5.50 mW) and the macros (21.52 mW). The tree itself was left as
it is but for the memories' leaves, because its buffer power is a small share.

Placement. The first timing-driven iteration of global placement walked the
82,336 pins of each supply net (``ci-2``). The placement stage of release 1.2
takes the supply pins off for global placement and connects them again after
it (``flow/lp/place_supplies_off.tcl``): the stage took 10.4 min against 23.1
min for release 1.0's in the same clone and on the same machine.

Synthesis. The three flip-flops ``u_seq._8837_`` to ``_8839_`` are the old
3-bit binary register of ``boundary``, which Yosys's ``fsm_extract`` leaves
beside the one-hot register that ``fsm_map`` makes, because the mux tree of
``hold_next`` still reads the old state; its private name is lost at
``rename``. Release 1.2 synthesizes with ``-nofsm``
(``synth(coarse_options)``): the four state machines keep their binary codes,
every flip-flop of ``u_seq`` has an RTL name, and the configuration has no
``[[retimed]]`` entry. Synthesis gives 76,858 cells against 76,869 and 12
fewer flip-flops.

Judged at the tree
------------------

The changes to hold were judged on the tree stage's database before any
routing. ``scripts/power_estimate.tcl`` ran on both tree databases with
placement estimates and the activity of 1.1's sign-off on ports, register
and memory outputs, the rest propagated by the timer. Propagation reads the
combinational power about five times high on any netlist, so the two are
compared with each other, not with the sign-off:

.. list-table::
   :header-rows: 1

   * - tree database
     - hold-fix cells
     - hold-fix power
     - total as estimated
   * - 1.0 (``closure-2``)
     - 10,199
     - 1.364 mW
     - 150.03 mW
   * - 1.2 (``closure-4``), 9 ps margin
     - 724 (232 on scan links alone)
     - 0.103 mW
     - 148.95 mW

The estimate saved 1.09 mW at the tree; the sign-offs of the routed databases
read 1.32 mW less hold-fix power.

Results
-------

The sign-off of release 1.2 (``signoff-lp-1``, with ``--record``) ends in
SIGNOFF PASS, 29 passed, with the four goals of the recovery met; the RTL
check is a full proof. Groups of power are the sign-off's; hold-fix power and
the counts by kind are ``scripts/power_estimate.tcl`` on each final database
with that sign-off's own activity, which gives the sign-off's total to 0.01
mW.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``signoff-eco1-1``)
     - 1.2 (``signoff-lp-1``)
   * - power on the workload, TT, ``func``
     - 76.05 mW
     - 73.76 mW (goal at most 74.0)
   * - macros (Liberty and the specification's figures)
     - 44.61 mW
     - 44.61 mW
   * - combinational, of which hold-fix cells
     - 18.70 mW, 1.45 mW
     - 16.37 mW, 0.13 mW
   * - registers
     - 7.61 mW
     - 7.69 mW
   * - clock network
     - 5.12 mW
     - 5.10 mW
   * - leakage, of which SLVT
     - 1.17 mW, 0.19 mW
     - 1.01 mW, 0.02 mW
   * - cell area
     - 10,513 um2
     - 9,868 um2 (goal at most 10,250)
   * - cells: logic, hold-fix, registers, clock tree, macros
     - 67,478, 10,569, 7,042, 1,119, 7
     - 67,544, 1,079, 7,030, 1,110, 7
   * - hold-fix cells on scan links alone, and reaching functional loads
     - 6,503 and 4,066 (BUFx2)
     - 333 and 746 (1,078 HB4xp67, 1 BUFx2); goal at most 3,000
   * - setup slack at SS, TT, FF (``func``)
     - +29.6, +202.2, +279.6 ps
     - +16.6, +246.3, +319.7 ps (goal at least +10 at SS)
   * - hold slack at SS, TT, FF (both modes)
     - +4.6, +5.7, +3.8 ps
     - +13.0, +11.4, +2.1 ps
   * - wire length, vias
     - 492,910 um, 872,446
     - 479,095 um, 823,350
   * - IR drop, worst rail
     - 1.29%
     - 1.26%
   * - SLVT share of cells
     - 23.1%
     - 3.1%
   * - clock pin slew, worst at TT
     - 30.6 ps
     - 35.2 ps (bar 60 ps)
   * - clock skew at the registers, port registers from the mean
     - 54.9 ps, 21.9 ps
     - 74.8 ps, 37.6 ps

Release 1.2 spent 13.0 ps of setup slack against 1.1: its routed database
read +28.0 ps at SS before the recovery stage, and the swaps took 11.4 ps of
it. The worst setup path at SS runs from ``u_row.mark[12]`` through the row
unit's multiplier to ``u_row.c_state[1][3]``:

.. code-block:: text

   u_row.mark[12]/CLK      launch   352.9 ps
   u_row.c_state[1][3]/D   arrival  1489.7 ps
   data required time               1506.3 ps
   slack (MET)                        16.6 ps

The worst hold path at FF is the emission memory's address, as on the
estimates of every stage:

.. code-block:: text

   u_seq.emit_addr2[4]/CLK       190.2 ps
   u_seq.emit_addr2[4]/QN        224.2 ps
   u_emit1.u_macro/addr_in[4]    274.5 ps
   u_emit1.u_macro/clk           216.7 ps, library hold time 50.0 ps
   slack (MET)                     2.1 ps

Stage times, in the clone of ``closure-4`` on a shared machine (minutes;
release 1.2's route stage is its third start, the recovery stage its released
run):

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0 and 1.1
     - 1.2
   * - synthesis
     - 5
     - 6
   * - floorplan and power grid
     - 2
     - 2
   * - placement
     - 23
     - 10
   * - clock trees
     - 12
     - 8
   * - routing
     - 79
     - 74
   * - ECO stage
     - 3
     - 3
   * - ECO 1, or the recovery stage
     - 12
     - 16
   * - finish and views
     - 9
     - 13

Release 1.2's sign-off took 23 min (1.0's 28 min in the same clone).


Attempts that did not work
--------------------------

All on the release 1.2 build of ``closure-4``, in order.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - route stage at a 12 ps hold margin, cells free to move
     - the repair reached +12.1 ps with 355 hold cells, but the legalization
       after it moved clock sinks, and the capture clock of
       ``u_lane1.match6[9]`` arrived 15 ps later on the fresh global-route
       estimate (launch 215.2 ps, capture 276.4 ps at FF). The stage stopped
       at its gate with hold -0.7 ps.
   * - the same with the clock buffers and gates locked (920 cells)
     - the same -0.7 ps, with the same 18.7 um largest move, so the clock
       cells were not the cause (trial in a scratch folder)
   * - a 16 ps margin at the route stage
     - 3,335 endpoints and 3,269 hold cells, about 4,000 in all with the tree
       stage's. Stopped before detailed routing, since the target is 3,000.
   * - clock cells and clock sinks locked (8,140 cells), 12 ps margin
     - the gate read +12.1 ps, the repair's own figure; kept
   * - recovery with swaps at 150 ps of slack and resizing in one window,
       setup floor 0
     - 15,902 swaps and 183 resized cells, +16.6 ps before routing. The
       window's router took ``u_row.mark[12]`` to ``u_row.n_product[7]`` to
       -6.7 ps at SS, and the repair round took back four changes
       (``place3611``, ``u_row.u_mul_n._1428_``, ``_1659_``, ``_1679_``),
       routed 9 nets in 76 s and ended at +9.4 ps with no miss: a repair
       round that completed on a real miss, but under the 10 ps goal
   * - the same with a 10 ps setup floor in the check and the repair
     - the first round took back the same four cells (+9.4 ps); the second
       round was stopped when the next attempt passed
   * - swaps at 60 ps of slack, resizing in one window, 10 ps floor
     - 17,391 swaps, 168 resized cells, 362 nets routed in 427 s with 0
       router markers, +10.3 ps at SS and no miss in the first check. The
       sign-off measured 73.77 mW, but its DRC deck found four M4.S.2 and two
       M5.S.2 spacing misses at (50.72, 65.58) and (54.01, 63.36) um, inside
       the resizing window, on wires that the window's router had laid and
       reported clean. The outline changes had saved 7.3 um2.
