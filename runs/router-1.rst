router-1: held patch metal in the windowed router
=================================================

The windowed router (``flow/scripts/eco_route.tcl``) routes a list of nets in
a copy of the database cut to a window, and every other wire in the window is
held in place as obstructions. In the recovery trial of release 1.2 with 60 ps
swaps, resizing in one window and a 10 ps floor (``recovery-1``), it routed
362 nets with 0 markers, and the sign-off's DRC deck then found four M4.S.2
and two M5.S.2 markers on its wires. This record covers the cause, the fix,
and the same trial routed again from its placed database
(``5_1_recover_place.odb`` with its 362 nets) on four threads.

Cause
-----

The router adds patch metal (RECT records of a wire) where a short stub of M4
or M5 would fall under the layer's minimum area of 0.002 um2. The step that
turns held wires into obstructions read such a record with ``dbWire getShape``,
which returns an empty box for patch metal, so each held patch became a
zero-size obstruction at the origin. The router never saw the patches, and
laid new line ends 24 to 32 nm from their ends. The technology LEF sets an
end-to-end spacing of 40 nm on M4 and M5 (``ENDOFLINE 0.025 WITHIN 0.04
ENDTOEND 0.04``), the deck's M4.S.2 and M5.S.2, but the router measured
against the via enclosures behind the patches, 50 to 56 nm away. Its own markers
could not show this, because the shapes were not in its database.

All three places of the deck's markers have a patch of a held net on one side
and a via of a routed net on the other (deck lines, with the shape at each
edge from the database):

.. code-block:: text

   M4.S.2 50.723 65.568 50.723 65.592     em_wdata_0[196]  VIA45 enclosure ends at 50.723
   M4.S.2 50.752 65.568 50.752 65.592     u_unpack._4270_  patch 50.752 to 50.773, held
   M4.S.2 54.029 63.12 54.029 63.144      u_row._1474_     VIA34 enclosure ends at 54.029
   M4.S.2 54.053 63.12 54.053 63.144      net4769          patch 54.053 to 54.108, held
   M5.S.2 54.0 63.347 54.024 63.347       em_wdata_0[142]  VIA45 enclosure ends at 63.347
   M5.S.2 54.0 63.379 54.024 63.379       net4770          patch 63.379 to 63.420, held

In the input database the patch of ``net4769`` is record 109 of its wire,
opcode 14 with the offsets -55, -12, 0 and 12 nm from the point (54.108,
63.132) um, and ``getShape 109`` returned the box 0 0 0 0. The patch reaches 32 nm past
the via enclosure it extends, so the note in ``eco_place`` that patch metal
stays within a via's enclosure did not hold either.

Fix
---

One wire decoder, ``eco_wire_shapes`` in ``flow/scripts/eco_place.tcl``, now
serves the placement step and the router in place of the three that differed.
It reads a patch's offsets from the wire's data records, because the
decoder's own rectangle call cannot be used from Tcl, keeps each point's
extension, and gives the via boxes after the segments and patches. The
placement step now sees patch metal on M1 and M2 too.

With the patches held, the first full run ended at 3 Lef58EolKeepOut markers
after 30 passes (1,444 s, 19.3 GB). Each lay at a corner of a via enclosure
that falls on a straight edge of the same held net's metal, once the enclosure
is merged with the patch or wire beside it. The router checks each
obstruction as a shape of its own, so those corners existed for it and not in
the metal. The hold step now merges a net's boxes by layer and cuts them into
strips along the layer's direction before it makes the obstructions. The
three marked nets alone then routed clean in 62 s, against 3 markers after
629 s without the merge.

Results
-------

