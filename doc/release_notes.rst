Bastrop-FWD engine release notes
================================

The engine (``fwd_engine``) is released as one flat ASAP7 block. A release is
signed off when the sign-off command's release run (``signoff run ...
--release``) ends in SIGNOFF PASS with no row of ``signoff/pending`` on one of
its checks, and every own check of the project passes (test plan, Own checks). Releases are listed
newest first. Figures that rest on the SRAM macros, which are paths through
them, power and the Liberty models' arcs, are estimates, because the macros
have a typical view only and a 10% cell derate stands in for the missing
corners (integration notes, Estimates). Every figure below names the run that
made it.

Release 1.7
-----------

Release 1.7 is ``fwd_engine_eco3``: revision 1.3, which reads ``ID`` as
0x46570103 and mends the completion of a crossing access whose transfer the
master leaves before it completes (interface specification, Requests that
meet), made on release 1.6's final database by rewiring six more spare cells
and returning one, a change of metal and vias alone (specification, ECO 3).
In releases 1.0 to 1.6 a master that dropped a snapshot read or ``CONTROL``
write while ``presetn`` fell and at once started another transfer could get
that transfer completed with 0 or 1 wait states and the dropped transfer's
data, because the APB reset takes hold only at the third ``pclk`` edge that
sees ``presetn`` low. Every cell, fill cell and place of release 1.6 stays,
as do its clock tree, ports, pins, pin order and outline, which the frozen
keys hold against release 1.6's final database with 0 changes each. Its
abstract and constraints views are release 1.6's byte for byte. In a build
folder emptied at the start of the session, release 1.5 was built to its
released final database, layout netlist and GDS (``base.sha256`` of ECO 2),
release 1.6 on it to ``release-9``'s sha256, then the fix and
``make signoff-eco3`` ran to SIGNOFF PASS with every own check passing (run
``signoff-eco3-1``). Release 1.7 is commit 1d69337, on which the release run
``release-10`` ended in SIGNOFF PASS under ``--release`` (31 passed,
faults 13 of 13, record 19 of 19).

Changes
~~~~~~~

- Revision 1.3's RTL and bench are ``eco/eco3-rtl.patch`` and
  ``eco/eco3-bench.patch``, which make applies after revision 1.2's to a copy
  in ``build/eco3/src``. The bench's ``resets`` run drops a ``HOLD_COUNT``
  read and a ``CONTROL`` clear in each quarter ``pclk`` cycle from the setup
  end to the expected ``s_apb_pready``, in three ways and kept, and checks
  wait states, values and the clear's effect (test plan, Revision 1.3).
- A configuration of its own (``signoff/fwd_engine_eco3.toml``, on the locked
  ``fwd_engine_eco2`` limits), a build in ``build/eco3`` (``make eco3-src``,
  ``eco3-synth``, ``eco3-fix``, ``eco3-views``, ``signoff-eco3``) and the
  fix's files in ``flow/eco3``. The fix runs ECO 2's stage script, connection
  script and router with ``ECO=eco3``. The connection script now leaves a pin
  open where the patch says ``-`` and removes a net left without pins, and
  the term proof builds its tables in far less time. Release 1.6 rebuilt with
  these scripts to the same sha256. ``tests/eco2/fix_faults.sh``, given
  release 1.6's folder as well, shows the taken-list rule failing on a list
  that still names the returned AND2 and the term proof failing on a patch
  without the move of ``apb_state[1]``'s reset pin.
- The unread-input waiver of ``s_apb_pwdata`` names bits 31 to 1 alone, so
  the structure check fails on any configuration whose netlist leaves bit 0,
  the ``CONTROL`` clear, unread (``structure-1``). The ``s_apb_penable``
  waiver moved into ``signoff/fwd_engine.penable.toml``, which the
  configurations of releases 1.0 to 1.6 include.
- CI runs revision 1.3's bench on its RTL, and passed in 15 min 37 s beside
  the sign-off run (``ci-16``).

Results
~~~~~~~

