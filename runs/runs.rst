Runs
====

Each run that decided something, in order. Slack and hold are at SS
(0.63 V, 100 C) with ideal clocks before the clock tree, in ps. Area is cells
and macros over the core. A stage not reached is marked with a dash.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (utilization)
   * - ``place-1``
     - d45d37a
     - placement, floorplan check failed
     - +70.6
     - 0
     - -
     - -
     - -
     - 53%
   * - ``place-2``
     - e7d0325
     - placement and global route
     - +83.1
     - 0
     - +25.6
     - 0
     - -
     - 19,622 um2 (53.1%)
   * - ``place-3``
     - 71f7c6b
     - placement and global route, clean checkout in CI
     - +85.0
     - 0
     - +24.4
     - 0
     - -
     - 19,619 um2 (53%)
   * - ``cts-1``
     - 3aa30d7
     - clock tree; detailed routing started, not finished
     - +25.7
     - 0
     - +9.5
     - 0
     - not counted
     - 55% after the tree

   * - ``route-1``
     - 55c4c6e
     - detailed routing, stopped after pass 3
     - +9.0
     - 0
     - +10.0
     - 0
     - 11,522 router markers
     - 53.1% placed, 55% after the tree
   * - ``route-2``
     - 55c4c6e, clock rule of the next commit
     - detailed routing, pass 1 of the new clock rule, stopped at the session's end
     - +23.4
     - 0
     - -2.3
     - 0
     - 28,174 router markers after pass 0, 3,321 after pass 1
     - 55% after the tree
   * - ``route-3``
     - 36380d5
     - detailed routing, fill, ECO stage, final database and GDS
     - +45.2
     - 0
     - +3.4
     - 0
     - 0 router markers after pass 4
     - 56% after routing and repair
   * - ``signoff-1``
     - bd9b0bf
     - whole ``make signoff`` on the build of ``route-3``, SIGNOFF FAIL
     - +45.2
     - 0
     - -10.3
     - 0
     - 33,236 in the routing check, 28,513 in the deck's sample (patch metal lost)
     - 55.5% routed
   * - ``signoff-2``
     - 9635099
     - whole ``make signoff`` on the build of ``route-3``, ECO, finish and views again; routing, drc and lvs failed only on stale pending rows
     - +45.2
     - 0
     - -10.3
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 55.5% routed
   * - ``signoff-3``
     - d499401
     - ``signoff run`` alone on the build of ``signoff-2``, renewed pending list: SIGNOFF OPEN
     - +45.2
     - 0
     - -10.3
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 55.5% routed
   * - ``synth-repeat``
     - 45e5c16 with the sorted netlist
     - synthesis, four runs at two checkout paths with equal netlists
     - -
     - -
     - -
     - -
     - -
     - 77,174 cells, 9,190.01 um2 (before placement)
   * - ``grid-1``
     - 4682b17
     - new power grid on the route-3 database, the sign-off's ir check: 0.99% and 1.31%
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``gap-1``
     - 45e5c16
     - route-3 timed on global-route estimates and on extraction, for the route stage's margins
     - +23.5 / +45.2
     - 0
     - -2.3 / -8.2
     - -
     - -
     - -
   * - ``eco-1``
     - 25dc809
     - ECO cell path on route-3: 185 cells, first incremental routing pass with 17 markers; second pass not reached
     - +45.2
     - 0
     - +10.0 (stage's own)
     - -
     - 17 markers
     - -
   * - ``closure-1``
     - 05ca952 to 25dc809
     - every stage from synthesis to the views, in one build
     - +30.1
     - 0
     - +4.2
     - 0
     - 0 after eight router passes
     - 54.8% routed
   * - ``signoff-4``
     - 35e6a70
     - whole ``make signoff`` on the build of ``closure-1``, empty pending list: SIGNOFF FAIL on clock pin slew only
     - +30.1
     - 0
     - +3.9
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.8% routed
   * - ``signoff-5``
     - 0b4e273
     - whole ``make signoff`` on the build of ``closure-1``, clock pin slew listed: SIGNOFF OPEN, six own checks pass, ``signoff.csv`` recorded
     - +30.1
     - 0
     - +3.9
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.8% routed
   * - ``release-1``
     - ad4955f
     - ``signoff run --release`` on the build of ``closure-1``: SIGNOFF FAIL on clock pin slew only, no release
     - +30.1
     - 0
     - +3.9
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.8% routed
   * - ``closure-2``
     - ecf6db1 to fb3f990, clean clone
     - leaves on one side of the macros; every stage from synthesis to the views in a clean clone
     - +29.6
     - 0
     - +4.2
     - 0
     - 0 after seven router passes
     - 54.7% routed
   * - ``signoff-6``
     - fb3f990
     - whole ``make signoff`` in the clean clone of ``closure-2``, empty pending list: SIGNOFF PASS, six own checks pass, ``signoff.csv`` recorded
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``release-2``
     - 125b4b1
     - ``signoff run --release`` on the build of ``closure-2``: SIGNOFF PASS, 29 passed; release 1.0
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``eco-2``
     - ecf6db1, four threads
     - ECO cell path on route-3 to its end: 185 cells, 377 nets routed again, 19 markers and 14 slew or capacitance misses left
     - +45.2
     - 0
     - +10.0 (stage's own)
     - -
     - 19 markers
     - -
   * - ``quick-place-1``
     - fb3f990, placement script edited, not committed
     - placement for wire length alone, for CI: 4 min 41 s, floorplan check failed on SLVT 31.1%
     - -97.9
     - -
     - -
     - -
     - -
     - 53.2%
   * - ``ci-2``
     - ee85ffd with the global placement stage, clean clone
     - CI through global placement, supply pins off while it runs: the same placement in 305 s against 1,420 s; ``.ci/run`` 881 s, 8 checks pass
     - +90.6
     - 0
     - -
     - -
     - -
     - 19,213 um2 (52%)
   * - ``eco-3``
     - b03b93e, test ECO on the 1.0 final database, six threads
     - ECO placement and window routing of a test ECO that is not a design change (26 cells, 52 nets): 0 markers after three router passes in 189 s, no failure check tripped
     - not timed
     - not timed
     - not timed
     - 2 gcells over by one track (window only)
     - 0 router markers, and ``check_drc`` found the same 146 in the window box before and after
     - -
   * - ``closure-3``
     - a0d11cd to a59038e, clean clone
     - every stage of 1.0 from synthesis to the views, equal to ``closure-2`` bit for bit but for the undated GDS and SPEF, then the ECO database
     - +29.6
     - 0
     - +4.2
     - 0
     - 0 after seven router passes
     - 54.7% routed
   * - ``eco1-1``
     - 10d316b, in ``closure-3``
     - ECO 1 on the 1.0 final database: 12 cells, 40 nets routed again in 176 s, one round, no miss in either mode after extraction
     - +29.6
     - 0
     - +4.2
     - 0 (window only)
     - 0 router markers
     - 54.7% routed
   * - ``signoff-7``
     - a59038e, in ``closure-3``
     - whole ``make signoff`` of 1.0: SIGNOFF PASS, 28 passed, lock not compared (no lock beside the clone); all seven own checks pass
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``signoff-eco1-1``
     - a59038e, in ``closure-3``
     - whole ``make signoff-eco1`` with ``--record``: SIGNOFF PASS, 29 passed, ``signoff.csv`` recorded; all six own checks pass
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``release-3``
     - cfa19be
     - ``signoff run signoff/fwd_engine_eco1.toml --release`` on the ECO database of ``closure-3``: SIGNOFF PASS, 30 passed; release 1.1
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed

   * - ``ci-3``
     - 3813396, clean clone
     - CI with release 1.2's flow through global placement, floorplan check and early sign-off, and its lock and design: 10 checks pass in 1,094 s beside two builds
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``closure-4``
     - 4a5ebd3 to d10859e, clean clone
     - releases 1.0 and 1.1 rebuilt byte for byte, and release 1.2 built, from one clone
     - +29.6 (1.0, 1.1)
     - 0
     - +4.2 (1.0, 1.1)
     - 0
     - 0 after seven router passes (1.0)
     - 54.7% routed (1.0)
   * - ``signoff-8``
     - 62af7ef, in ``closure-4``
     - whole ``make signoff`` of 1.0: SIGNOFF PASS, 29 passed, lock compared; all seven own checks pass
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``signoff-eco1-2``
     - f8245cb, in ``closure-4``
     - whole ``make signoff-eco1``: SIGNOFF PASS, 30 passed; all six own checks pass
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``recovery-1``
     - fe897ed to 1d5465d, in ``closure-4``
     - release 1.2 (``fwd_engine_lp``): tree stage with scan chains by clock leaf, memory clocks up the tree and hold cells; route stage with clock sinks locked (third start); recovery stage with threshold-voltage swaps alone (fifth start)
     - +16.6
     - 0
     - +2.1
     - 0
     - 0 router markers
     - 52.9% routed
   * - ``signoff-lp-1``
     - 1d5465d, in ``closure-4``
     - whole ``make signoff-lp`` with ``--record``: SIGNOFF PASS, 29 passed, goals 7 of 7, ``signoff.csv`` recorded; six of seven own checks pass; the floorplan check of the final database failed on the resized lockup latch and passes with the fixed script
     - +16.6
     - 0
     - +2.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 52.9% routed
   * - ``release-4``
     - 3bd9486
     - ``signoff run signoff/fwd_engine_lp.toml --release`` on the build of ``closure-4``: SIGNOFF PASS, 30 passed; release 1.2
     - +16.6
     - 0
     - +2.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 52.9% routed
   * - ``dense-1``
     - 289c793
     - release 1.3 (``fwd_engine_dense``) on release 1.0's grid: placement, tree and global route judged, detailed routing stopped in its second pass for the new grid
     - +22.3
     - 0
     - +11.6
     - 0
     - -
     - 19,211 um2 (70%)
   * - ``grid-2``
     - 289c793
     - the dense grid estimated on ``dense-1``'s placement with release 1.2's instance power: VSS 11.59 mV on release 1.0's grid, 7.86 mV on 6.0 um M8 and M9 straps
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``router-1``
     - 0c1e6b7
     - the windowed router on the resize trial of ``recovery-1``: patch metal held and merged; the deck clean in its windows over the trial; release 1.1 byte-equal with its own way kept
     - +14.1
     - 0
     - +13.2
     - 0
     - 0 router markers, 0 in the deck's judged rules
     - -
   * - ``ci-4``
     - 0bedf73
     - ``.ci/run`` on a clean clone with release 1.3's flow through global placement: 12 passed in 23 min 52 s under load 17 to 22
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``dense-2``
     - 0c1e6b7
     - release 1.3 through its views: ECO stage 18 swaps (+7.0 to +43.1 ps), recovery 17,287 swaps (SLVT 3.7%)
     - +21.2
     - 0
     - +8.8
     - 0
     - 0 router markers
     - 70.7% routed
   * - ``ci-5``
     - 0c1e6b7
     - ``.ci/run`` on a clean clone: 12 passed in 13 min 51 s under load 1 to 8
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-dense-1``
     - 0c1e6b7, build of ``dense-2``
     - ``make signoff-dense`` with ``--record``: SIGNOFF PASS, 29 passed, goals 10 of 10; own checks pass but reset-final, which failed on an SLVT clock gate and passes with the fixed check run by hand
     - +21.2
     - 0
     - +8.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 70.7% routed
   * - ``dense-3``
     - b64593e
     - release 1.3's ECO stage with data-path swaps alone, on ``dense-2``'s route database, through its views; sign-off of slack, power and clocks: 7 swaps (+7.0 to +40.5 ps), recovery 17,344 swaps, 73.943 mW
     - +19.0
     - 0
     - +7.1
     - 0
     - -
     - -

   * - ``closure-5``
     - 95f5da8 to 89bbabd
     - one clean clone: releases 1.0 to 1.3 built and signed off; 1.0's first route killed for memory and run again; views of 1.0, 1.1 and 1.2 equal to their released checksums
     - -
     - -
     - -
     - 0
     - 0 router markers
     - -
   * - ``signoff-dense-2``
     - 1e3fcee, build of ``closure-5``
     - ``make signoff-dense`` with ``--record``: SIGNOFF PASS, 28 passed (lock not applicable in the clone), goals 10 of 10; 8 own checks passed
     - +19.0
     - 0
     - +7.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 70.7% routed
   * - ``release-5``
     - 89bbabd, build of ``closure-5``
     - release 1.3: SIGNOFF PASS under ``--release``, 30 passed, goals 10 of 10
     - +19.0
     - 0
     - +7.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 70.7% routed
   * - ``signoff-lp-2``
     - 89bbabd, build of ``closure-5``
     - ``make signoff-lp`` on release 1.2 rebuilt byte for byte: SIGNOFF PASS, 30 passed; 7 own checks passed
     - +16.6
     - 0
     - +2.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 52.9% routed
   * - ``ci-6``
     - 89bbabd
     - ``.ci/run`` on a clean clone beside the release builds: 12 passed in 29 min 55 s under load 4 to 28
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-9``
     - 89bbabd, build of ``closure-5``
     - ``make signoff`` on release 1.0 rebuilt byte for byte: SIGNOFF PASS, 29 passed; 7 own checks passed
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``signoff-eco1-3``
     - 89bbabd, build of ``closure-5``
     - ``make signoff-eco1`` on release 1.1's ECO database rebuilt byte for byte: SIGNOFF PASS, 30 passed; 6 own checks passed
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``fast-1``
     - 3980fc9
     - release 1.4 measured at 1.111 ns, then routed unchanged: placement, tree, global route (+5.6 ps, 0 overflow), 0 markers, ECO stage +22.1 ps, recovery +11.3 ps
     - +11.3
     - 0
     - +5.2
     - 0
     - 0 router markers
     - 53.0% routed
   * - ``fast-2``
     - 3980fc9 with ``runs/fast-2.patch``
     - register copies for the operand selects: placement +45.7 ps, global route +19.0 ps, stopped by the route stage's clock pin slew limit (66.0 ps)
     - +19.0
     - 0
     - +12.0
     - 0
     - -
     - -
   * - ``ci-7``
     - 1d02eaa
     - ``.ci/run`` on a clean clone beside a detailed route: 15 passed in 20 min 47 s under load 6 to 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-fast-1``
     - 19d3821, build of ``fast-1``
     - ``make signoff-fast`` with ``--record`` in a clean checkout: SIGNOFF PASS, 29 passed; 8 own checks passed
     - +11.3
     - 0
     - +5.2
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 53.0% routed
   * - ``release-6``
     - 2bfe218, build of ``fast-1``
     - release 1.4: SIGNOFF PASS under ``--release`` in a clean checkout, 30 passed, goals 8 of 8
     - +11.3
     - 0
     - +5.2
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 53.0% routed
   * - ``closure-6``
     - 3980fc9 and 2bfe218
     - clean clones: releases 1.0 to 1.2 rebuilt, 32 views and databases equal to their released checksums; 1.3's route stopped after its clock tree
     - -
     - -
     - -
     - 0
     - 0 router markers
     - -
   * - ``signoff-10``
     - 2bfe218, build of ``closure-6``
     - ``make signoff`` on release 1.0 rebuilt byte for byte: SIGNOFF PASS, 29 passed; 7 own checks passed
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``signoff-eco1-4``
     - 2bfe218, build of ``closure-6``
     - ``make signoff-eco1`` on release 1.1's ECO database rebuilt byte for byte: SIGNOFF PASS, 30 passed; 6 own checks passed
     - +29.6
     - 0
     - +3.8
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 54.7% routed
   * - ``signoff-lp-3``
     - 2bfe218, build of ``closure-6``
     - ``make signoff-lp`` on release 1.2 rebuilt byte for byte: SIGNOFF PASS, 30 passed; 7 own checks passed
     - +16.6
     - 0
     - +2.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 52.9% routed
   * - ``ci-8``
     - 2bfe218
     - ``.ci/run`` on a clean clone with no route or sign-off beside it: 15 passed in 21 min 29 s under load 1 to 2
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``closure-7``
     - 2bfe218, build of ``closure-6``
     - clean clone: release 1.3 rebuilt from its clock tree on, 11 views and databases equal to their released checksums
     - -
     - -
     - -
     - 0
     - 0 router markers
     - -
   * - ``signoff-dense-3``
     - 2bfe218, build of ``closure-7``
     - ``make signoff-dense`` on release 1.3 rebuilt byte for byte: SIGNOFF PASS, 30 passed; 8 own checks passed
     - +19.0
     - 0
     - +7.1
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 70.7% routed
   * - ``ci-9``
     - f1a8ff3
     - ``.ci/run`` on a clean clone, the function checks after synthesis: 15 passed in 19 min 8 s on a quiet machine, 26 min 40 s at ``nice 19`` beside a route
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci-10``
     - bd69918
     - ``.ci/run`` on a clean clone, nothing beside it, an hour after ``ci-9``: 15 passed in 23 min 56 s, every step of the fast build's chain slower
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``spare-plan-1``
     - 492e7fa
     - the spare plan laid out on release 1.4's placement, and the tree stage with the spare stage: 1,068 cells, 129.79 um2, tree figures equal release 1.4's, spare check passed, six faults caught
     - +4.3
     - 0
     - +9.0
     - -
     - -
     - -
   * - ``closure-8``
     - e94b877
     - ``make signoff-fast`` from an empty build folder: 11 of 11 sha256 equal to ``release-6``, SIGNOFF PASS, 30 passed; 8 own checks passed
     - +11.3
     - 0
     - +5.2
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 53.0% routed
   * - ``ci-11``
     - 492e7fa
     - ``.ci/run`` on a clean clone at ``nice 19`` beside two routes: 17 passed, the spare check failed on a race of two makes over the spare sources, fixed in 6a729b9
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-spare-1``
     - 492e7fa, empty build folder
     - ``make signoff-spare`` with ``--record``: release 1.5 from an empty build folder, SIGNOFF PASS, 29 passed; 9 own checks passed, the spare check among them
     - +10.8
     - 0
     - +3.9
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``release-7``
     - ba1b179, build of ``signoff-spare-1``
     - ``signoff run signoff/fwd_engine_spare.toml --release``: SIGNOFF PASS
     - +10.8
     - 0
     - +3.9
     - 0
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``ci-12``
     - ba1b179
     - ``.ci/run`` on a clean clone beside ``release-7``: 18 passed in 17 min 19 s, the spare step among them
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``spare-stitch-1``
     - 503839e
     - a spare flip-flop stitched into a shortest chain on a copy of release 1.5's final database: both chain checks passed, and failed on a spare taken and not stitched
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci-13``
     - a9d7ce4
     - ``.ci/run`` on a clean clone, nothing beside it: 18 passed in 12 min 31 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco2-trial-1``
     - ba7e442 and f1c3919, on a copy of release 1.5
     - ECO 2 planned by estimated wires, tried, then ``make signoff-eco2``: every check passed but ``record``, all 10 own checks passed; fix outputs byte-equal to ``signoff-eco2-1``'s; review draws of mutants
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``signoff-eco2-1``
     - 6b8e7b4 then f1c3919, empty build folder
     - release 1.5 from an empty build folder (11 of 11 sha256 equal to ``release-7``), then the fix and ``make signoff-eco2`` with ``--record``: SIGNOFF PASS, 29 passed; 10 own checks passed
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``release-8``
     - 7e52041, build of ``signoff-eco2-1``
     - ``signoff run signoff/fwd_engine_eco2.toml --release``: SIGNOFF PASS, 30 passed, record 19 of 19
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``ci-14``
     - 7e52041
     - ``.ci/run`` on a clean clone beside ``release-8``: 20 passed in 15 min 20 s, revision 1.2's bench among them
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-9``
     - f424789, build of ``signoff-eco2-1``
     - ``signoff run signoff/fwd_engine_eco2.toml --release`` with the 12 mutant faults: SIGNOFF PASS, 31 passed, faults 12 of 12, record 19 of 19; release 1.6
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``ci-15``
     - 706e9b7
     - ``.ci/run`` on a clean clone, nothing beside it: 20 passed in 11 min 57 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``structure-1``
     - 46d9775 (synthesized netlists of 1.0 to 1.4), 83296af (final netlists of 1.5 to 1.7)
     - the structure check with the ``s_apb_pwdata`` waiver narrowed to bits 31 to 1: PASS on 1.5 to 1.7; on 1.0 to 1.4 only scan ports and the lockup latch found, ``s_apb_pwdata[0]`` read
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-eco3-1``
     - 18ab0fc then 83296af, emptied build folder
     - releases 1.5 and 1.6 rebuilt (1.6 to ``release-9``'s sha256), then the fix and ``make signoff-eco3`` with ``--record``: SIGNOFF PASS, 30 passed, faults 13 of 13; 10 own checks passed
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``ci-16``
     - 83296af
     - ``.ci/run`` on a clean clone beside ``signoff-eco3-1``: 22 passed in 15 min 37 s, revision 1.3's bench among them
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-10``
     - 1d69337, build of ``signoff-eco3-1``
     - ``signoff run signoff/fwd_engine_eco3.toml --release`` with the 13 mutant faults: SIGNOFF PASS, 31 passed, faults 13 of 13, record 19 of 19; release 1.7
     - +10.8
     - 0
     - +4.1
     - -
     - 0 in the routing check and in the deck's judged rules
     - 53.3% routed
   * - ``ci-17``
     - 90d6f33
     - ``.ci/run`` on a clean clone, nothing heavy beside it: 22 passed in 10 min 21 s
     - -
     - -
     - -
     - -
     - -
     - -

Slack and hold of ``cts-1``, ``route-1`` and ``route-2`` are after repair at
global route, with propagated clocks, and their hold is the worse of SS and FF.
Those of ``route-3`` are the finish stage's, on parasitics extracted from the
routed wires (hold +6.0 ps at SS, +3.4 ps at FF). Those of ``signoff-1`` to
``signoff-3``, and from ``signoff-4`` on, are the sign-off command's, worst
over both modes and SS, TT and FF. Those of ``fast-2`` are the route stage's global route after repair. Those of ``closure-1`` and ``closure-2`` are the ECO stage's, on
extracted parasitics, those of ``closure-3`` the finish stage's and those of ``eco1-1`` the ECO
stage's check, both on extracted parasitics. ``gap-1`` gives estimate / extraction.
Function runs of the sign-off command
are recorded in ``function-1``. The picture ``placed.png`` is the placed database of
``place-3``, written by ``flow/scripts/picture.py`` and reduced to 800 pixels
with ImageMagick's ``convert -resize 800x -colors 64``.
