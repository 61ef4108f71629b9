closure-2: leaves on one side of the macros, rebuilt from a clean checkout
==========================================================================

Run ``closure-1`` closed every class but the clock pin slew at TT: 6 of 7,042
clock pins over 60 ps, worst 70.7 ps at ``u_lane1.beta3[5]/CLK`` (run
``signoff-4``), after three trees had missed the bar. This run is the fourth
attempt, at the cause that ``closure-1`` found, and it is also the rebuild of
the closing commit from a clean checkout with ``make signoff``
(``signoff-6``).

Diagnosis
---------

The tree builder clusters a leaf's sinks by distance alone, and the
register-file column (``u_prev_d``, ``u_prev_i`` and ``u_prev_m``, abutting
from y = 32.0 to 132.8 um at x = 112.1 to 120.5 um) is narrower than a leaf's
40 um diameter. So a leaf could join flip-flops on both sides of the column,
and its wire to the far side went round the column's end. The tree stage's
estimates do not see that detour; the global-route estimates do. On
``closure-1``'s tree database, routed globally with the flow's layers and
adjustments and read at the slow corner:

.. code-block:: text

   119.6 u_lane1.md7[7]/CLK       clknet_leaf_34_u_lane1.pipe_clk
    95.6 u_row.carry_product[0]/CLK clknet_leaf_58_u_row.pipe_clk
    84.4 u_lane0.beta3[6]/CLK     clknet_leaf_14_u_lane0.pipe_clk
    78.6 u_lane1.beta3[5]/CLK     clknet_leaf_20_u_lane1.pipe_clk
    26.5 u_lane0.beta3[0]/CLK     clknet_leaf_15_u_lane0.pipe_clk   (a neighbour on the near side)

All 19 flop clock pins over 60 ps there lie on leaves whose buffer stands on
the other side of a macro. On ``closure-1``'s routed database with the flow's
extraction, the six pins that signoff-4 found over 60 ps at TT read 71.4 to
78.5 ps at the slow corner, and the next pin 47.6 ps. On an earlier trial
tree, the route stage's global-route estimate of 65.2 ps against the tree
stage's 35.8 ps had been taken for an estimate error, and its clock slew gate
taken out (63b6809).

Fix (a052509)
-------------

After the tree is built and the memories have their own leaves, the tree
stage joins abutting macros into walls and finds every clock sink for which a
wall lies across the box between the sink and its leaf buffer. Each such sink
moves to the nearest leaf of the same clock (the same ``clknet_leaf_*_ROOT``
root) whose buffer stands on the sink's side, up to
``cts(leaf_sinks_moved)`` = 3 sinks a leaf. The stage then fails if any sink
is still across a wall, before timing repair, so the moved sinks get the same
setup and hold repair as the rest. The route stage gates the flop clock pin
slew at global route again, at the tree stage's 55 ps at the slow corner.

The gate was seen to fail on a bad input: on ``closure-1``'s tree database
it ends with ``Error: ... 35 clock sinks lie across a macro from their leaf
buffer``, and on the new tree database it prints ``no clock sink lies across
a macro from its leaf buffer``. The commit message of a052509 says that 45
sinks moved; the tree stage's log lists 35 moves, in the trial and in this
build alike.

The fix was judged on ``closure-1``'s placed database before the full run:
the new tree stage moved 35 sinks, and the global-route estimate of the worst
flop clock pin fell from 119.6 ps (19 pins over 60 ps) to 39.2 ps (none),
slow corner, with setup at -77.5 ps and hold at -40.7 ps before the route
stage's repair against -102.0 and -70.9 ps for ``closure-1``'s tree.

The build
---------