Figures of ``signoff-eco3-1`` against release 1.6 (``signoff-eco2-1``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6
     - 1.7
     - target
   * - setup at SS
     - +10.8 ps
     - +10.8 ps
     - at least 0
   * - hold at SS, TT and FF, both modes
     - +13.9, +8.6, +4.1 ps
     - +13.9, +8.6, +4.1 ps
     - at least 0
   * - new paths at SS setup, FF hold (the fix stage's timing)
     - -
     - +2188.1 ps, +33.2 ps
     - at least 0
   * - workload power, leakage
     - 83.18 mW, 1.036 mW
     - 83.18 mW, 1.036 mW
     - at most 85.5 mW
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted against the release before
     - 37
     - 20
     - at most 500
   * - wire length
     - 484,795 um
     - 484,901 um
     - -
   * - spares taken, left
     - 13, 1,055
     - 18, 1,050
     - -
   * - farthest flip-flop from a spare flip-flop left on its clock
     - 28.7 um
     - 28.7 um
     - at most 50 um
   * - static IR drop, VDD / VSS
     - 1.02% / 1.42%
     - 1.02% / 1.42%
     - at most 2% per rail
   * - masks changed against the release before
     - M1 to M6 and V1 to V5
     - M1 to M6 and V1 to V5
     - none below M1
   * - coverage, lines and branches
     - 99.2%, 99.1%
     - 99.2%, 99.1%
     - at least 90%

The fix stage routed 19 nets and removed one, ECO 2's AND2 output, which the
sign-off counts among the 20 rerouted. The equivalence and RTL checks proved
every register against revision 1.3, and the term proof proved the next
state of every register that a moved pin reaches before routing. The 13
hand-made mutants of the new logic are the sign-off's faults, and the bench
caught each of them.

Open
~~~~

- A transfer whose setup cycle ends at the edge that abandons a crossing is
  taken up one edge later, with one more wait state. Only a master that drops
  a transfer can meet it, and the interface specification states it.
- The fix's one long net is ``eco3_penable`` (about 57 um from the buffer
  beside the pin to the APB registers), with over 2 ns of setup slack.
- The abandon rule acting on ``s_apb_penable`` alone, a hand-made mutant, is
  caught by one stimulus only (the clear dropped by ``s_apb_psel`` alone in
  two quarters), because an abandon one edge late is hidden by the reset that
  follows it.
- The structure check with the narrowed waiver ran on the final netlists of
  releases 1.5 to 1.7 and on the synthesized netlists of releases 1.0 to 1.4,
  whose final databases were not rebuilt (``structure-1``).
- ``tests/eco3/make_faults.py`` and ``tests/eco3/mutants.py`` repeat about 15
  lines each of their ECO 2 counterparts, and ``flow/eco3/terms.py`` 12 lines of
  ``flow/eco2/terms.py``. The fault patches that the release run read name
  their generator, so they were left as released.
- The open items of release 1.6 stand.

Release 1.6
-----------

Release 1.6 is ``fwd_engine_eco2``: revision 1.2, which adds ``STATUS`` bit
4 ``PROFILE_VALID`` and reads ``ID`` as 0x46570102 (interface specification,
APB registers), made on release 1.5's final database by rewiring 13 of its
spare cells, a change of metal and vias alone (specification, ECO 2). Every
cell, fill cell and place of release 1.5 stays, as do its clock tree, ports,
pins, pin order and outline, which the sign-off's frozen keys hold against
release 1.5's final database with 0 changes each. It replaces release 1.5 at
the chip as a drop-in; its abstract and constraints views are 1.5's byte for
byte. In a clean checkout with an empty build folder, release 1.5 was built
first to its released sha256 (11 of 11 equal to ``release-7``), then the fix
and ``make signoff-eco2`` ran to SIGNOFF PASS with every own check passing
(run ``signoff-eco2-1``). Release 1.6 is commit f424789, on which the release
run ``release-9`` ended in SIGNOFF PASS under ``--release`` on the same
databases, with the hand-made mutants of the new logic among its faults;
that run lists the views' sha256. The release run ``release-8`` at 7e52041,
without those faults, passed too.

Changes
~~~~~~~

- Revision 1.2's RTL and bench are ``eco/eco2-rtl.patch`` and
  ``eco/eco2-bench.patch``, which make applies after ECO 1's to a copy in
  ``build/eco2/src``. The reference model gives ``profile_valid``. The bench
  checks the bit on every ``STATUS`` read, at the exact edges where a load
  starts and ends, after short, long, header-only and opcode-error packets,
  ``CONTROL`` clears and both resets, and under 30% input gaps and output
  backpressure, with scores bit-exact.
- A configuration of its own (``signoff/fwd_engine_eco2.toml``, on the locked
  ``fwd_engine_eco2`` limits, which equal release 1.5's), a build in
  ``build/eco2`` (``make eco2-src``, ``eco2-synth``, ``eco2-fix``,
  ``eco2-views``, ``signoff-eco2``) and settings in ``flow/eco2``.
- The fix stage (``flow/eco2/fix.sh``) checks the base against release 1.5's
  sha256, proves the tapped nets' functions on its netlist
  (``flow/eco2/terms.py``), makes the connections of ``flow/eco2/patch.txt``,
  routes the 37 nets that they touch with every other wire held in place,
  writes the final database, GDS and parasitics, and times both modes.
- The spare check reads the fix's list of taken spares
  (``flow/eco2/taken.txt``), holds every other spare to the plan, and writes
  the list of spares left with the views. The mask list
  (``scripts/mask_list.py``) compares release 1.5's and 1.6's GDS layer by
  layer and fails if a layer below M1 differs. Both are own checks of
  ``make signoff-eco2``, and each new failure was shown on a bad input
  (``tests/spares/fix_faults.sh``, ``tests/masks/faults.sh``,
  ``tests/eco2/fix_faults.sh``).
- CI runs revision 1.2's bench on its RTL, and passed in 15 min 20 s beside
  the release run (``ci-14``).

Results
~~~~~~~

Figures of ``signoff-eco2-1`` against release 1.5 (``signoff-spare-1``,
equal to ``release-7``); the run record has the full table.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
     - target
   * - setup at SS
     - +10.8 ps
     - +10.8 ps
     - at least 0
   * - hold at SS, TT and FF, both modes
     - +13.6, +8.4, +3.9 ps
     - +13.9, +8.6, +4.1 ps
     - at least 0
   * - workload power, leakage
     - 83.18 mW, 1.036 mW
     - 83.18 mW, 1.036 mW
     - at most 85.5 mW
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - -
     - 37
     - at most 500
   * - wire length
     - 484,502 um
     - 484,795 um
     - -
   * - spares taken, left
     - 0, 1,068
     - 13, 1,055
     - -
   * - farthest flip-flop from a spare flip-flop left on its clock
     - 28.7 um
     - 28.7 um
     - at most 50 um
   * - static IR drop, VDD / VSS
     - 1.02% / 1.42%
     - 1.02% / 1.42%
     - at most 2% per rail
   * - clock skew at the flip-flops, ``core_clk`` and ``pclk``
     - 42.0, 6.5 ps
     - 42.0, 6.6 ps
     - -
   * - masks changed
     - -
     - M1 to M6 and V1 to V5, 11 layers
     - none below M1

The equivalence and RTL checks proved every register, the new flip-flop
among them, which the equivalence check paired with ``u_apb.profile_good``
although it keeps its spare name. The 12 hand-made mutants of the new logic
(``tests/eco2/mutants.py``) are the sign-off's faults, and the bench caught
each of them in the release run.

Open
~~~~

- The sign-off's drawn sample of mutants did not fall on the new logic, nor
  did three review draws (``--seed 1`` to ``3``); the 12 hand-made mutants,
  the sign-off's faults, cover it. The review draw of seed 1 caught 23 of
  30 mutants over all modules, under the 85% bar. Its survivors, and those
  of seeds 2 and 3, lie in revision 1.1's unchanged floating-point corners,
  clock gates, a lane, row and macro data bit, and four control terms of the
  sequencer and loader; no test was written for them (``eco2-trial-1``).
- Chain 1 now passes its data without inversion (integration notes,
  release 1.6).
- The fix's one long net, ``~PROFILE_VALID`` (110 um), is beyond the spare
  plan's 50 um reach; its path has about 600 ps of slack.
- ``flow/scripts/eco_picture.py``, which ECO 1's stage runs, ends with status
  0 when it finds no cell to mark, because KLayout takes ``SystemExit`` as
  success; release 1.1 rebuilds through it, so it is left as it is, and the
  fix's own picture script raises an error instead.

Release 1.5
-----------

Release 1.5 is ``fwd_engine_spare``: release 1.4 built again with 38 planned
groups of spare cells in its base layers, 1,068 cells and 129.79 um2, so that
a later logic fix can be made by a change of metal and vias alone
(specification, Spare cells). It is revision 1.1 with no RTL change, with
``core_clk`` at 1.111 ns in release 1.0's outline, and replaces release 1.4
at the chip as a drop-in: the same ports, pin places, pin order and
outline, which the sign-off holds to the 1.0 floorplan; its abstract is
1.0's byte for byte. Its function, register map and ``ID`` are 1.1's. The
build of commit 492e7fa ran from an empty build folder in a clean checkout
and ended in SIGNOFF PASS with every own check passing (run
``signoff-spare-1``). Release 1.5 is commit ba1b179, on which the release run
``release-7`` ended in SIGNOFF PASS under ``--release`` on the same
databases; that run lists the views' sha256. Release 1.4 was built from an
empty build folder too, to its released sha256 (run ``closure-8``).

Changes
~~~~~~~

- A configuration of its own (``signoff/fwd_engine_spare.toml``, on the
  locked ``fwd_engine_spare`` limits, which equal release 1.4's), a build in
  ``build/spare`` (``make spare-STAGE``, ``make signoff-spare``) and
  settings in ``flow/spare`` on release 1.4's.
- The spare stage runs in the tree stage once the tree is built. It creates
  the cells of ``flow/spare/cells.txt`` on their planned sites, fixed and
  dont_touch, ties every input to its group's tie cell at the level of
  ``flow/spare/ties.txt`` and joins each spare flip-flop to a leaf of its
  unit's clock. ``flow/spare/plan.tcl`` and ``flow/spare/ties.py`` generate
  those two files from the group table and the kit's Liberty.
- The spare check (``scripts/check_spares.tcl``) holds the final database to
  the plan and writes the spare list, ``views/fwd_engine_spares.txt``. It is
  one of the own checks of ``make signoff-spare``, and it fails on a database
  without spares and on five faulty copies (``tests/spares/faults.sh``).
- The floorplan check and the scan shift check exempt spare flip-flops whose
  output drives nothing from the eight chains.
- CI runs release 1.5's flow through global placement in place of 1.4's, the
  spare stage on that database and the spare check with its faulty copies,
  and passed in 17 min 19 s (``ci-12``).

Results
~~~~~~~

Figures of ``signoff-spare-1`` against release 1.4 (``closure-8``, equal to
``release-6``), measured as for release 1.4 below; the run record has the
full table.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
     - target
   * - setup at placement, global route and sign-off, SS
     - +6.0, +5.6, +11.3 ps
     - +6.0, +5.0, +10.8 ps
     - within 55 ps of met, no overflow, at least 0
   * - hold at SS, TT and FF, both modes
     - +15.8, +10.3, +5.2 ps
     - +13.6, +8.4, +3.9 ps
     - at least 0
   * - workload power, leakage
     - 83.06 mW, 1.033 mW
     - 83.18 mW, 1.036 mW
     - at most 85.5 mW
   * - cell area, placed cells
     - 9,870 um2, 76,937
     - 10,000 um2, 78,007
     - under 100,000 cells
   * - SLVT share of cells
     - 7.1%
     - 7.2%
     - at most 28%
   * - hold-fix cells
     - 704
     - 703
     - at most 3,000
   * - clock skew at the flip-flops, ``core_clk``
     - 43.2 ps
     - 42.0 ps
     - -
   * - clock pins at TT, port registers from the mean at SS
     - 32.3 ps, 18.2 ps
     - 31.9 ps, 18.2 ps
     - at most 60 ps, at most 55.6 ps
   * - static IR drop, VDD / VSS
     - 1.01% / 1.42%
     - 1.02% / 1.42%
     - at most 2% per rail
   * - wire length
     - 483,618 um
     - 484,502 um
     - -
   * - spare cells
     - none
     - 1,068 in 38 groups, 129.79 um2 (1.31%), 76 flip-flops
     - about 1 to 2% of cell area
   * - farthest flip-flop from a spare flip-flop on its clock
     - -
     - 28.7 um
     - at most 50 um
   * - throughput, die area
     - 3.5795 cells a cycle, 37,807.5 um2
     - the same
     - 3.5795, 37,400 to 38,200 um2
   * - router markers, DRC deck
     - 0, clean in its judged rules
     - the same
     - 0

The spare check found every spare on its planned site, master and ties in
the final database, and caught each of its six faulty inputs
(``spare-plan-1``, and CI). The equivalence and RTL checks proved the 7,029
registers of the RTL; the 76 spare flip-flops drive nothing and were not
compared.

Open
~~~~

- The spare flip-flops join each unit's main clock branch. A new state bit
  on another gated branch (the lanes' capture gates, the row unit's
  speculation, mark and product gates, the sequencer's gate) takes a spare
  with an AO22 as its enable, which is exact only from a free-running spare
  or where the main branch runs whenever the other one does. The spare check
  lists, by branch, the flip-flops with no spare on their own branch within
  reach.
- Every flip-flop has at least 2 groups within reach, and the median 6; a
  fix at the ECO bound of 60 cells near the die's edges needs the groups'
  buffers to reach further.
- A spare flip-flop stitched into a chain on a copy of the final database
  passed both chain checks, and one taken and not stitched failed both
  (``spare-stitch-1``); those were connections alone. A routed metal-only
  fix, and the frozen ``base_layers`` check on it, were not tried.
- A tap loads the tapped net by up to 9 fF, about 45 ps behind a drive-1
  gate at SS, and release 1.5's worst paths have 10.8 ps.
- Hold at FF is +3.9 ps, 1.3 ps below release 1.4's.
- CI took 12 min 31 s on a quiet machine (``ci-13``) and 17 min 19 s
  beside a release run (``ci-12``), within its 20-minute aim, but the
  machine's rate varies (``ci-10``: 23 min 56 s for release 1.4's chain).


Release 1.4
-----------

Release 1.4 is ``fwd_engine_fast``: revision 1.1 closed with ``core_clk`` at
1.111 ns (900 MHz) at SS, in release 1.0's outline with release 1.2's flow
settings. It replaces release 1.1 at the chip as a drop-in, with the same
ports, pin places, pin order and outline, which the sign-off holds to the
1.0 floorplan; its abstract is 1.0's byte for byte. Its function, register
map and ``ID`` are 1.1's. The build of commit 19d3821 ended in SIGNOFF PASS
in a clean checkout, with every own check passing (run ``signoff-fast-1``).
Release 1.4 is commit 2bfe218, on which the release run ``release-6`` ended
in SIGNOFF PASS under ``--release`` in a clean checkout, with the same
figures; that run lists the views' sha256. From clean checkouts with the
release commit's build inputs, releases 1.0, 1.1 and 1.2 were rebuilt to
their released sha256 and signed off again (run ``closure-6``), and
release 1.3 too (runs ``closure-7`` and ``signoff-dense-3``), each by its
``make signoff`` target ending in SIGNOFF PASS with every own check
passing.

Changes
~~~~~~~

- A configuration of its own (``signoff/fwd_engine_fast.toml``), a build in
  ``build/fast`` (``make fast-STAGE``, ``make signoff-fast``) and settings
  in ``flow/fast`` on release 1.2's (specification, Speed grade).
- The constraints of both modes are generated from the configuration's
  limits by ``scripts/sdc.py``, which also rebuilds release 1.0's hand-written
  constraints byte for byte from its configuration. The flow's scripts read
  the constraints folder from ``FLOW_CONSTRAINTS``.
- The ECO stage swaps paths under 10 ps at SS to SLVT, and the recovery
  stage keeps 10 ps at the pins that it changes, with a floor of 0 ps.
- The RTL is revision 1.1's. Register copies for the operand selects were
  tried and not taken (run ``fast-2``).
- ``scripts/path_groups.tcl`` groups the failing endpoints of a database by
  where they start and end, with a slack histogram.
- CI runs release 1.4's flow through global placement in place of 1.3's,
  and checks the generated constraints (``ci-7``). Its function checks
  start when the fast build's synthesis has ended, which brought CI on a
  quiet machine to 19 min 8 s (``ci-9``), but not in every run
  (``ci-10``).

Results
~~~~~~~

Figures of ``signoff-fast-1`` against release 1.1 (``signoff-eco1-1``).
Release 1.1's placement and global route are release 1.0's, and its clock
skew and hold-fix cells were read on its database as rebuilt in
``closure-5``. Placement is timed on placement estimates with ideal
clocks, global route after the route stage's repair, both at SS. Clock
skew is the spread of the late clock arrivals at the flip-flops at SS
(``scripts/clock_skew.tcl``), and hold-fix cells are counted by
``scripts/hold_cells.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.4
     - target
   * - ``core_clk`` period at SS
     - 1.25 ns
     - 1.111 ns
     - 1.111 ns
   * - setup at placement
     - +87.3 ps
     - +6.0 ps
     - within 55 ps of met
   * - setup at global route
     - +26.0 ps
     - +5.6 ps
     - no overflow, within 55 ps of met
   * - setup at sign-off, SS
     - +29.6 ps
     - +11.3 ps
     - at least 0
   * - hold at SS, TT and FF
     - +4.6, +5.7, +3.8 ps
     - +15.8, +10.3, +5.2 ps
     - at least 0
   * - workload power
     - 76.05 mW
     - 83.06 mW
     - at most 85.5 mW
   * - energy per cycle
     - 95.1 pJ
     - 92.3 pJ
     - at most 1.0's
   * - cell area
     - 10,513 um2
     - 9,870 um2
     - -
   * - SLVT share of cells
     - 23.1%
     - 7.1%
     - at most 28%
   * - hold-fix cells
     - 10,569
     - 704 (308 on scan links alone)
     - at most 3,000
   * - clock skew at the flip-flops
     - 55.7 ps
     - 43.2 ps
     - -
   * - static IR drop, VDD / VSS
     - 0.95% / 1.29%
     - 1.01% / 1.42%, macro power scaled by 9/8
     - at most 2% per rail
   * - wire length
     - 492,910 um
     - 483,618 um
     - -
   * - throughput
     - 3.5795 cells a cycle
     - 3.5795 cells a cycle
     - 3.5795
   * - die area
     - 37,807.5 um2
     - 37,807.5 um2
     - 37,400 to 38,200 um2
   * - router markers, DRC deck
     - 0, clean
     - 0, clean in its judged rules
     - 0

Open
~~~~

- Run ``fast-2``'s register copies gained 13 ps at global route but
  stopped at the route stage's clock pin slew limit (66.0 ps against
  55 ps), on the markers' gated clock stretched across the register-file
  column. A tree with a leaf on each side of the column was not tried.
- CI is not held within its 20-minute aim. The same steps took 19 min 8 s
  (``ci-9``) and, an hour later, 23 min 56 s (``ci-10``), both on an idle
  machine. Beside a route they took 26 min 40 s at ``nice 19`` (``ci-9``).
  The fast build's chain of synthesis, power grid, global placement and
  early sign-off takes 1,130 to 1,430 s on this machine. The power grid's
  two connection checks take 136 s of it.
- The hold at FF is +5.2 ps, and the setup at SS +11.3 ps.

Release 1.3
-----------

Release 1.3 is ``fwd_engine_dense``: revision 1.1's logic, with release
1.2's flow settings, in a die of 199.206 by 142.290 um (28,345.0 um2), three
quarters of release 1.0's. Its function, register map and ``ID`` are those
of 1.1. Its ports keep release 1.0's edges, order and spacing, each edge's
pins moved as one block, and the sign-off holds ports and pin order to the
1.0 floorplan by its ``[frozen]`` check (integration notes, Dense
derivative). Release 1.3 is commit 89bbabd, on which the release
run ``release-5`` ran, in the clean checkout of run ``closure-5``, where
releases 1.0 to 1.2 were rebuilt beside it with their views byte for byte
equal to the released ones and signed off again.

Changes
~~~~~~~

- A floorplan of its own (specification, Dense derivative): the transition
  macros in the south-west and south-east corners, the emission macros flush
  with the north edge one column in, and the register files stacked on the
  centre line. The floorplan script's macro and port placement are
  procedures that a settings file may replace, and release 1.0's floorplan
  database is unchanged by it.
- M8 and M9 straps on a 6.0 um pitch for each rail, because the dense die
  holds only six VSS bumps (run ``grid-2``).
- The ECO stage swaps paths under a setup floor to SLVT (15 ps in the dense
  settings, 0 in releases 1.0 to 1.2) and reads the parasitics again after
  its swaps (run ``dense-2``). Its swaps take data-path cells alone: the
  walk along a path ends at the launching flip-flop, latch or macro, where
  it used to go on into the launch clock's tree (run ``dense-3``).
- The windowed router holds patch metal and merges each held net's metal
  into strips, which removes the spacing misses of release 1.2's resize
  trial; release 1.1's ECO keeps its old way so that it rebuilds byte for
  byte (run ``router-1``).
- The recovery, ECO and ECO 1 scripts share their repeated code in
  ``flow/scripts/open_routed.tcl``; releases 1.0 to 1.2 rebuilt byte-equal
  in scratch copies.
- The floorplan check holds a build to the dense outline, and
  ``scripts/hold_cells.tcl`` to a target of hold-fix cells.
- ``scripts/clock_skew.tcl`` gives the spread of the clock arrivals at the
  flip-flops of a final database (run ``closure-5``).
- ``scripts/congestion_map.tcl`` and ``scripts/congestion_picture.py`` draw a
  global route's demand by tile.
- CI runs release 1.3's flow through global placement in place of 1.2's,
  in 13 min 51 s on a quieter machine (``ci-5``), 23 min 52 s under load
  (``ci-4``) and 29 min 55 s beside the release builds (``ci-6``), where the
  formal proof set the time.

Results
~~~~~~~

Figures of ``signoff-dense-2``, in the clean checkout of ``closure-5``,
against release 1.2's ``signoff-lp-1``; clock skew is the spread of the
late clock arrivals at the flip-flops at SS (``scripts/clock_skew.tcl`` on
each final database, ``closure-5``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - target
   * - die area
     - 37,807.5 um2
     - 28,345.0 um2
     - at most 28,350 um2
   * - utilization, routed
     - 52.9%
     - 70.7%
     -
   * - wire length
     - 479,095 um
     - 487,789 um
     -
   * - power (TT, ``func``, workload)
     - 73.76 mW
     - 73.94 mW
     - at most 74.0 mW
   * - cell area
     - 9,868 um2
     - 9,864 um2
     - at most 10,250 um2
   * - setup at SS, ``func``
     - +16.6 ps
     - +19.0 ps
     - at least +10 ps
   * - hold at SS / TT / FF
     - +13.0 / +11.4 / +2.1 ps
     - +28.5 / +17.1 / +7.1 ps
     - at least 0
   * - static drop, worst rail
     - 8.84 mV (1.26%)
     - 8.46 mV (1.21%, VSS; VDD 6.86 mV)
     - 2%
   * - hold-fix cells
     - 1,079 (333 scan, 746 functional)
     - 708 (350 scan, 358 functional)
     - at most 3,000
   * - clock skew at the flip-flops, SS, ``core_clk``
     - 76.5 ps
     - 58.1 ps
     -
   * - port registers from the clock mean, SS
     - 37.6 ps
     - 21.7 ps
     - the specification's bound
   * - worst clock pin slew, TT
     - 35.2 ps
     - 38.3 ps
     - at most 60 ps
   * - SLVT share
     - 3.1%
     - 3.6%
     - at most 28%
   * - throughput at M = 256
     - 3.5795
     - 3.5795
     - unchanged
   * - router markers, DRC deck
     - 0, clean
     - 0, clean in its judged rules
     - 0, clean

Power is 0.06 mW under its goal. The clock skew of 74.8 ps (1.2) and
49.3 ps (1.3) that earlier records give came from a measurement whose
method was not recorded; the figures above replace them. At 128 engines the dense die saves
1.211 mm2 (3.628 against 4.839 mm2).

Open items
~~~~~~~~~~

- The requirements' 53% starting utilization cannot hold in the dense die,
  which starts at 69.5%; it stands in ``signoff/pending``.
- The recovery stage resizes no cell, though the router fix allows it.

Release 1.2
-----------

Release 1.2 is commit 3bd9486, on which the release run ``release-4`` ran. It
is revision 1.1 laid out again for power and area as ``fwd_engine_lp``, a
drop-in replacement at the chip. Its function, register map and ``ID`` are
those of 1.1. Its outline, pins and pin order are release 1.0's, and the
sign-off configuration holds them by its ``[frozen]`` check against the 1.0
floorplan. The abstract LEF equals 1.0's byte for byte, and the constraint
files differ from 1.0's only in the internal register clock pin that their
port delays refer to (integration notes, Hand-off views). The changes and
figures are recorded in run ``recovery-1``, the build in run ``closure-4``.

Changes
~~~~~~~

- Synthesis runs without FSM extraction, so every register keeps its RTL
  name and the RTL check is a full proof with no ``[[retimed]]`` entry. The
  three flip-flops that fed ``u_seq.hold_q`` in 1.1 were the binary
  ``boundary`` register that Yosys's FSM extraction leaves beside its one-hot
  recoding.
- The placement stage takes the supply pins off during global placement. The
  stage took 10.4 min against 23.1 min for release 1.0's.
- The tree stage feeds the memories' clock two buffers up the tree, stitches
  the scan chains again by clock leaf once the tree is built, and repairs hold
  with the kit's hold cells on margins derived per stage from the measured
  parasitics gap (specification, Hold margins).
- The route stage locks the clock cells and clock sinks before its hold
  repair.
- A recovery stage on the routed database (``make lp-recover``) swaps SLVT
  cells with 60 ps of setup slack or more to their LVT twins, times both
  modes on a new extraction, and repairs by taking back its own changes,
  down to a setup floor of 10 ps at SS. It can also downsize cells in one
  window and route their nets with the windowed router, which release 1.2
  does not use (see Open items).
- The windowed router ends with exit code 1 on a failure.
- ``scripts/hold_cells.tcl`` counts the flow's hold-fix cells of a database,
  on scan links and on functional paths. ``scripts/power_estimate.tcl`` gives
  the workload's power by group at any stage, from the activity file of a
  sign-off run.
- The floorplan check finds the lockup latch by its name, because the tree
  stage's repair sized it up from DLLx1 to DLLx2.
- The test command runs release 1.2's flow in place of release 1.0's (see
  Build and sign-off).

Results
~~~~~~~

Against 1.1 (sign-offs ``signoff-eco1-1`` and ``signoff-lp-1``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power on the workload, TT, ``func``
     - 76.05 mW
     - 73.76 mW
   * - combinational power
     - 18.70 mW
     - 16.37 mW
   * - cell area
     - 10,513 um2
     - 9,868 um2
   * - hold-fix cells
     - 10,569
     - 1,079, of which 333 on scan links alone
   * - SLVT share of cells
     - 23.1%
     - 3.1%
   * - setup slack at SS
     - +29.6 ps
     - +16.6 ps
   * - hold slack at FF
     - +3.8 ps
     - +2.1 ps

The combinational power fell by 1.32 mW from the hold cells and by about 1 mW
from the threshold-voltage swaps. The sign-off configuration sets the four
recovery targets (power, cell area, hold-fix cells and setup at SS) as goals,
and ``signoff-lp-1`` passed all seven of its goals. The eight scan chains hold
877 and 878 flip-flops with one lockup latch, are stitched by clock leaf after
the tree and were shifted through by the scan check. The floorplan check held
the monitor keep-out on the placed and final databases. Coverage was measured
with the ECO 1 bench, which release 1.2 shares.

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make lp-STAGE``
     - a stage of release 1.2 in ``build/lp`` (``lp-gpl``, ``lp-place``,
       ``lp-cts``, ``lp-route``, ``lp-eco``, ``lp-recover``, ``lp-finish``,
       ``lp-views``), from the sources that ``make eco1-src`` patches, with
       the settings ``flow/lp/settings.tcl`` and the scripts that they add to
       the stages from ``flow/lp/``
   * - ``make signoff-lp``
     - everything of release 1.2 and the 1.0 floorplan that its frozen check
       starts from, then ``signoff run signoff/fwd_engine_lp.toml`` and the
       own checks on it
   * - ``make check``
     - the model self-check, the score unit's formal check, ``signoff`` on
       bench, coverage and mutants, the ECO configuration's lock, design and
       bench, and release 1.2's lock and design, beside release 1.2's flow
       through global placement, then the floorplan check and the early
       sign-off on its database, with logs in ``build/check/``
   * - ``HOLD_DB=... openroad -exit scripts/hold_cells.tcl``
     - the hold-fix cells of a database
   * - ``POWER_DB=... POWER_ACTIVITY=... openroad -exit scripts/power_estimate.tcl``
     - the workload's power by group

Run ``closure-4`` made all three releases in one clean clone. There ``make
signoff``, ``make signoff-eco1`` and ``make signoff-lp`` rebuilt 1.0 and 1.1
byte for byte and built 1.2, and their sign-off runs ``signoff-8`` (1.0, at
62af7ef), ``signoff-eco1-2`` (1.1, at f8245cb) and ``signoff-lp-1`` (1.2, at
1d5465d) ended in SIGNOFF PASS. ``signoff run signoff/fwd_engine_lp.toml
--release`` on that build (``release-4``) ends in SIGNOFF PASS with 30 checks
passed, lock and record included.

Of the own checks of ``make signoff-lp``, the floorplan check of the final
database failed first, because it knew the lockup latch by its master and the
tree stage's repair had sized the latch up to DLLx2. The check now finds the
latch by name, and run again by hand it passes on the final databases of all
three releases.

The test command runs release 1.2's flow through global placement, its
floorplan check and early sign-off, and its lock and design checks. It took
1,094 s beside the release builds (``ci-3``).

Closed
~~~~~~

- The RTL check of release 1.2 is a full proof (see Changes). The cause of
  1.1's partial proof is known, although 1.1 keeps it.
- A repair round of the recovery stage completed on a real miss. The stage's
  router took a changed path to -6.7 ps at SS, and the round took back four
  of the stage's changes and routed nine nets again (``recovery-1``).
- The windowed router failed with exit code 1 on five markers that it left
  itself in a test with one router pass (``recovery-1``).
- The hold margins are derived per stage, and hold-fix cells are counted on
  scan links and on functional paths.
- The README no longer claims release tags, since a clean checkout has none.

Open items
~~~~~~~~~~

- The 1.0 ECO stage's cell path still routes over the whole block, as in run
  ``eco-2``. Only the ECO 1 flow uses the windowed router. The stage now
  fails where it leaves a marker, and the 1.0 build does not take that path.
- Release 1.1's RTL match still rests on 20,000 random cycles for
  ``u_seq.hold_q`` (listed as retimed), because its netlist is released.
- The ECO 1 repair script (``flow/scripts/eco1_repair.tcl``) calls the
  resizer without an incremental global route, which crashed the resizer in
  the recovery stage's trials. It also marks fill cells as fixed, which stops
  the ECO placement (ODB-0362). It is release 1.1's and was left unchanged.
- The recovery stage makes threshold-voltage swaps alone, and no cell of
  release 1.2 was downsized. In a trial build, 168 cells were resized in one
  40 um window and their 362 nets were routed by the windowed router with 0
  markers, yet the sign-off's DRC deck found four M4 and two M5 spacing
  misses there (``recovery-1``). The cause in the router was not found. The
  deck runs on a sample of windows (79 of 391 in that run), so it need not
  have covered ECO 1's 40 rerouted nets either. The windowed router also
  crashed in global routing (``initBlockedIntervals``) on a window over most
  of the die.
- The exit code 134 of run ``eco-3`` was not reproduced, so the windowed
  router's new exit path is not proven against that crash.
- ``duplicates`` lists code that the recovery stage repeats: a 17-line
  collection of the changed nets shared by ``recover_resize.tcl``,
  ``recover_repair.tcl`` and ``eco1_repair.tcl``, the opening lines of
  ``recover_check.tcl`` and ``recover_extract.tcl``, and the placement stage's
  loop over the scan flip-flops in ``cts_scan_leaves.tcl``. Merging them would
  change the inputs of built stages, so it waits for the next change there.
- The 1.0 placement stage, which ``make signoff`` runs, still takes about 20
  minutes in its first timing-driven iteration, because its script is frozen
  with release 1.0.
- ``scripts/power_estimate.tcl`` reads the workload's power within 0.3% where
  every pin of the simulated netlist is annotated. A netlist with other gate
  names gets its combinational activity by propagation, which reads about
  five times high, so tree-stage figures of release 1.2 are compared with
  1.0's read the same way and not taken as absolute.
- The scan shift check has no delays, and the reset check runs on gates
  because Icarus cannot elaborate the RTL (test plan, Own checks).
- The ASAP7 technology LEF has no antenna rules, so the antenna check is not
  applicable and nothing was measured.
- The commit message of a052509 says that the tree stage moved 45 sinks, and
  its log lists 35 (``closure-2``).

Release 1.1
-----------

Release 1.1 is commit cfa19be. It changes the register map alone (interface
specification, APB registers). ``ID`` reads 0x46570101, and ``STATUS`` bit 3,
``OUTPUT_VALID``, gives ``m_axis_tvalid`` at the edge at which the core takes
the request. The revision is made as an ECO on the routed 1.0 database. Its
flow, patches and configurations are those of a59038e, from which run
``closure-3`` built it, and cfa19be adds the recorded figures and records.

Changes
~~~~~~~

- The frozen RTL, model, testbench and cases stay as released. The change is
  a patch in ``eco/``, ``eco1-rtl.patch`` for the RTL and model and
  ``eco1-bench.patch`` for the testbench, which ``make eco1-src`` applies to
  a copy in ``build/eco1/src``. ``make eco1-synth`` synthesizes the copy as
  the reference netlist.
- ``make eco1`` runs ``flow/scripts/eco1.sh`` on the 1.0 final database. It
  adds 12 cells, connects them by query and places them on free sites next to
  what they connect. It routes 40 nets again in a window of the block in
  about three minutes, then extracts and times both modes at both corners,
  with rounds of repair on the extracted wires while a miss is left. The stage
  fails on a router marker, an open, a slew, capacitance or fanout miss, or a
  setup or hold miss. The picture ``runs/eco1-cells.png`` shows where the
  cells went (``eco1-1``).
- The ECO's sign-off configuration, ``signoff/fwd_engine_eco1.toml``,
  includes the locked limits of ``fwd_engine_eco1`` and proves the ECO netlist
  equal to the resynthesized patched RTL. It runs the patched bench, coverage
  and mutants, holds ports, pins, pin order, outline, clock tree and placement
  to the 1.0 database (``[frozen]``), and sets the ECO's targets as goals.

Results
~~~~~~~

The ECO added 12 cells, all LVT, and routed 40 nets again, with no cell moved,
removed or resized. The worst path through the new cells has +681.8 ps of
setup slack at SS and +21.8 ps of hold slack at FF (``eco1-1``), so the
block's slack is that of 1.0. Outline, pins, pin order and clock tree are
1.0's by the frozen check. The scan chains are unchanged and were shifted
through by the scan check. The floorplan check held the monitor keep-out on
the final database. Equivalence is proved against the resynthesized patched
RTL, and the RTL match rests on random cycles for one register (see Open items
of release 1.2).

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco1-src``, ``make eco1-synth``
     - the patched sources of revision 1.1 in ``build/eco1/src``, and their
       synthesis
   * - ``make eco1``, ``make eco1-views``
     - the ECO database from the 1.0 database, and its views in
       ``build/eco1/views``
   * - ``make signoff-eco1``
     - everything above from a clean checkout, 1.0 first, then ``signoff run
       signoff/fwd_engine_eco1.toml`` and the own checks on the ECO database
       (floorplan on the final database, scan shift, reset on two netlists,
       views)

In run ``closure-3``, ``make signoff-eco1`` ended in SIGNOFF PASS
(``signoff-eco1-1``), and ``signoff run signoff/fwd_engine_eco1.toml
--release`` on that build (``release-3``) passed too.

Closed
~~~~~~

- The ECO flow routes cleanly and quickly (``eco-3``, ``eco1-1``). The router
  visited the whole block in every pass, because pin access and every pass
  cover the whole die however few nets carry guides. The changed nets are now
  routed in a copy of the database cut to a window around them, with every
  other wire as an obstruction, and copied back. The shorts of ``eco-2`` came
  from new cells legalized under existing M2 wires, so new cells now go only
  where no other net's M1, V1 or M2 lies over their pins. The ECO is timed and
  its design rules judged on its extracted wires, with no estimate.
- The 1.0 flow's ECO stage now fails when its cell path leaves a router
  marker or a slew or capacitance miss. It was seen to fail on the ``eco-2``
  report (19 markers), and the 1.0 database rebuilt unchanged with it
  (``closure-3``).
- The views' GDS and SPEF carry no build time, so rebuilt views repeat byte
  for byte (``release-3``).
- The test command runs the flow through global placement and the ECO
  configuration's lock, design and bench checks, and took 881 s against
  2,067 s (``ci-2``). The first timing-driven iteration of global placement
  spent most of its 20 minutes walking the 82,336 pins of each supply net.
  The test command's global placement takes the supply pins off while it
  runs, which placed every cell the same in a comparison of both runs. A
  second clean run took 1,039 s beside two sign-off runs.

Release 1.0
-----------

Release 1.0 is commit 125b4b1. Its RTL, constraints, flow scripts and settings
are those of fb3f990. From a clean checkout of fb3f990, ``make signoff`` built
every stage and the hand-off views in run ``closure-2`` and signed them off
(``signoff-6``). On that build, ``signoff run signoff/fwd_engine.toml
--release`` (``release-2``) ends in SIGNOFF PASS with 29 checks passed, lock
and record included.

The frozen design is still rebuilt by ``make signoff``. In run ``closure-3``,
a clean checkout of the same flow, synthesis, placement and the final
database, DEF and netlist came out equal to those of ``closure-2`` bit for
bit, and ``signoff-7`` signed them off again. Since then the GDS and SPEF
carry no build time, so a rebuild reproduces every view byte for byte. Run
``release-3`` lists the checksums of the views of 1.0 and 1.1, and
``release-2`` the dated ones of the original build.

Contents
~~~~~~~~

- The specification, the interface specification, the design review table,
  the reference model and the full-size RTL, frozen at commit e64b5ad with one
  change after it (cd86eef).
- The self-checking testbench, with twelve runs, every finding of the plan's
  review, wait states on every APB access, and a run for each place where
  requests meet. Coverage and mutants run in CI.
- Constraints for the ``func`` and ``shift`` modes, the flow from RTL to GDS
  with one checkpointed script per stage driven by make, closure in both modes
  at SS, TT and FF, the hand-off views and the integration notes.
- The project's own checks of ``make signoff``: floorplan and outline, scan
  shift, a four-state reset check and the views check, each seen to fail on a
  broken input (test plan, Own checks).

Results
~~~~~~~

The floorplan check held the monitor keep-out on the placed and final
databases. The scan shift handover of chain 0 is timed in ``shift`` mode. The
IR drop was judged at the feed points that the integration notes give. The
hand-off models were within 0.05 ps of the block's own timing, against the
3 ps tolerance of the views check. ASAP7 has no LVS deck, so LVS traces the
GDS's metal and vias to the cells' pins and extracts no device. The static
drop map is ``runs/closure-2-ir.png``, and ``runs/layout.png`` is the layout
of ``closure-2``, drawn by ``flow/scripts/layout_picture.py``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make gpl``
     - synthesis, floorplan, power grid and global placement with scan
       chains into ``build/flow/3_1_gpl.odb``
   * - ``make place``
     - synthesis, floorplan, power grid and placement into ``build/flow/``
   * - ``make cts route eco finish``
     - clock trees, routing, the ECO stage on the routed database
       (threshold-voltage swaps, then cell repair with incremental routing
       where a miss is left), final database and GDS
   * - ``make views``
     - hand-off views in ``build/flow/views/``
   * - ``make signoff``
     - every stage to the views, then ``signoff run`` and the project's own
       checks (floorplan on the placed and final databases, scan shift, reset
       on two netlists, views). It fails unless the verdict is SIGNOFF PASS
       and every own check passes.
   * - ``make check-floorplan``
     - holds the placed design to the floorplan and scan targets
   * - ``make -C tests/arith``
     - exhaustive operator check, about 20 minutes on four threads
   * - ``python3 tests/cases/gen_cases.py``
     - regenerates the bench's cases from the reference model
   * - ``python3 scripts/ir_map.py``
     - draws a drop map from the sign-off's ``ir/*.voltage.csv``
   * - ``GAP_DB=... GAP_PARASITICS=... GAP_OUT=... openroad -exit scripts/parasitics_gap.tcl``
     - slack and slew of a routed database on global-route estimates or on
       extracted parasitics, for the route stage's margins
