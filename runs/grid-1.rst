grid-1: power grid for the static drop budget
=============================================

The sign-off's ir check measured 3.58% on VDD (25.1 mV at ``u_prev_m.u_macro``)
and 4.16% on VSS (29.1 mV at ``u_prev_i.u_macro``) against 2% in runs
``signoff-1`` and ``signoff-2``. The check runs at the typical corner and
0.70 V, so the limit is 14.0 mV on each rail.

Drop map
--------

The drop map of the last whole sign-off run on the ``route-3`` build
(``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) is a bowl centred on the
register file column at x = 116 um. The standard cells beside the column drop
up to 20.7 mV (VDD) and 25.1 mV (VSS), those on the lanes 30 um away 15 to
17 mV, and those at the east and west edges 6 to 8 mV on VDD. VSS is worse
everywhere, because the die holds 12 VSS bumps against 15 VDD ones and none
lies south of y = 50 um.

To split the drop along the path, the flow's own analysis
(``analyze_power_grid`` with the sign-off's feed points and instance power,
M8 and M9 at 0.401 ohm per square) was run on ``6_final.odb`` with groups of
layers set to no resistance. It gave 25.07 and 29.12 mV on the whole grid,
equal to the sign-off's.

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD at ``u_prev_m``, old grid
     - VSS at ``u_prev_i``, old grid
     - VDD, new grid
     - VSS, new grid
   * - M8 and M9 straps and V8, feed point to the crossing above the column
     - 15.3 mV
     - 20.5 mV
     - 3.1 mV
     - 6.4 mV
   * - M5 to M7 and the V4 to V7 stacks above the register file
     - 8.7 mV
     - 7.5 mV
     - 2.2 mV
     - 2.5 mV
   * - M4 pins, M1 and M2 rails and V1 to V3
     - 1.1 mV
     - 1.2 mV
     - 0.3 mV
     - 0.3 mV
   * - whole grid
     - 25.1 mV
     - 29.1 mV
     - 5.6 mV
     - 9.2 mV

So the M8 and M9 mesh is most of the drop. A bump's current enters a single
1.6 um strap (0.25 ohm per um) and runs up to 10.8 um along it to the next
crossing of its rail. Above the register files, a 9.3 mA macro on an 8.4 um
width reaches M6 through only two M5 straps of each rail, 12 two-cut V5 vias.
The rails are a small share, and 2.7 mV at the worst standard cell once
everything above M4 had no resistance. The new grid's columns come from the
same analysis of the new grid (see Evaluation). On VSS the mesh still takes
6.4 mV, over its 4.0 mV share in the specification, because the nearest VSS
bumps are 16 um to either side of the column; the stacks take 2.5 mV of their
4.0 mV.

Change
------

The derivation is in the specification, section Power grid. The workload's
78.41 mW is 112 mA on each rail, of which the register files draw 28 mA in
the centre column. The 14.0 mV is split into 4.0 mV for the mesh, 4.0 mV for
M5 to M7 and their vias, 2.5 mV for the rails, and 3.5 mV of reserve.

* M8 and M9 straps 2.0 um wide on a 7.2 um pitch for each rail, 1.6 um
  between VDD and VSS (were 1.6 um on 21.6 um): 1.44 ohm per square for each
  rail against 5.4.
* M7 straps on a 5.4 um pitch (were 10.8 um), still 0.544 um wide.
* The macro grid adds M5 straps 0.12 um wide on a 1.08 um pitch over every
  macro and joins them to the core's M6.
* The macro grid's halo is 1.0 um (``pdn(macro_halo)``) instead of the 2.0 um
  placement halo. At 2.0 um the core's M5 straps stopped 0.07 um short of the
  first full-width rail above ``u_trans0`` and ``u_trans1``, which was fed
  from its ends only and dropped 11.9 mV in an earlier trial.

The M6 to M7 and M8 to M9 vias keep their cut pitches (0.078 and 0.114 um).
``flow/scripts/pdn.tcl`` ran unchanged on the ``route-3`` floorplan database
(3 min, no PDN warning, ``check_power_grid`` connected on both nets), and
``signoff/fwd_engine.sources.toml`` was generated again from its output with
``scripts/power_sources.tcl``. The VDD feed points moved from x = 27.08,
70.28, 135.08, 178.28 and 221.48 um to the new straps, and there are still 45
on VDD and 36 on VSS.

Evaluation
----------

The sign-off's ir check cannot run on a placed database: ``--early`` takes no
``--only`` and judges constraints and taps only, and the check needs the power
of the final netlist with its parasitics. The earliest database that it
serves is therefore the routed one. The old grid's special wires were removed
from a copy of ``6_final.odb`` and the new grid was built on it with the
commands of ``pdn.tcl``. The sign-off then ran from a configuration outside
the repository that differs from ``signoff/fwd_engine.toml`` only in
``files.odb``:

.. code-block:: text

   signoff run scratch.toml --only ir -j 4 -D GRID_ODB=.../final_C.odb --out .../so-1
   PASS  drop/VDD  0.98843 % (at most 2), 6.92 mV at clkload740 (99.873, 77.49)
   PASS  drop/VSS  1.3053 % (at most 2), 9.14 mV at u_prev_i.u_macro (116.277, 82.128)
   FAIL  pending/drop/*: nothing fails under the pending row fwd_engine:ir:drop/*: remove the row

Power was again 78.4 mW. The new signal wires run over the new straps in this
database, which the ir check does not see, but nothing about routing was
judged on it. Global routing ran on a copy of ``3_place.odb``, once with the
old grid and once with the new one, with the route stage's layers and
adjustment and ``-allow_congestion``, on four threads:

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - new grid
   * - VDD worst drop (sign-off)
     - 25.1 mV, 3.58%, ``u_prev_m.u_macro``
     - 6.92 mV, 0.99%, ``clkload740`` at the monitor keep-out
   * - VSS worst drop (sign-off)
     - 29.1 mV, 4.16%, ``u_prev_i.u_macro``
     - 9.14 mV, 1.31%, ``u_prev_i.u_macro``
   * - mean drop of the cells, VDD / VSS
     - 9.8 / 14.2 mV
     - 2.7 / 4.4 mV
   * - global route overflow
     - 0
     - 0
   * - global route usage
     - 18.03%
     - 18.59%
   * - M5 / M7 capacity
     - 815,872 / 621,154
     - 768,681 / 548,069
   * - M5 / M7 usage
     - 11.82% / 3.29%
     - 11.65% / 3.73%
   * - wire length at global route
     - 601,706 um
     - 604,718 um

The pictures ``grid-1-before.png`` and ``grid-1-after.png`` show the worst
drop of the cells in each square micron, VDD on the left and VSS on the
right, from green through yellow to red at 14 mV and magenta above it. They
are made by ``scripts/ir_map.py`` from the voltage files of the two runs.

Not checked
-----------

* No placement, clock tree or route has run on the new grid. The straps take
  6% of M5 and 12% of M7 from global routing, and detailed routing around the
  denser M5 over the macros' pin edges is untried.
* The drop was judged on the route-3 netlist and power; the final netlist's
  will differ.
* DRC of the new straps and vias is unchecked. The 1.6 um gap between the
  2.0 um M8 and M9 straps meets the 1.0 um wide-metal spacing of the LEF,
  which the old 0.8 um gap between 1.6 um straps did not.
* Current density is not judged (ASAP7 has no limits).
* The pending row ``fwd_engine:ir:drop/*`` now covers nothing and fails the
  sign-off until it is removed.
