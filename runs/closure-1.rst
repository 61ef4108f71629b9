closure-1: every open class fixed at its cause, one full run
=============================================================

Run ``signoff-2`` left four classes open: static IR drop, hold on
``scan_in[1]``, clock pin slew at TT, and slew and capacitance limits. This
run puts every fix into one full build from synthesis, in ``build/flow-4``,
and then runs ``make signoff`` on it. No target, uncertainty, derate, port
budget or workload changed, and the outline stays the one fixed at RTL freeze.

Diagnosis and fix by class
--------------------------

IR drop. The drop map of ``signoff-2`` is a bowl on the register-file column
at x = 116 um. Of the 25.1 mV at ``u_prev_m.u_macro`` (VDD), 15.3 mV accrued
along the M8 and M9 straps between the feed points, 8.7 mV in M5 to M7 and
the via stacks above the register file, and 1.1 mV in the rails (run
``grid-1``). The grid was designed from the budget in the specification's
power grid section: M8 and M9 straps 2.0 um wide on a 7.2 um pitch, M7 on
5.4 um, and M5 straps on 1.08 um over every macro, joined to M6.

Hold. The flow read the constraints before any parasitics, so the port
budgets' reference register was chosen on wireless timing, and the route
stage repaired hold on estimates that read the port paths up to 15.8 ps
better than the extracted wires (run ``gap-1``). Every stage with a clock
tree now reads the constraints after its parasitics, as the sign-off does,
and the tree and global route stages repair hold to 16 ps.

Clock pin slew. The 27 pins over 60 ps at TT all sat on the three register
leaves to which the register files' clock pins (25 fF each) had been joined
after the tree was built. Each memory now gets a leaf buffer of its own.
60 ps at TT is 64 ps at SS by the least slow-to-typical ratio of the last
tree (1.07), so the tree stage stops above 55 ps at the slow corner on its
estimates. The tool's own leaf clusters of up to 30 sinks over 50 um met
68.1 ps on this netlist, so leaves are bounded to 10 sinks within 40 um.

Slew and capacitance. No design-rule repair ran after global routing, and the
estimates were already over the limit on 24 pins. The route stage now runs
``repair_design`` with 25% margins from ``gap-1`` (extracted slews 1.32
times the estimates at the 95th percentile), and detailed routing starts only
with no slew, capacitance or hold miss on the global routes.

Synthesis now repeats (run ``synth-repeat``), and the score unit's result
store, which no input reaches, is removed, so the netlist is new: 77,174
cells from synthesis before the store's removal. The outline stays 227.394
by 162.540 um, which the new netlist fills to 51.9% at the start.

The build
---------

