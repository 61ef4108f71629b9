dense-2: the dense build through its views
==========================================

The build of ``fwd_engine_dense`` with the dense grid (run ``grid-2``), from
the same synthesis and floorplan as ``dense-1``, on a machine shared with
helper runs and CI (load 5 to 22). Stages and their figures at SS, ps:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup
     - hold
     - notes
   * - placement
     - about 10 min
     - +85.7 (estimates, ideal clocks)
     - -
     - the same placement as ``dense-1``; the grid changes M8 and M9 only
   * - clock trees
     - about 8 min
     - +27.5
     - +9.0 (FF)
     - 472 hold cells, scan chains by leaf (746 of 7,013 hops across leaves)
   * - route, global
     -
     - +21.7
     - +12.1
     - no overflow, 0 slew and capacitance misses
   * - route, detailed
     - 71.7 min of 103.7
     - -
     - -
     - 0 markers after the passes (5, 5, 0 in the last three), peak 15.9 GB
   * - ECO
     - 5 min
     - +7.0, then +43.1
     - +7.1, then +8.8
     - 18 SLVT swaps on the paths under the 15 ps floor, no cell added
   * - recovery
     - about 12 min
     - +21.2
     - +8.8 (FF)
     - 17,287 SLVT to LVT swaps, SLVT 26.2% to 3.7%, no net routed
   * - finish and views
     - about 9 min
     - -
     - -
     - GDS, abstract, netlist, SPEF, SDC of both modes, Liberty at SS and FF

The route stage's global route read +21.7 ps, but the ECO stage's first
timing on the extracted wires read +7.0 ps, on ``u_row.mark[12]`` to
``u_row.carry_product[0]``: 60.7 ps of clock skew against it (launch
383.4 ps, capture 322.7 ps), with seven LVT cells on it. Release 1.2 had
+28.0 ps at the same point. The recovery stage keeps 10 ps at SS and would
have had nothing to give back there, so the ECO stage got a setup floor
(``eco(setup_floor)``, 15 ps in the dense settings and 0 for releases 1.0 to
1.2): paths under it get their SLVT twins before any cell is added. The
first try read -956.5 ps after its 18 swaps and went on to add cells, while
the timer's own path report gave +43.1 ps. Its worst slack reads the
swapped cells' nets wrongly until the parasitics are read again, which the
stage now does after each pass of swaps. With that, the 18 swaps gave
+43.1 ps, and no cell was added. Releases 1.0 to 1.2 made no swap in their
ECO stages, and 1.0's ECO database rebuilt with the changed script is
byte-equal to the release's.

.. code-block:: text

   before: setup wns 7.0 ps, hold wns 7.1 ps, slvt 26.2%
   after 18 swaps: setup wns 43.1 ps, hold wns 8.8 ps
   no miss left after the swaps: no cell added or resized, the routing stays as routed

Six of the 18 swaps are cells of the clock network: the clock gate
``u_row.u_gate_mark.u_cell`` and five clock buffers, among them
``clkbuf_0_core_clk``, the root buffer of ``core_clk``, and
``clkbuf_0_u_row.mark_clk``. A path's pins include its launch clock's path,
so the launch clock of ``u_row.mark[12]`` got faster along with the data
path. The sign-off's clocks, slack and electrical checks pass on the result,
but the stage did not set out to change the tree, and leaving clock cells out
of its swaps was not tried.

The recovery stage made 19,834 swaps on cells with 60 ps of slack, took back
2,526 on 421 paths under the 10 ps floor and 21 more on 2 paths, and ended at
+21.2 ps at SS and +8.8 ps at FF on the extracted wires with no miss in
either mode. It resized no cell: the windowed router's fix (run
``router-1``) allows it now, but the resizing of release 1.2's trial saved
7.3 um2, and the dense build's cell area is within its goal without it.

Hold-fix cells of the final database (``scripts/hold_cells.tcl``): 708, all
HB4xp67, 350 on scan links alone and 358 on functional paths, against 1,079
(333 and 746) in release 1.2.

.. image:: layout-1.3.png
