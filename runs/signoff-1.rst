signoff-1: the first whole make signoff on a routed GDS
=======================================================

``SIGNOFF_FLAGS=--record make signoff`` ran on commit bd9b0bf from the
build folder of ``route-3``: the ECO stage, the finish stage and the views
stage ran, then ``signoff run signoff/fwd_engine.toml`` over both modes
(``func``, ``shift``) at SS, TT and FF, then the project's own checks. It started
at 08:36 and the sign-off command's part took 1,423 s.

Verdict
-------

The command's own lines (``build/signoff.log``, item lines shortened to the
first, and the log folder given relative to the repository's root):

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/signoff/fwd_engine
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 77 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  macros       15 of 15 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 356 s
   PASS  crossings    7 of 7 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 449 s
   FAIL  electrical   1 of 13 items passed, 450 s
           fail slew/func/SS: 33 pins over; worst place3135/A 0.3759 ns (at most 0.32), u_lane3._5560_/A 0.3712 ns (at most 0.32)
           fail capacitance/func/FF: 4 pins over; worst u_unpack._13059_/Y 29.28 fF (at most 23.04), u_unpack._13097_/Y 27.83 fF (at most 23.04)
   FAIL  slack        30 of 36 items passed, 458 s
           fail hold/func/SS: -0.010301 ns (at least 0), scan_in[1] to u_lane1.ii2[3]/SI; 1 of 15526 endpoints miss, by 0.0103 ns in all
           fail hold/func/FF: -0.00621 ns (at least 0), scan_in[1] to u_lane1.ii2[3]/SI; 3 of 15526 endpoints miss, by 0.01564 ns in all
   PASS  corners      11 of 11 items passed, 460 s
   FAIL  lvs          6 of 7 items passed, 560 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 9.765 um, ...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 877 s
   PASS  constrained  19 of 19 items passed, 877 s
   FAIL  clocks       14 of 16 items passed, 878 s
           fail slew/func/TT: 73.641 ps (at most 60), u_unpack.tr_addr[1]/CLK; 27 of 7111 pins over
   PASS  sdc          21 of 21 items passed, 878 s
   PASS  power        4 of 4 items passed, 1130 s
   FAIL  drc          2 of 8 items passed, 1210 s
           fail rule/V1.M2.EN.2: 25898 of 'enclosure of V1 by M2 on one side : 5nm' at (178.17, 75.41) in fwd_engine, ...
           fail rule/M3.S.6: 2249 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (177.65, 72.53) in fwd_engine, ...
           note: the deck ran on 79 of the die's 391 windows; --seed draws others
           note: 41788 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 1282 s
   FAIL  ir           0 of 2 items passed, 1412 s
           fail drop/VDD: 3.582 % (at most 2), 25.1 mV at u_prev_m.u_macro (116.277, 116.112)
           fail drop/VSS: 4.1606 % (at most 2), 29.1 mV at u_prev_i.u_macro (116.277, 82.128)
   FAIL  routing      5 of 24 items passed, 1423 s
           fail rules/Min_Area/M2: 22430 in .../routing/violations.txt: _3_ at 11.421 91.647 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_start_ns=2291.9 bench_workload_end_ns=2.1694e+05 bench_cells_per_cycle=3.5795 bench_cycles=1.7388e+05 synth_cells=80844 die_area_um2=37808 core_area_um2=36961 cell_area_um2=10828 wire_length_um=5.0115e+05 power_mw=78.409 period_ns=1.25 setup_slack_ns=0.045228 hold_slack_ns=-0.010301 timed_endpoints=31280 exceptions=18 excepted_endpoints=1180 max_delays_ns=16.25
   SIGNOFF FAIL fwd_engine (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item stands in ``signoff/pending`` with its figure. The
figures are in ``runs/signoff.csv``, written by ``--record``.

What the misses say
-------------------

- Routing and DRC: the router ended with 0 markers (``route-3``), but the
  ECO stage extracted parasitics with OpenRCX and then wrote its database,
  and extraction drops the router's patch metal. The finish stage wrote the
  database, DEF and GDS from that. The routing check's note says so, and its
  24,498 Min_Area markers and the deck's 25,898 V1-in-M2 enclosure markers
  are what patches cover. Extraction for the ECO stage now runs in a session
  of its own that never writes the database (next commit). Whether the
  corner-spacing markers (8,697 in the routing check, 2,604 in the deck's
  sample) go with them is not known yet.
- Eight M2 shapes of the database are missing from the GDS (drc and lvs);
  the cause has not been found.
- Hold: one path, ``scan_in[1]`` through one input buffer to the first
  flip-flop of chain 1, 6 to 10 ps short at every corner. The sign-off's
  input delay counts from a register at the mean clock arrival; the chain's
  first flip-flop is 13.4 ps later than the mean at SS (within the clock
  check's 62.5 ps window). A delay cell on that input is the repair; it moves
  wires, so the threshold-voltage swap ECO cannot make it.
- Clock pin slew at TT: 27 of 7,111 pins over 60 ps, worst 73.6 ps.
- Electrical: 18 to 33 pins over 320 ps transition and 2 to 4 outputs over
  their capacitance limit in each corner; no design-rule repair runs after
  global routing.
- IR drop: 3.58% on VDD and 4.16% on VSS against 2%, both worst at the
  centre register files' macros, between feed points.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``route-1``, after the tree, flow's own timing)
     - after (this run)
   * - setup WNS at SS
     - +35.2 ps
     - +45.2 ps (sign-off, worst of both modes)
   * - hold WNS
     - +14.7 ps SS, +9.6 ps FF
     - -10.3 ps SS, -6.5 ps TT, -6.2 ps FF, one path
   * - cells
     - 88,336 after the tree
     - 88,868 placed (floorplan check on the final database)
   * - utilization
     - 53.1% placed
     - 55.5% routed (floorplan check on the final database)
   * - SLVT share
     - 19.0%
     - 18.9%
   * - wire length
     - 639,431 um at global route (``route-3``)
     - 501,153 um
   * - power at the workload
     - not measured
     - 78.4 mW
   * - routing markers
     - 0 from the router (``route-3``)
     - 33,236 in the sign-off's routing check, patches lost

The own checks of ``make signoff`` on this build are listed in the
README's table with their results.
