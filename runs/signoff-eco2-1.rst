signoff-eco2-1: release 1.6 built from an empty build folder and signed off
===========================================================================

A clean clone of 6b8e7b4 (release 1.5's documents and flow, before any ECO 2
file) with an empty build folder ran ``make spare-views`` from 19:25 to 21:11
(1 h 46 min), nothing else heavy beside it. The clone then took ba7e442 (the
fix's plan, flow and checks) and ran ``make eco2-views`` from 21:16 to 21:43,
and took f1c3919 (revision 1.2's bench) and ran ``SIGNOFF_FLAGS=--record make
signoff-eco2`` from 21:46 to 22:16. At each step every release 1.5 stage read
``unchanged``, so no input of a released build differs.

Release 1.5 first
-----------------

All 11 of release 1.5's views and its final database equal the sha256 that
``release-7`` lists (first 16 digits: ``6_final.odb`` 93818f708e902d75,
``fwd_engine.gds`` 596efb255294053e, ``fwd_engine.v`` b0b6a5fd5c488f5d,
``fwd_engine.spef`` 37650b2bddca68d7, the four Liberty views, the LEF and
both SDCs). There was no difference, so no finding.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - release 1.5, synthesis to views
     - 21:11
     - route 19:42 to 20:49; 11 of 11 sha256 equal to ``release-7``
   * - revision 1.2 synthesis
     - 21:20
     - 76,929 cells
   * - fix
     - 21:34
     - base sha256 OK, terms PASS, 37 nets routed in 212 s with 0 markers,
       both modes without a miss
   * - views
     - 21:40
     -
   * - sign-off and own checks
     - 22:16
     -

The fix stage's log:

.. code-block:: text

   6_final.odb: OK
   6_final.v: OK
   6_final.gds: OK
   eco2: 47 pins changed on 13 spares and 17 cells, 37 nets to route
   detailed route: 212 s, 0 markers (pin access, 104 s; pass 0, 79 markers, 46 s; pass 1, 7 markers, 53 s; pass 2, 2 markers, 2 s; pass 3, 0 markers, 0 s)
   open nets: 0
   terms: PASS
   func slow setup: worst slack 10.8 ps
   func fast hold: worst slack 4.1 ps
   shift fast hold: worst slack 9.5 ps
   func: no miss
   shift: no miss

The sign-off
------------

The sign-off ended in SIGNOFF PASS and wrote release 1.6's figures to
``runs/signoff.csv``; all 10 own checks passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  frozen       6 of 6 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 667 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fwd_engine_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   hold-fix cells: 703, within the target of 3000
   taken by the fix in flow/eco2/taken.txt: 13 spares, 1 sdfh, 5 nor2, 3 or2, 2 nand3, 1 nor3, 1 and2, held to their places alone
   reach of the spare flip-flops left: 7029 flip-flops, the farthest within the rule 28.7 um ..., rule 50 um; 0 beyond it
   check_spares: PASS
   6_final.odb: OK
   mask_list: PASS, 11 layers differ (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
   scan_shift: chain 1: 878 flip-flops, non-inverting
   scan_shift: PASS on build/eco2/6_final.v in 53 s
   views check passed
   signoff: 10 passed, 0 failed

The frozen check found 0 changes in ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline`` against release 1.5's final
database, and counted 0 cells added, removed, resized or moved and 37 nets
rerouted. The equivalence check proved 7,030 registers against revision
1.2's synthesis, the new flip-flop ``spare_g12_sdfh_0`` paired with
``u_apb.profile_good`` as a renamed register, and the RTL match 7,033 against
the RTL. The bench passed all 12 runs on the RTL and, in gatesim, on both
netlists. The drawn mutants (30 of 30 and 20 of 20 caught) include none of
the new logic. Coverage is 99.2% of lines and 99.1% of branches.

Against release 1.5
-------------------

Release 1.5's figures are those of ``signoff-spare-1``, equal to
``release-7``'s. Skew is ``scripts/clock_skew.tcl`` on each final database.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
   * - setup at SS
     - +10.8 ps
     - +10.8 ps
   * - hold at SS, TT and FF, both modes
     - +13.6, +8.4, +3.9 ps
     - +13.9, +8.6, +4.1 ps
   * - workload power at TT, of it leakage
     - 83.18 mW, 1.036 mW
     - 83.18 mW, 1.036 mW
   * - placed cells, cell area
     - 78,007, 10,000.1 um2
     - 78,007, 10,000.1 um2
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets rerouted
     - -
     - 37 (13 new, 18 tapped or moved from, 6 tie nets)
   * - wire length
     - 484,502 um
     - 484,795 um
   * - spares taken, left
     - 0, 1,068
     - 13, 1,055
   * - farthest flip-flop from a spare flip-flop on its clock
     - 28.7 um
     - 28.7 um, among the spares left
   * - static IR drop, VDD / VSS
     - 1.02% / 1.42%
     - 1.02% / 1.42%
   * - clock skew at the flip-flops, ``core_clk`` and ``pclk``
     - 42.0, 6.5 ps
     - 42.0, 6.6 ps
   * - clock pins at TT, port registers from the mean at SS
     - 31.9 ps, 18.2 ps
     - 31.9 ps, 18.1 ps
   * - hold-fix cells
     - 703
     - 703
   * - masks changed
     - -
     - 11: M1 to M6 and V1 to V5 (67, 425, 258, 728, 472, 332, 174, 38,
       24, 10 and 5 differing shapes); none below M1
   * - router markers, DRC deck
     - 0, clean in its judged rules
     - 0, clean in its judged rules

The new paths have hundreds of ps to spare (``eco2_func_spares.txt``): setup
at SS +422.6 ps into the new flip-flop and +605.6 ps into ``snapshot[4]``,
hold at FF +41.2 ps into the new flip-flop and +19.7 ps on its scan stitch.
Hold at SS, TT and FF moved by up to 0.3 ps; the worst hold path
(``u_seq.fetch_pending_byte[1]`` to ``u_lane1.emission_b[122]`` SI) passes no
cell and no net of the fix, and the cause of the change was not traced. ``pclk``'s skew is set by a
spare flip-flop's clock pin (``spare_g35_sdfh_0``), which times no path.

The picture ``runs/layout-1.6-eco2.png`` is the fix's GDS drawn faint by
``flow/eco2/picture.py``, with a red ring round each taken spare and the 37
rerouted nets' wires in blue, reduced to 800 pixels with ImageMagick
(``convert -resize 800x -colors 64``): groups 12 beside the loader, 36 and 34
at the APB registers, the one long net between them, and the scan enable net
``net1423`` that the stitch rerouted.

The mask list is ``runs/release-8-masks.txt`` and the list of spares left
``runs/release-8-spares.txt``.

Not checked: the fix's metal at the chip level, and the drawn mutants on the
new logic. The hand-made mutants of the new logic became the sign-off's
faults after this run, at f424789, and ``release-9`` ran them.
