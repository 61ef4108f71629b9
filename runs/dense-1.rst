dense-1: the dense floorplan judged at placement and global route
=================================================================

The first build of ``fwd_engine_dense`` at 289c793, on release 1.0's power
grid: the outline of 199.206 by 142.290 um, the transition macros in the
south corners and the emission macros flush with the north edge one column
in (specification, Dense derivative). Synthesis is release 1.2's, the same
netlist with the same settings. The run went through placement, the clock
tree and the route stage's global route and repair, and was stopped in the
second pass of detailed routing when the grid was changed (run ``grid-2``),
so that the build with the new grid took the cores.

Placement
---------

Placement took 9 min 54 s. The synthesized netlist starts at 69.5% of the
core and the placed design reads 70% (``Design area 19211 um^2``). Timing on
placement estimates, with ideal clocks, at SS:

.. code-block:: text

   worst slack max 85.7
   tns max 0.0
   85.7 19 u_seq.stage[0][90]/QN u_lane2.s4_4[4]/D
   96.6 23 u_row.mark[12]/QN u_row.j_state[1][2]/D

Release 1.2's placement read +66.0 ps at the same point, on ``u_row``'s
carry adders. The placement's own global route had no overflow, with M2 at
48.2% and M3 at 41.5% (release 1.2: 33.6% and 29.2% after the route stage).

.. image:: dense-1-placed.png

Cells are coloured by unit: the unpacker (dark blue) fills the input column
north of ``u_trans0``, the row unit (purple) and the sequencer (orange) lie
north of the keep-out around the register-file stack, lanes 0 and 1 (greens)
west and lanes 2 and 3 (reds) east, the APB registers (pink) at the south
edge between the transition macros and the score unit (brown) in the east
column. The specification's table of units gives their spans.

Clock tree and global route
---------------------------

The tree stage ended at +27.5 ps setup at SS and +9.0 ps hold at FF, with
472 hold cells and clock pins at most 43.2 ps at SS. Scan chains were
stitched by leaf: 746 of 7,013 hops cross a leaf. The route stage's global
route, with the clocks propagated and the port budgets read against the mean
clock arrival, then the repair and its gate:

.. code-block:: text

   Total          3003778        854721           28.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 620977 um
   global route: setup wns 22.3 ps (slow), hold wns 11.6 ps, 0 slew and 0 capacitance misses

The worst paths at global route are ``u_row``'s own adder chains
(``u_row.mark[13]`` to ``u_row.carry3_state[0][19]``, 22 stages, +22.3 ps),
as in release 1.2 (+24.0 ps at the same gate), not a path to or from a
macro or a port. Release 1.2's global route was 608,773 um long, so the
smaller die did not shorten the wires.

.. image:: dense-1-congestion.png

The map is the demand of the global route's guides over the tracks of M2 to
M7, less the flow's 25% adjustment, in 2 um tiles, the worse of the two
directions (``scripts/congestion_map.tcl`` and
``scripts/congestion_picture.py`` on ``4_cts.odb``): under 25% light blue,
then green, yellow, orange, and red over 100%. A guide counts as one track
in each gcell it covers, so the map reads higher than the router, which
reported no overflow. Of 6,538 tiles, 44 read over 100%, the worst 1.40 at
(98, 124) um at the north end of the register-file stack, and others along
``u_emit0``'s pin face and in the corner gap between ``u_emit0`` and
``u_trans0``. The rows beside the transition macros are white, since no
guide crosses them above M4.

Decision
--------

The floorplan has no overflow and meets setup at global route with 22.3 ps
to spare, against the 62.5 ps (5% of the period) beyond which it would have
been redesigned. It was kept. Detailed routing was started and stopped
after 29 minutes in its second pass (20,236 markers at 40%), as the build
with the new grid followed.

Not checked here: detailed routing to the end, the ECO and recovery
stages, and the sign-off. The early sign-off on the placement passed
(``--early build/dense/3_place.odb``: lock, placement, exceptions,
constrained and sdc), and so did the floorplan check on the placement
(846 items) against the dense outline.
