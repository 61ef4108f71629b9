spare-plan-1: the spare cells planned and tried at the tree stage
=================================================================

The plan (specification, Spare cells) was laid out by ``flow/spare/plan.tcl``
on the spare build's placed database, whose stages up to placement read as
unchanged against copies of release 1.4's (run ``fast-1``'s rebuild in a
clean clone of 2bfe218), since their inputs and settings are the same:

.. code-block:: text

   spare plan: 1068 cells, 129.79 um2, in flow/spare/cells.txt

The tree stage then ran with the spare stage in the working tree, from that
placement. Its report against release 1.4's tree stage on the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - with spares
   * - cells, SLVT share
     - 76,648, 26.2%
     - 77,718, 25.8%
   * - setup WNS at SS, hold WNS at SS and FF (ps)
     - +4.1, +16.0, +9.0
     - +4.1, +16.0, +9.0
   * - worst flop clock pin slew at SS (ps)
     - 37.1
     - 37.1
   * - ``core_clk`` registers from the mean at SS (ps)
     - -22.2 to +26.6
     - -22.4 to +26.5
   * - legalization after the tree, total displacement (um)
     - 874.4
     - 915.4

The spare check on the tree database passed:

.. code-block:: text

   planned: 1068 cells in 38 groups, 76 sdfh, 114 nand2, 40 nand3, 114 nor2, 42 nor3, 38 and2, 38 or2, ...
   reach: 7029 flip-flops, the farthest 28.7 um from a spare flip-flop on its clock (u_lane0.t_dd5[8]), rule 50 um
   groups within reach of a flip-flop: least 2, median 6, most 10; flip-flops by count (6 for 6 or more): 2 141 3 550 4 830 5 1436 6 4072
   check_spares: PASS

It lists by branch the flip-flops with no spare flip-flop on their own gated
branch within reach: all 128 of each lane's two capture branches and of the
row unit's speculation branch, the sequencer's 157 on its gate, 234 of the
free-running branch, 189 of lane 1's pipeline, 76 of lane 3's, 52 of the row
unit's and 15 of lane 0's, and the mark and product branches.

``tests/spares/faults.sh`` ran the check on the placed database, which has no
spares, and on five faulty copies of the tree database. Each failed, naming
its fault:

.. code-block:: text

   faults: none fails as it must: FAIL: spare_g01_sdfh_0 is missing
   faults: cut fails as it must: FAIL: spare_g07_nand2_1/A is open
   faults: moved fails as it must: FAIL: spare_g07_inv_0 is at 97.848 8.370 MX, planned 97.794 8.370 MX
   faults: load fails as it must: FAIL: spare_g07_inv_0/Y drives 1 loads on fault_load
   faults: resized fails as it must: FAIL: spare_g07_inv_0 is INVx2_ASAP7_75t_L, planned INVx1_ASAP7_75t_L
   faults: touchable fails as it must: FAIL: spare_g07_inv_0 is not dont_touch

Earlier tries of the stage showed two faults, both fixed before this run.
``global_connect`` skips dont_touch cells, so the first try left every spare
off the supplies (ODB-0383); the stage now connects them first. The tree
builder names its upper levels like small trees' leaves
(``clknet_3_4__leaf_u_lane2.pipe_clk``), and three spare flip-flops joined
such nets and were clocked 46 to 50 ps ahead of the mean; a leaf is now a net
that drives register clock pins alone. The first plan of 868 cells overlapped
release 1.4's placed cells and had no AND, OR, AO21 or OA21 (design review,
rows 20 to 29).

Not run here: routing, the later stages and the sign-off, which the release
build runs.
