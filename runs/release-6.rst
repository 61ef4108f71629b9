release-6: release 1.4
======================

``signoff run signoff/fwd_engine_fast.toml --release --out build/release-6``
ran in a clean clone of 2bfe218, whose build folder held copies of
``build/flow`` and ``build/fast`` of run ``fast-1``, the same databases
that ``signoff-fast-1`` signed off in its clean clone of 19d3821. Commit
2bfe218 adds to 19d3821 release 1.4's figures in ``runs/signoff.csv``
(recorded by ``signoff-fast-1``), records and documents; no flow script,
constraint, setting or configuration differs. Before the run, ``make
fast-views`` in the clone reported every stage from synthesis to the views
``unchanged``, since each stage's checksum over its inputs' content and
settings matched. The lock folder lay beside the clone, so the lock check
compared the locked files, ``signoff/fwd_engine_fast.limits.toml`` among
them. Under ``--release`` nothing may stay open; ``signoff/pending`` holds
only release 1.3's row (``dense-starting-utilization``), whose key names no
check of the command.

The run took 27 min 33 s, from 04:55 to 05:23, beside release 1.0's clock
tree stage and the start of its route (run ``closure-6``).

.. code-block:: text

   signoff 1.6d: fwd_engine_fast (block, asap7); logs in build/release-6
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  macros       15 of 15 items passed, 266 s
   PASS  crossings    7 of 7 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  corners      11 of 11 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  frozen       4 of 4 items passed, 504 s
   PASS  rtl          6 of 6 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  clocks       16 of 16 items passed, 802 s
   PASS  constrained  19 of 19 items passed, 802 s
   PASS  sdc          21 of 21 items passed, 803 s
   PASS  lvs          7 of 7 items passed, 813 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  power        4 of 4 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1416 s
           note: the deck ran on 79 of the die's 391 windows; --seed draws others
           note: 110734 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76851 die_area_um2=37808 core_area_um2=36961 cell_area_um2=9870.3 wire_length_um=4.8362e+05 power_mw=83.059 period_ns=1.111 setup_slack_ns=0.011283 hold_slack_ns=0.005246 ...
   SIGNOFF PASS fwd_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run's other notes, left out above: the RTL match and the equivalence
compare with ``scan_en`` at 0 and leave the eight scan outputs out; the
macros' timing views are typical only, so paths through them, power and
IR drop are estimates; the LVS traces metal and vias to the cells' pins,
since the kit has no LVS deck; activity comes from a run without cell
delays, so glitch power is left out.

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-fast-1``: setup +11.3 ps at SS, hold +5.2 ps at FF
(+15.8 ps at SS, +10.3 ps at TT), 83.06 mW, clock pins 32.3 ps at TT, port
registers within 18.2 ps of the clock mean, IR drop 1.42% on the worse
rail, 0 router markers and 0 judged DRC markers. The record check compared
19 figures with release 1.4's rows of ``runs/signoff.csv``. The checks not
applicable, with the command's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no macro is a
hardened block), faults (no fault is listed). The goals are the locked
throughput, power and die area, and the configuration's hold, clock pin
slew at TT, router markers and DRC markers.

Views
-----

``make fast-views`` wrote the views of release 1.4 into
``build/fast/views``. They are not committed. sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
   * - ``fwd_engine.gds``
     - c655e38a7fd5f29c
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9
   * - ``fwd_engine.v``
     - ec3b7558ab32efff
   * - ``fwd_engine.spef``
     - 68802617b95b2c13
   * - ``fwd_engine_slow.lib``
     - 3d285f17aec486bb
   * - ``fwd_engine_slow_early.lib``
     - 64f5c80ca322e9e9
   * - ``fwd_engine_fast.lib``
     - c7f39f49b8d25c1c
   * - ``fwd_engine_fast_early.lib``
     - 442415d971e8dd30
   * - ``fwd_engine_func.sdc``
     - 72ceb8e824c8a62b
   * - ``fwd_engine_shift.sdc``
     - 1a275d629cdf25d6

The final database ``build/fast/6_final.odb`` is 455df63dc17c7ed7. The
abstract has the sha256 that ``release-3`` lists for release 1.0's, so the
two are byte-equal: same outline, pins and pin order. The final database is
byte-equal (``cmp``) to the one that ``signoff-fast-1`` signed off.

The picture of the 1.4 layout is ``runs/layout-1.4.png`` (the views stage's
drawing of this GDS), and ``runs/layout-1.4-small.png`` the same reduced to
800 pixels with ImageMagick (``convert -resize 800x -colors 64``).
