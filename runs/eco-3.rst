eco-3: ECO placement and window routing on a test ECO
=====================================================

Cell changes after routing now go through two steps. ``eco_place``
(``flow/scripts/eco_place.tcl``) puts each new cell on a free site near its
nets' pins and removes only the fill and decap cells under it, and
``flow/scripts/eco_route.tcl`` routes a list of nets in a copy of the database
cut to a window around them and copies their wires back. This record covers a
test ECO on the release 1.0 final database, which is not a design change and
is never kept. It adds 26 cells (``eco_t_*``) on 52 nets: 23 gates on QN nets
of ``u_apb`` registers, a BUFx2 on ``net5248`` driving a net of about 167 um
to an AND2x2 near the APB registers, and an OR2x2 in front of
``u_apb.batch_count[0]/D``. The router ran on six threads.

Cause
-----

The detailed router always works over the whole die. Pin access analyses
every cell, and every pass sets up a worker on each tile of the die, loading
the cells, wires and pins in its box, however few nets have guides there. A
pass therefore costs about as much as in a full route, which is why the first
router call of ``eco-2`` took 1 h 49 min for 377 nets.

The M2 shorts that ``eco-2`` left come from placement. ``detailed_placement``
legalized the new cells onto sites under existing M2 wires of other nets. Those
neighbours were unchanged and had no guides, so the router could not move
them, and routing both nets of each marker again did not clear the shorts.

Fix
---

``eco_place`` accepts a site only outside hard blockages and the keep-out, and
only if no other net's M1, V1 or M2 shape lies over a pin of the cell or within
the M2 spacing (18 nm) of it. No cell of release 1.0 moves. It placed the 26
cells in 35 to 80 s, the furthest 4.7 um from its target.

``eco_route`` shrinks the die to the listed nets' pins plus 10 um, deletes what
lies well outside, and routes globally in that box. A second cut keeps tiles
of 1.14 um along the listed nets' guides and pins plus 3 um and covers the rest
with obstructions on M1 to M7. Only the listed nets keep guides, and the wires
of all other nets become obstructions, because held as special wiring they
crashed the router as it read the database (signal 11 in
``drt::io::Parser::updateNetRouting``). The routed wires are appended to a
second copy of the input database, so that all ids agree. The run fails and
writes no database on a marker in the router's report or stored in the window,
a marker of an earlier route in the input that names no listed net, an open
net, a pin of a listed net under a held wire (which the router does not judge),
a routed shape outside the window's tiles, or a wire that differs after the
copy.

Results
-------

Runs 3 to 7 routed the test ECO clean in 162 to 189 s and exited 0, three on
one build of the test input and two on a second. From run 7:

.. code-block:: text

   window, second cut: 1397 tiles of 1.14 um, 11716 cells in the window (70922 more left out), 13334 nets left in all, 161 obstructions a layer
   detailed route: 117 s, 0 markers (pin access, 37 s; pass 0, 89 markers, 31 s; pass 1, 19 markers, 34 s; pass 2, 0 markers, 10 s)
   open nets: 0
   pins of routed nets under held wires: 0
   nets routed outside the window's tiles: 0
   [INFO DRT-0157] Number of guides:     592
   [INFO DRT-0267] cpu time = 00:05:00, elapsed time = 00:01:16, memory = 3799.43 (MB), peak = 4146.70 (MB)

A separate comparison of every net's wire records between input and output
found 87,323 nets equal and only the 52 listed nets changed, with no cell
moved and the special wiring, ports, die and vias unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-2 (185 cells, four threads)
     - test ECO (26 cells, six threads)
   * - nets routed
     - 377 of 89,619
     - 52, in a window of 11,716 cells
   * - markers after each pass, first call
     - 545, 38, 36, 21, 21, 17
     - 89, 19, 0 (76, 11, 0 on the second input)
   * - detailed routing
     - 197 min in two calls
     - 101 to 117 s in one call
   * - peak memory
     - 17.4 GB
     - 3.9 to 4.2 GB
   * - markers left
     - 19, of them 17 M2 shorts
     - 0

The two ECOs differ in size, so the table compares the router's cost and not
one change routed two ways.

Failure checks
--------------

eco-2's database with its two marked nets listed routed those nets clean and
failed on the 18 other markers of the input. This run used an earlier version
of the step, before the pin check existed:

.. code-block:: text

   Error: eco_route.tcl, 739 eco route failed: 18 markers in the input: Short (net1325, net13472); ...
   Signal 6 received
    8# grt::FastRouteCore::~FastRouteCore() in /usr/local/bin/openroad.bin

An M1 wire of a new net laid on pin A of ``eco_t_or_d`` in the test input was
held as an obstruction, and the router ended with 0 markers. The pin check
failed the run with exit code 1:

.. code-block:: text

   pins of routed nets under held wires: 1 eco_t_or_d/A and eco_bad_short
   Error: eco_route.tcl, 785 eco route failed: 1 pins shorted to held wires

Not checked
-----------

- A failing run can exit with code 134 instead of 1, because the global router
  aborts while the session closes after the error is printed.
- No run has failed on a marker left by the router itself, since every pass
  sequence ended at 0. The step has no second routing pass.
- The branch that copies vias made by the router was not exercised (19 block
  vias before and after every run).
- Nets whose pins lie more than 10 um outside the first cut are deleted from
  the window, so a detour of theirs into it would go unseen.
- ``check_drc`` found the same 146 markers in the window box on the input and
  the output, but it also finds 135 on release 1.0 in a like box and peaks at
  18 GB, so it cannot serve as a zero-marker gate and is not part of the step.
- The window's global route reports 2 gcells over capacity by one track, on
  unchanged nets, one of them outside the window's box (at x 92.9 um). This
  was not traced.
- The placement step was edited after both test inputs were made, and its
  final version was not run on the test. Antenna rules (the kit has none),
  extraction, timing and sign-off of the result were not checked.
