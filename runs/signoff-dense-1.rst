signoff-dense-1: release 1.3 signed off in its working build
============================================================

``SIGNOFF_FLAGS=--record make signoff-dense`` on the build of run
``dense-2`` (flow at 0c1e6b7), which also ran release 1.0's floorplan stage
again for the ``[frozen]`` start and found it byte-equal. The sign-off wrote
release 1.3's first row of ``runs/signoff.csv``, so its record check had
nothing to compare.

.. code-block:: text

   signoff 1.6d: fwd_engine_dense (block, asap7)
   PASS  frozen       2 of 2 items passed, 342 s
   PASS  rtl          6 of 6 items passed, 491 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 529 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  drc          3 of 3 items passed, 806 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 904 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=28345 cell_area_um2=9864.3 wire_length_um=4.8779e+05 power_mw=73.968 setup_slack_ns=0.021164 hold_slack_ns=0.008816 ...
   SIGNOFF PASS fwd_engine_dense: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked die area and throughput, and the configuration's
power, cell area, setup at SS, hold, clock pin slew at TT, router markers and
DRC markers. The static drop is 6.86 mV on VDD and 8.45 mV on VSS at the
feed points of the dense grid, against 6.80 and 7.86 mV estimated on the
placement (run ``grid-2``). Power is 73.97 mW, 0.03 mW under its goal:
clock 5.18 mW, combinational 16.49 mW, leakage 1.01 mW, against 5.10, 16.37
and 1.01 mW in release 1.2.

The project's own checks (``scripts/signoff.sh``) on the same build:

.. code-block:: text

   == floorplan: floorplan check passed: 846 items, 0 skipped
   == layout: floorplan check passed: 846 items, 0 skipped
   == hold-cells: hold-fix cells: 708, within the target of 3000
   == scan: scan_shift: PASS on build/dense/6_final.v in 58 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/dense/1_synth.v in 26 s
   == reset-final: reset_xcheck: FAIL: compile error, see build/check-fwd_engine_dense/xcheck-final/compile.log
   signoff: 7 passed, 1 failed

The views check found every Liberty figure equal to the block's own timing
(differences of 0.0 ps). The reset check failed to compile the final
netlist:

.. code-block:: text

   build/dense/6_final.v:388210: error: Unknown module type: ICGx1_ASAP7_75t_SL

Its bench modelled the LVT clock gate alone, because Liberty gives clock
gates no function, and the ECO stage had swapped the clock gate
``u_row.u_gate_mark.u_cell`` to SLVT (run ``dense-2``). The check now writes a
model for each clock gate master that the netlist holds, as the scan shift
check does. Run again by hand on the same netlists it passes: release 1.3's
final netlist in 36 s and its synthesized netlist in 23 s, and release 1.2's
and release 1.0's final netlists in 34 and 35 s. ``make signoff-dense`` was
not run again as a whole after the fix.
