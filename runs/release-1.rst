release-1: the release bars on the closure-1 build
==================================================

``signoff run signoff/fwd_engine.toml --release --out build/release-1`` ran at
16:29 on commit ad4955f, on the build of ``closure-1`` (the build that
``signoff-5`` judged), with the hand-off views of that build in
``build/flow/views``. Under ``--release`` nothing may stay open, so the item
that ``signoff/pending`` lists fails.

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/release-1
   FAIL  clocks       14 of 16 items passed, 618 s
           fail slew/func/TT: 70.732 ps (at most 60), u_lane1.beta3[5]/CLK; 6 of 7042 pins over
           fail slew/shift/TT: 70.732 ps (at most 60), u_lane1.beta3[5]/CLK; 6 of 7042 pins over
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fwd_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, and the record check finds the run's figures
within 2% of ``runs/signoff.csv`` from ``signoff-5``. Release 1.0 is therefore
not made: no tag is set, and the README names this run and the item that
stops it. Not done for the release: ``make signoff`` and ``make views`` from a
clean checkout of the closing commit (the build folder's stage checksums
stand in for a rebuild), which take about four hours on this machine.