Both GDS files were streamed with ``flow/scripts/finish.tcl`` on four threads,
and the sign-off's DRC check ran on each with a configuration that names the
trial's files (``signoff run ... --only drc``). The deck ran on the same 79 of
the die's 391 windows for both, a grid of 23 columns by 17 rows of 9.98 by
9.69 um. Nine of them lie in the resizing window, (40, 40) to (80, 80) um:
columns 4 and 5 of rows 5 and 6, column 6 of rows 4 and 6, column 4 of row 7,
column 7 of row 8 and column 8 of row 5, counted from 0 at the die's lower
left. The markers of the trial lie in column 5 of row 6, (49.90, 58.13) to
(59.88, 67.82) um. A second run on the fixed trial with ``--seed 1`` drew 79
other windows, 10 of them in the resizing window, and also found no marker in
a judged rule. The two runs together cover 14 of the 25 windows over the
resizing window.

.. list-table::
   :header-rows: 1

   * - figure
     - trial, old router (six threads)
     - same placement, fixed router (four threads)
   * - router markers by pass
     - 1298, 101, 31, 2, 2, 0
     - 818, 61, 11, 4, 4, 0
   * - routing time, peak memory of the router
     - 427 s, 8.3 GB
     - 445 s, 6.5 GB
   * - deck markers in judged rules
     - 6 (four M4.S.2, two M5.S.2)
     - 0
   * - markers in rules that stock blocks break, not judged
     - 110,868
     - 110,765
   * - setup and hold at SS, finish stage, functional mode
     - +10.3 ps, +13.2 ps
     - +14.1 ps, +13.2 ps

Release 1.1's ECO stage was built again in a copy of the release's build
folders with the fix. Its placement database is byte-equal to the release's,
but 31 of its 40 routed nets took other wires, so ``6_final.odb``,
``6_final.gds`` and ``6_final.spef`` differed and only ``6_final.v`` was
equal. The old router on four threads gives the release's ``5_eco.odb`` byte
for byte, so the change came from the fix and not from the thread count.
Patches alone, without the merge, left one marker on a false corner. No form
of the fix therefore rebuilds 1.1 as released, and 1.1's database must stay
byte-equal, so the router keeps 1.1's way as an option: ``ECO_ROUTE_HELD=boxes``,
which ``flow/scripts/eco1.sh`` sets, holds each wire and via box alone without
the patch metal, and the default, ``merged``, is the fix. With the option,
1.1's ECO stage built again in a copy of the release's folders (after 1.0's
ECO and finish stages ran again on the changed scripts and gave the same
``5_eco.odb`` and ``6_final`` files) gives ``5_eco.odb``, ``6_final.odb``,
``.gds``, ``.v``, ``.spef`` and ``.def`` equal to the release's. In 1.1's
released route no routed M4 or M5 shape lies within 40 nm along a track of a
held patch (a distance listing of the project's, not a DRC check), and the
deck passed on its GDS, so the old way left no miss there. The fixed router
on 1.1's nets ended with no miss in either mode, setup +29.6 ps and hold
+5.7 ps at SS as released, and the deck found no marker in a judged rule on
its GDS. Of the windows that hold the ECO's 12 cells it checked column 12 of
row 0 (three cells) and column 22 of row 8 (one), but not column 11 of row 0
(eight).

Release 1.2 makes swaps only. Its recovery stage places cells with
``eco_place`` only when some are resized, calls the router only for a net
list with a name in it, and reaches its repair round only on a miss. The
released build's log shows no net to route and no miss after the first
check, so its database does not depend on either script.

Not checked
-----------

- The deck judged 129 of the 391 windows on the fixed trial in two runs.
  Columns 4 to 8 of rows 4 to 8 cover the resizing window, and of these the
  windows (4, 4), (4, 8), (5, 4), (5, 7), (5, 8), (6, 7), (6, 8), (7, 6),
  (8, 6), (8, 7) and (8, 8) (column, row) were not checked.
- The old router was not run again on the trial on four threads; its column
  holds the trial's own figures.
- The rebuilt 1.1 database had the DRC check alone, and the release's is kept.
- The fixed trial was not taken through the recovery stage's timing check,
  the sign-off's routing, antenna or LVS checks.
- Held clock nets carry a rule of doubled spacing, which obstructions do not
  pass on to the router; the deck has no such rule.
