signoff-spare-1: release 1.5 built from an empty build folder and signed off
============================================================================

``SIGNOFF_FLAGS=--record make -j2 signoff-spare`` ran in a clean clone of
492e7fa, whose build folder was empty, from 15:46 to 18:18 (2 h 32 min),
beside release 1.4's build from empty (``closure-8``). Release 1.0's
synthesis and floorplan, for the frozen start, ran beside the spare build.
Before the sign-off the clone took 39c7523, whose changes after 492e7fa are
the spare check's own copy of ``clock_source`` replaced by the placement
stage's, a Makefile rule for CI, records and documents; no stage input
changed.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis to placement
     - 16:06
     - each database equal to release 1.4's (sha256 of ``1_synth.v`` and
       ``3_place.odb``), placed setup +6.0 ps at SS
   * - tree and spare stage
     - 16:13
     - 1,068 spares in 38 groups, 129.79 um2; the database equal to that
       of ``spare-plan-1``
   * - route
     - 17:28
     - global route +5.0 ps at SS, no overflow; detailed route 0 violations
   * - ECO, recovery, finish, views
     - 17:51
     -
   * - sign-off and own checks
     - 18:18
     -

The sign-off ended in SIGNOFF PASS and wrote release 1.5's figures to
``runs/signoff.csv``; all 9 own checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 277 s
   PASS  frozen       4 of 4 items passed, 280 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=10000 wire_length_um=4.845e+05 power_mw=83.175 period_ns=1.111 setup_slack_ns=0.010766 hold_slack_ns=0.003917 ...
   SIGNOFF PASS fwd_engine_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan: 76 spare flip-flops off the chains
   floorplan check passed: 844 items, 0 skipped
   hold-fix cells: 703, within the target of 3000
   reach: 7029 flip-flops, the farthest 28.7 um from a spare flip-flop on its clock (u_lane0.t_dd5\[8\]), rule 50 um
   groups within reach of a flip-flop: least 2, median 6, most 10; flip-flops by count (6 for 6 or more): 2 141 3 550 4 830 5 1436 6 4072
   check_spares: PASS
   scan_shift: 76 spare flip-flops off the chains
   scan_shift: PASS on build/spare/6_final.v in 45 s
   signoff: 9 passed, 0 failed

The equivalence and RTL checks proved the 7,029 registers of the RTL. The
76 spare flip-flops drive nothing, are not in the RTL, and were not compared.
The frozen check held ports, pins, pin order and outline to release 1.0's
floorplan (0 changes each). The spare check found every spare on its planned
site, master and ties after routing, recovery and fill, so no stage moved,
resized or swapped one.

Against release 1.4
-------------------

Release 1.4's figures are those of ``closure-8``, equal to ``release-6``'s.
Placement is timed on placement estimates, global route after the route
stage's repair, both at SS. Skew is ``scripts/clock_skew.tcl`` on each final
database, hold-fix cells are ``scripts/hold_cells.tcl``, the SLVT share and
utilization the floorplan check's on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - setup at placement, SS
     - +6.0 ps
     - +6.0 ps, the same placed database
   * - setup at global route, SS
     - +5.6 ps
     - +5.0 ps
   * - setup at sign-off, SS
     - +11.3 ps
     - +10.8 ps
   * - hold at SS, TT and FF, both modes
     - +15.8, +10.3, +5.2 ps
     - +13.6, +8.4, +3.9 ps
   * - workload power at TT
     - 83.06 mW
     - 83.18 mW
   * - of it leakage, clock and sequential
     - 1.033, 5.735, 8.655 mW
     - 1.036, 5.768, 8.734 mW
   * - cell area
     - 9,870.3 um2
     - 10,000.1 um2
   * - placed cells
     - 76,937
     - 78,007
   * - utilization, routed
     - 53.0%
     - 53.3%
   * - SLVT share of cells
     - 7.1%
     - 7.2%
   * - hold-fix cells
     - 704 (308 on scan links alone)
     - 703 (300 on scan links alone)
   * - clock skew at the flip-flops, ``core_clk`` and ``pclk``
     - 43.2, 2.8 ps
     - 42.0, 6.5 ps
   * - clock pins at TT, port registers from the mean at SS
     - 32.3 ps, 18.2 ps
     - 31.9 ps, 18.2 ps
   * - static IR drop, VDD / VSS
     - 1.01% / 1.42%
     - 1.02% / 1.42%
   * - wire length
     - 483,618 um
     - 484,502 um
   * - spare cells
     - none
     - 1,068 in 38 groups, 129.79 um2, 76 of them flip-flops
   * - router markers, DRC deck
     - 0, clean in its judged rules
     - 0, clean in its judged rules

The spares cost 0.12 mW, 0.003 mW of it leakage and the rest on the spare
flip-flops' clock pins and leaves, against the 0.1 mW that the plan
estimated. Hold at FF lost 1.3 ps and setup 0.5 ps, within the limits; the
worst paths do not pass a spare. ``pclk``'s skew grew to 6.5 ps because its
latest clock pin is now a spare flip-flop's (``spare_g35_sdfh_0``, 67.7 ps);
a spare flip-flop takes no data, so that skew times no path.

Not checked: the spare flip-flops are off the chains, so the scan shift check
does not shift them. A routed fix that takes a spare was not tried; the
stitching rule was tried by connections alone (``spare-stitch-1``).