A clean clone of ecf6db1, with its own empty build folder, ran ``make
place``. It was then fast-forwarded to a052509 and ``SIGNOFF_FLAGS=--record
make signoff`` started; while the route stage ran, the clone was
fast-forwarded again to fb3f990, which changed only ``signoff/pending`` (the
clock slew row, now empty) and the specification. The stage checksums found
synthesis to placement unchanged by a052509, and every later stage ran in the
clone. Synthesis and placement equal those of ``closure-1`` bit for bit (the
sha256 of ``1_synth.v`` and of ``3_place.def`` match).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 76,835 cells (sign-off's count), 4 min
   * - floorplan and power grid
     - core 227.394 x 162.540 um, 51.9% starting utilization; 3 min
   * - placement
     - 74,444 cells placed, 25 min
   * - clock tree
     - 35 sinks moved to a leaf on their side; 10,199 hold buffers; worst
       flop clock pin 36.4 ps (slow, estimated); setup +58.3 ps, hold
       +13.4 ps; 11 min
   * - global route and repair
     - 34 slew and 15 capacitance misses repaired by 81 buffers and 4
       resizes, 359 hold endpoints by 370 buffers; then setup +26.0 ps, hold
       +9.4 ps, 0 slew and 0 capacitance misses, no overflow, worst flop
       clock pin 39.7 ps (slow)
   * - detailed route
     - 27,125, 3,268, 2,528, 49, 18, 18 and 0 markers over seven passes,
       80 min on 14 threads (an ECO trial shared the machine on 4 threads),
       peak 17.6 GB; 0 antenna nets. Whole route stage 94 min
   * - ECO
     - on the extraction setup +29.6 ps and hold +4.2 ps with no slew or
       capacitance miss, so no swap and no cell change; 4 min
   * - finish
     - SS setup +29.6 ps, hold +5.7 ps; FF hold +4.2 ps (the flow's timing);
       4 min
   * - views
     - 6 min

On the flow's extraction of the routed database, the worst flop clock pin
reads 39.1 ps at the slow corner (``u_lane2.emission4[12]/CLK``), against
78.5 ps on ``closure-1``. The clock slew row was then taken out of
``signoff/pending`` (5d96ba1), because a row under which nothing fails fails
the run.

Sign-off: signoff-6
-------------------

The sign-off command took 1,042 s and the own checks 12 min; the whole of
``make signoff`` from the clean clone took 3 h 01 min. It exits 0:

.. code-block:: text

   SIGNOFF PASS fwd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 617 s
   PASS  slack        36 of 36 items passed, 304 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  ir           2 of 2 items passed, 1039 s
   figures: ... setup_slack_ns=0.029618 hold_slack_ns=0.003783 ... power_mw=76.046 wire_length_um=4.9262e+05 ...
   floorplan check passed: 843 items                 (placed database)
   floorplan check passed: 843 items                 (final database)
   scan_shift: PASS on build/flow/6_final.v in 53 s
   views check passed                                (tolerance 3.0 ps)
   reset_xcheck: PASS on build/flow/1_synth.v
   reset_xcheck: PASS on build/flow/6_final.v in 35 s
   signoff: 7 passed, 0 failed

The lock check had nothing to compare in the clone's folder (N/A); it passes
in ``release-2``, on the same build. The record check is not applicable in a
run that writes the record; this run wrote ``runs/signoff.csv``.

Worst setup path at SS, ``func`` (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_row.mark[13] (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_row.ej_product[0]
                             -0.0400    1.5208   clock uncertainty
                                       -1.4936   data arrival time
                                        0.0296   slack (MET)

Worst hold path at FF, ``func`` (``timing/func/FF/hold.rpt``): a scan input
that drives its chain's first flip-flop.

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by core_clk)
   Endpoint: u_unpack.mul_dd[6]
                              0.0000    0.1902 v input external delay
                    0.0180    0.0033    0.2546 v u_unpack.mul_dd[6]/SI (SDFHx1_ASAP7_75t_L)
                              0.0053    0.2508   library hold time
                                        0.0038   slack (MET)

In ``shift``, the handover from ``scan_lockup_0`` to ``u_lane1.t_ii1[10]/SI``
has 4.54 ns of setup slack at SS and 4.53 ns at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-4 (closure-1 build)
     - signoff-6 (closure-2 build)
   * - clock pins over 60 ps at TT
     - 6 of 7,042, worst 70.7 ps
     - 0 of 7,042, worst 30.6 ps (``u_lane2.emission4[12]/CLK``)
   * - port registers from the mean arrival (SS)
     - 22.6 ps
     - 21.9 ps (limit 62.5)
   * - setup at SS
     - +30.1 ps
     - +29.6 ps
   * - hold at SS, TT and FF
     - +6.8, +6.4 and +3.9 ps
     - +4.6, +5.7 and +3.8 ps
   * - slew and capacitance
     - 0 and 0 over (worst 272.5 ps, 18.2 fF)
     - 0 and 0 over (worst 270.3 ps, 18.4 fF)
   * - IR drop, VDD and VSS (limit 2%)
     - 0.95% and 1.29%
     - 0.95% (6.64 mV) and 1.29% (9.04 mV at ``u_prev_i.u_macro``)
   * - placed cells, utilization
     - 86,539, 54.8%
     - 86,196, 54.7%
   * - wire length
     - 495,543 um
     - 492,620 um
   * - power, workload at TT (estimate: the macros have a typical view only)
     - 76.17 mW
     - 76.05 mW
   * - verdict
     - SIGNOFF FAIL (clocks); SIGNOFF OPEN in signoff-5 with the row listed
     - SIGNOFF PASS, every own check passing

The drop map of signoff-6 is ``closure-2-ir.png`` and the layout
``layout.png``, drawn from the views' GDS.

Not checked in this run: the ECO stage's cell path (no miss reached it; see
``eco-2``); the shift simulation with delays.
