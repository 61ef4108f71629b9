closure-8: release 1.4 built from an empty build folder
=======================================================

``make signoff-fast`` ran in a clean clone of e94b877, whose build folder
was empty, from 15:02 to 17:44 (2 h 42 min), beside the spare build's first
stages and route (run ``signoff-spare-1``). Commit e94b877 adds the locked spare
limits to release 1.4's commit 2bfe218 and the records after it; no flow
script, setting, constraint or configuration of release 1.4 differs. Release
1.0's synthesis and floorplan ran first, for the frozen start, then every
stage of ``build/fast`` from synthesis to the views. Each stage's database
equalled the one that ``fast-1``'s databases hold (checked at synthesis,
floorplan, grid, placement and tree), and the route stage took 75 min.

The final database and all ten views equal the sha256 that ``release-6``
lists, 11 of 11, first 16 digits:

.. code-block:: text

   fast 6_final.odb 455df63dc17c7ed7 equal
   fast fwd_engine.gds c655e38a7fd5f29c equal
   fast fwd_engine.lef 1818e1ddde4a8db9 equal
   fast fwd_engine.v ec3b7558ab32efff equal
   fast fwd_engine.spef 68802617b95b2c13 equal
   fast fwd_engine_slow.lib 3d285f17aec486bb equal
   fast fwd_engine_slow_early.lib 64f5c80ca322e9e9 equal
   fast fwd_engine_fast.lib c7f39f49b8d25c1c equal
   fast fwd_engine_fast_early.lib 442415d971e8dd30 equal
   fast fwd_engine_func.sdc 72ceb8e824c8a62b equal
   fast fwd_engine_shift.sdc 1a275d629cdf25d6 equal

The sign-off ended in SIGNOFF PASS, with the record check comparing 19
figures with release 1.4's rows of ``runs/signoff.csv``, and every own check
passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 338 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fwd_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold-fix cells: 704, within the target of 3000
   scan_shift: PASS on build/fast/6_final.v in 45 s
   signoff: 8 passed, 0 failed

The figures are release 1.4's: setup +11.3 ps at SS, hold +5.2 ps at FF,
83.06 mW, 1.03 mW of it leakage, clock pins 32.3 ps at TT, port registers
within 18.2 ps of the clock mean, IR drop 1.42%, 9,870.3 um2 of cells in
76,937 placed cells. No difference was found, so there is no finding to
record.

The floorplan check and the scan shift check of 362c734, which exempt
unused spare flip-flops from the chains, passed on the same final database
and netlist (844 items; 7,021 flip-flops on 8 chains), as release 1.4 has no
spare.
