dense-3: the ECO stage's swaps on data paths alone
===================================================

Run ``dense-2`` found six cells of the clock network among the ECO stage's
18 setup swaps, ``clkbuf_0_core_clk`` and the clock gate
``u_row.u_gate_mark.u_cell`` among them. The stage takes its candidates from
the pins of the worst path to each endpoint under its floor. OpenSTA gives a
path's pins from the endpoint back to the clock source, so with propagated
clocks they run on past the launching flip-flop into the launch clock's
tree. The stage passed over the flip-flop itself and took the clock
buffers and the clock gate behind it as if they were data cells. A clock
cell clocks other paths too, and its swap moves their launch and capture
times, for which the stage judges nothing.

Since commit b64593e the walk (``path_cells`` in ``flow/scripts/eco.tcl``)
skips the endpoint and ends at the first pin of a flip-flop, latch or macro,
which is where the path was launched, and the stage logs each swap. Releases
1.0 to 1.2 make no swap in this stage (their worst slack is over their floor
of 0 before any path is read), so their ECO databases do not change; run
``closure-5`` rebuilds them.

The trial ran in a scratch clone at b64593e, whose dense build folder held
copies of ``dense-2``'s stages through routing (make found them
unchanged), and went on through the ECO, recovery, finish and views stages.
Then ``signoff run signoff/fwd_engine_dense.toml --only slack,power,clocks``
ran on the result, in a folder of its own.

.. code-block:: text

   before: setup wns 7.0 ps, hold wns 7.1 ps, slvt 26.2%
   swap u_row.u_mul_carry._1883_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
   swap u_row.u_mul_carry._1882_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
   swap place3691 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
   swap u_row._5558_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
   swap u_row._5557_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
   swap place5321 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
   swap place5325 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
   max pass 1: 7 swaps, setup wns 40.5 ps, hold wns 7.1 ps
   no miss left after the swaps: no cell added or resized, the routing stays as routed

Seven data cells now lift the worst path from +7.0 to +40.5 ps, against 18
swaps and +43.1 ps before. The recovery stage then made 19,663 swaps, took
back 2,300 on 346 paths and 19 more on 5 paths, and ended with 17,344 cells
swapped (17,287 before), at +19.0 ps at SS and +7.1 ps at FF on the
extracted wires.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``--only slack,power,clocks``)
     - ``signoff-dense-1`` (clock cells swapped)
     - this run (data cells alone)
   * - setup, worst over modes and corners
     - +21.2 ps
     - +19.0 ps
   * - hold, worst over modes and corners
     - +8.8 ps
     - +7.1 ps
   * - power, TT, ``func``, workload
     - 73.968 mW
     - 73.943 mW
   * - clocks check
     - 16 of 16 passed
     - 16 of 16 passed

Each figure stays within its target: setup at least +10 ps, hold at least 0,
power at most 74.0 mW. The change was kept, and the release build of
``closure-5`` took it up before its dense build reached the ECO stage. This
run's other checks were not run; ``closure-5``'s full sign-off stands for
the change.