``make views`` ran in ``build/flow-4`` from synthesis on commits 05ca952 to
25dc809 (the ECO stage's script landed while the route stage ran, and the
earlier stages' checksums are those of the closing commit), and the folder was
then renamed to ``build/flow``. The stage checksums leave the folder's name
out, so ``make signoff`` found every stage unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 76,835 cells (sign-off's count), 11 min
   * - floorplan
     - core 227.394 x 162.540 um, 51.9% starting utilization
   * - placement
     - 74,444 cells placed, worst setup +87.3 ps (estimates), 32 min
   * - clock tree, first try
     - the tool's leaf clusters of 20 to 30 sinks over 50 um; 10,513 hold
       buffers; stopped by the slew gate at 68.1 ps (``u_lane3.t_im1[10]/CLK``)
   * - clock tree
     - clusters of 10 within 40 um; 10,193 hold buffers; worst flop clock pin
       36.5 ps (slow, estimated); setup +52.8 ps, hold +13.4 ps; 25 min
   * - global route and repair
     - 45 slew and 14 capacitance misses repaired by 90 buffers and 8
       resizes, 64 setup endpoints, 540 hold endpoints by 711 buffers; then
       setup +31.2 ps, hold +10.1 ps, 0 slew and 0 capacitance misses, no
       overflow
   * - detailed route
     - 27,805, 3,589, 2,552, 69, 9, 5, 5 and 0 markers over eight passes,
       70 min on 14 threads, peak 16.0 GB; 0 antenna nets
   * - ECO
     - on the extraction setup +30.1 ps and hold +4.2 ps with no slew or
       capacitance miss, so no swap and no cell change; 2 min
   * - finish
     - SS setup +30.1 ps, hold +6.2 ps; FF hold +4.2 ps (the flow's timing)

The route stage took 1 h 31 min (14:02 to 15:33), 20 minutes longer than in
``route-3``, partly because a trial ECO run shared the machine until 15:00.

Sign-off: signoff-4
-------------------

``SIGNOFF_FLAGS=--record make signoff`` ran the sign-off command on this
build at 15:48 with an empty pending list, since every class was fixed in the
flow. It took 1,039 s. The verdict line:

.. code-block:: text

   SIGNOFF FAIL fwd_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 567 s
           fail slew/func/TT: 70.732 ps (at most 60), u_lane1.beta3[5]/CLK; 6 of 7042 pins over
           fail slew/shift/TT: 70.732 ps (at most 60), u_lane1.beta3[5]/CLK; 6 of 7042 pins over
   PASS  slack        36 of 36 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  ir           2 of 2 items passed, 972 s

Its own checks were stopped after the verdict, to run the whole of ``make
signoff`` again with the clock slew row in the pending list (``signoff-5``).

Worst setup path at SS, ``func`` (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_row.mark[12] (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_row.j_state[0][3]
                             -0.0400    1.5218   clock uncertainty
                                        1.4880   data arrival time
                                        0.0301   slack (MET)

Worst hold path at FF, ``func`` (``timing/func/FF/hold.rpt``): a scan input
that drives its chain's first flip-flop directly.

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: u_lane1.emission4[7]
                              0.0000    0.1899 v input external delay
                    0.0539    0.0146    0.2200 v u_lane1.emission4[7]/SI (SDFHx1_ASAP7_75t_L)
                              0.0029    0.2161   library hold time
                                        0.0039   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - signoff-2 (route-3 build)
     - signoff-4 (closure-1 build)
   * - IR drop, VDD and VSS (limit 2%)
     - 3.58% and 4.16%
     - 0.95% (6.67 mV at ``clkbuf_leaf_27_u_lane1.pipe_clk``) and 1.29%
       (9.05 mV at ``u_prev_i.u_macro``)
   * - hold, worst of SS, TT and FF
     - -10.3, -6.5 and -6.2 ps on ``scan_in[1]``
     - +6.8, +6.4 and +3.9 ps
   * - setup at SS
     - +45.2 ps
     - +30.1 ps
   * - clock pins over 60 ps at TT
     - 27 of 7,111, worst 73.6 ps
     - 6 of 7,042, worst 70.7 ps
   * - slew over 320 ps, outputs over capacitance
     - 18 to 33 and 2 to 4 per corner
     - 0 and 0 (worst 272.5 ps, 18.2 fF)
   * - port registers from the mean arrival (SS)
     - 13.4 ps
     - 22.6 ps (limit 62.5)
   * - placed cells, utilization
     - 88,868, 55.5%
     - 86,539, 54.8%
   * - wire length
     - 501,153 um
     - 495,543 um
   * - power, workload at TT (estimate: the macros have a typical view only)
     - 78.41 mW
     - 76.17 mW
   * - die area (goal 37,400 to 38,200 um2)
     - 37,807.5 um2
     - 37,807.5 um2

The drop map of signoff-4 is in ``closure-1-ir.png`` (VDD left, VSS right,
drawn by ``scripts/ir_map.py`` from the sign-off's voltage files), and the
layout in ``layout.png``.

Sign-off: signoff-5
-------------------

With the clock slew row in ``signoff/pending`` (commit 0b4e273),
``SIGNOFF_FLAGS=--record make signoff`` ran again at 16:07 on the same build.
Every stage was unchanged, the command took 1,109 s, and its figures equal
those of ``signoff-4``. It wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN fwd_engine (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_workload_start_ns=2291.9 bench_workload_end_ns=2.1694e+05 bench_cells_per_cycle=3.5795 bench_cycles=1.7388e+05 synth_cells=76835 die_area_um2=37808 core_area_um2=36961 cell_area_um2=10539 wire_length_um=4.9554e+05 power_mw=76.175 period_ns=1.25 setup_slack_ns=0.030101 hold_slack_ns=0.003869 timed_endpoints=31004 exceptions=18 excepted_endpoints=886 max_delays_ns=16.25
   floorplan check passed: 843 items                 (placed database)
   floorplan check passed: 843 items                 (final database)
   scan_shift: 1200 shift cycles, 7033 flip-flops on 8 chains
   scan_shift: PASS on build/flow/6_final.v in 75 s
   views check passed                                (tolerance 3.0 ps)
   reset_xcheck: PASS on build/flow/1_synth.v in 38 s
   reset_xcheck: PASS on build/flow/6_final.v in 48 s
   signoff: 6 passed, 1 failed

All six own checks pass. ``make signoff`` still fails, because only SIGNOFF
PASS counts. The record check is not applicable in a run that writes the
record.

What stays open
---------------

The six clock pins over 60 ps sit on two leaves of ``u_lane1.pipe_clk``. The
sign-off's TT parasitics, read again in a session of their own, give:

.. code-block:: text

   70.7 u_lane1.beta3[5]/CLK   clknet_leaf_20_u_lane1.pipe_clk  BUFx8, 10 sinks
   70.3 u_lane1.beta3[0]/CLK   clknet_leaf_20_u_lane1.pipe_clk
   63.9 u_lane1.md7[7]/CLK     clknet_leaf_34_u_lane1.pipe_clk  BUFx8, 10 sinks
   32.2 u_lane1.beta3[3]/CLK   clknet_leaf_20_u_lane1.pipe_clk

Each leaf's buffer stands at x = 122.6 um, east of the register-file column,
and eight of its sinks too, while two (leaf 20) or four (leaf 34) sinks stand
at x = 106 to 108 um, west of it. Their branches cross or go round the
macros, so the pins beyond read twice the slew of their neighbours. The tree
builder was not told of the macros inside a cluster's diameter. This is the
third tree that misses the bar (``route-3``: memory pins on register leaves;
the first tree of this run: clusters of 30; this one: clusters of 10 across the
column), so the miss stays in ``signoff/pending`` with this cause. Building the
tree with the tool's obstruction-aware clustering, or clustering each side of
the column apart, was not tried.

Not checked in this run: the ECO stage's cell path (no miss reached it); a
clean checkout's rebuild of the closing commit (the build folder's checksums
stand in for it); the shift simulation with delays.
