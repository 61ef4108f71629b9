signoff-eco3-1: release 1.7 built on rebuilt releases 1.5 and 1.6 and signed off
=================================================================================

The build folder of this session started empty (``/var/cache`` held nothing).
``make eco2-views`` at 18ab0fc rebuilt release 1.5 from synthesis to its
final database (05:26 to 06:46) and then stopped in ECO 2's connection
script, which had been edited in the working tree to serve ECO 3 as well:

.. code-block:: text

   6_final.odb: OK
   6_final.v: OK
   6_final.gds: OK
   == eco2: connections
   Error: connect.tcl, 5 can't set "eco": variable is array

The settings already name an array ``eco``, so the script's ECO name became
``eco_name``, and ``make eco2-views`` then ran ECO 2 again (37 nets, 0
markers, terms PASS, both modes without a miss). The term proof's table
builder was then made faster, which reran ECO 2 once more. Release 1.6's final
database, netlist and GDS equal ``release-9``'s sha256 (``be419e6cb55cd6c0``,
``20d8855fd2410532``, ``7589fcfbf8707ad8``), so the generalised scripts
rebuild release 1.6 byte for byte. ``flow/eco3/base.sha256`` holds these three
files' full sha256.

The fix
-------

``make eco3-views`` at 83296af ran the fix on release 1.6's database from
08:03 to 08:25, and ``SIGNOFF_FLAGS=--record make signoff-eco3`` from 08:25.

.. code-block:: text

   == eco3: the database before
   6_final.odb: OK
   eco3: 25 pins changed on 7 spares and 12 cells, 19 nets to route
   eco3: 1 nets left without pins and removed: eco2_prdata0_next
   detailed route: 44 s, 0 markers (pin access, 18 s; pass 0, 17 markers, 12 s; pass 1, 0 markers, 12 s)
   open nets: 0
   terms: PASS
   func slow setup: worst slack 10.8 ps
   func fast hold: worst slack 4.1 ps
   shift fast hold: worst slack 9.5 ps
   func: no miss
   shift: no miss

Through the new cells, the worst setup slack at SS is +2188.1 ps (from
``s_apb_penable`` to ``s_apb_prdata[1]``) and the worst hold slack at FF
+33.2 ps (to ``u_apb.request``). The term proof checked 44 registers that
the moved pins reach, each over at most 22 leaves.

The first version of the term proof walked every register's cone in the
block and built each leaf's table as a sum of a million shifted integers; it
ran for over 30 minutes and was stopped. It now walks forward from the moved
nets and builds each table by doubling, and finishes in under a minute.

The sign-off
------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 440 s
   PASS  faults       13 of 13 items passed, 297 s
   PASS  structure    7 of 7 items passed, 101 s
           note: unread inputs that are listed: 33
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fwd_engine_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
   taken by the fix in flow/eco3/taken.txt: 18 spares, ... held to their places alone
   mask_list: PASS, 11 layers differ (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at SS
     - +10.8 ps
     - +10.8 ps
   * - hold at SS, TT, FF
     - +13.9, +8.6, +4.1 ps
     - +13.9, +8.6, +4.1 ps
   * - power, leakage
     - 83.18, 1.036 mW
     - 83.18, 1.036 mW
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted against the release before
     - 37
     - 20
   * - wire length
     - 484,795 um
     - 484,901 um
   * - IR drop VDD / VSS
     - 1.02 / 1.42%
     - 1.02 / 1.42%
   * - synthesized cells (reference netlist)
     - 76,929
     - 76,815
   * - spares taken, left
     - 13, 1,055
     - 18, 1,050

The LEF and both SDCs are byte-equal to release 1.6's. The sign-off ended at 08:55, and all 10 own checks passed (signoff, layout,
hold cells 703, spares, base, masks, scan, views, and the reset checks on the
synthesized and final netlists).

After the sign-off, ``tests/eco2/fix_faults.sh build/spare build/eco2`` caught
all six of its faults, among them ECO 3's two:

.. code-block:: text

   fix_faults: given-back fails as it must: Error: connect.tcl, 67 build/fixfaults3/given-back.txt lists ... spare_g34_and2 ...
   fix_faults: reset-kept fails as it must: FAILS: u_apb.apb_state[1] takes revision 1.3's next state
   fix_faults: PASS, every fault caught

Not run in this session: release 1.5's views, which the fix does not read,
so they were not compared with ``release-7``.
