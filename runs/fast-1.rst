fast-1: revision 1.1 at 1.111 ns, measured before any change
============================================================

Revision 1.1 synthesized for the speed grade and placed in release 1.0's
floorplan with release 1.2's settings, at 3980fc9 (``make fast-place`` and
``make fast-cts``, 8 threads, tree stage 6). The constraints are
``constraints/fast``: core_clk at 1.111 ns with 40 ps setup and 10 ps hold
uncertainty, 5% OCV, and the port budgets of release 1.0 in ps.

Synthesis
---------

The flow's ABC script (``abc_speed.script``) maps for delay by its own
passes and does not read the period, so synthesis at 1.111 ns gave the same
netlist as release 1.2's at 1.25 ns, byte for byte (``cmp`` of
``1_synth.v``): 76,851 cells, 9,143.8 um2, 24,508 of them SLVT (31.9%).

Placement
---------

Timing on placement estimates with ideal clocks, at SS, after the placement
stage's repair (setup margin 0):

.. code-block:: text

   worst slack max 6.0
   tns max 0.0
   6.0 24 u_row.mark[13]/QN u_row.carry2_state[0][19]/D
   19.8 22 u_row.mark[13]/QN u_row.odd_sum[3]/D
   26.6 24 u_row.mark[13]/QN u_row.carry2_state[0][16]/D

The worst path spends 309 ps before the first cell of the adder: the marker
flip-flop's QN at a fanout of 8 (119.5 ps), a BUFx6f of fanout 15, three
levels of the operand multiplexer and a BUFx2 of fanout 10. The adder then
takes 653 ps and the slot-state enable multiplexer 79 ps. The placement's
own global route had no overflow (19.3% of resources at the route stage).

.. image:: fast-1-placed.png

Cells are coloured by unit as in run ``dense-1``: the unpacker dark blue,
lanes 0 and 1 greens west, lanes 2 and 3 reds east, the row unit purple
and the sequencer orange around the keep-out, the score unit brown at the
east edge, the APB registers pink at the south edge.

Groups at the tree
------------------

The tree stage ended at +4.1 ps setup at SS and +9.0 ps hold at FF
(26.2% SLVT, clock pins at most 37.1 ps). Its database was then timed on a
global route of its own with the clocks propagated (``scripts/path_groups.tcl``
with ``PATHS_ROUTE=1``), before the route stage's repair: 482 endpoints under
55 ps, the worst -45.9 ps, the total -10.1 ns below 55 ps. One path per
endpoint, grouped by cause:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - endpoints under 55 ps
     - worst path
   * - row unit operand selects ahead of its shared adders and multipliers
     - -45.9
     - 168
     - ``u_row.mark_slot[10]`` to ``u_row.jj10[7]``, 20 stages, select
       net of fanout 37; ``u_row.mark[11]`` to ``carry2_state``, 23 stages
   * - sequencer's init field into the row unit's beta multiplier
     - -40.9
     - 48
     - ``u_seq.stage[1].init`` to ``u_row.beta_state[1][14]``, 24 stages,
       fanout 33
   * - sequencer's start field across the four lanes
     - -25.8
     - 87
     - ``u_seq.stage[4].start`` to ``u_lane3.s4_4[0]``, 21 stages, one net
       of fanout 53 over lanes 1 to 3
   * - lanes' multipliers and adders
     - -15.3
     - 28
     - ``u_lane0.match1[3]`` to ``u_lane0.mm2[0]``, 20 stages
   * - port paths
     - -11.4
     - 116
     - ``m_axis_tready`` to ``u_score.spare_data[62]`` (-9.0 ps, 7 stages,
       fanout 36; 114 endpoints); ``u_lane1.emission_a[45]`` to
       ``scan_out[0]`` (-11.4 ps)
   * - unpacker's profile multiplier
     - +5.6
     - 35
     - ``u_unpack.mul_dm[0]`` to ``u_unpack.image[508]``, 21 stages
   * - global hold to the clock gates and enables
     - over +200
     - 0
     - none from ``u_seq.hold_q`` under 200 ps
   * - macro access paths
     - over +200
     - 0
     - none to or from a memory pin under 200 ps

The ``stage[0][28]`` and ``stage[0][90]`` of the netlist are bits of the
sequencer's eight 20-bit step records, flattened: bit 28 is the init field
of stage 1 and bit 90 the start field of stage 4. The global hold leaves the
tree with more than 200 ps because the gates' clock arrives 228 ps ahead of
``u_seq.hold_q``'s and the net has the rest of the 1.111 ns period.

Histogram of endpoint slack, 20 ps bins, endpoints under 55 ps:

.. code-block:: text

   -60     13 ##
   -40     12 ##
   -20     78 ########
     0    109 ###########
    20    130 #############
    40    140 ##############

Route
-----

The groups left after the tree are in the RTL's operand selects and in the
lanes' arithmetic, and the route stage's repair against the global routes
met them by sizing, SLVT twins and buffering: from -30.3 ps at 182 endpoints
to +20.3 ps (89 cells resized, 66 of them to SLVT, 17 buffers, 4 clones),
before hold repair. With the hold cells in, global route read:

.. code-block:: text

   global route: setup wns 5.6 ps (slow), hold wns 11.4 ps, 0 slew and 0 capacitance misses

That is within the 55 ps that the speed grade allows before detailed
routing, with no overflow, so the build was routed unchanged. The first
route was stopped in its third detailed pass to give the cores to run
``fast-2``, and was run again from the tree database once ``fast-2`` had
stopped. The second route took 51 min 13 s on 14 threads, peaking at
17.4 GB, and left 0 markers after four passes (25,514, 3,179, 37, 0), with
483,617 um of wire. On its extracted wires the ECO stage read:

.. code-block:: text

   before: setup wns 22.1 ps, hold wns 5.2 ps, slvt 26.1%
   after 0 swaps: setup wns 22.1 ps, hold wns 5.2 ps
   no miss left after the swaps: no cell added or resized, the routing stays as routed

Detailed routing gained 16.5 ps of setup over the global route's estimate.
The ECO stage's 10 ps floor swapped nothing.

The recovery stage then swapped 14,635 SLVT cells back to LVT on paths with
60 ps to spare, keeping 10 ps at every pin it changed, and ended at +11.3 ps
setup at SS and +5.2 ps hold at FF with no miss in either mode, after one
round and no route. SLVT fell from 26.1% to 7.1% of cells. The finish and
views stages followed, and the build was signed off in a clean checkout
(run ``signoff-fast-1``).

.. list-table::
   :header-rows: 1

   * - point, SS
     - setup (ps)
     - hold (ps)
     - SLVT
   * - placement, ideal clocks
     - +6.0
     - -
     - 26.6%
   * - tree stage
     - +4.1
     - +9.0 at FF
     - 26.2%
   * - global route, after repair
     - +5.6
     - +11.4
     - -
   * - ECO stage, extracted
     - +22.1
     - +5.2 at FF
     - 26.1%
   * - recovery, extracted
     - +11.3
     - +5.2 at FF
     - 7.1%

No RTL, floorplan or tree change was needed for the speed grade: the flow's
repair at the tree, at global route and on the extracted wires met every
group within the SLVT share. Run ``fast-2`` tried register copies at the
cause of the first three groups.
