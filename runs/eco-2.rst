eco-2: the ECO stage's cell path run to its end
===============================================

Run ``eco-1`` ended in the second routing pass when its session ended. This
run repeats it to the end: ``flow/scripts/eco.tcl`` of commit ecf6db1 on
``5_route.odb`` of ``route-3`` with the extracted ``5_route.spef`` of that
database, in a build folder of its own, with ``eco(threads)`` set to 4 in a
copy of the settings (the flow pins 8). A full route stage shared the machine
for most of it.

What the stage did
------------------

.. code-block:: text

   before: setup wns 45.2 ps, hold wns -8.2 ps, slvt 18.9%
   after the swaps: setup wns 45.2 ps, hold wns -8.2 ps, 37 slew and 4 capacitance misses: cells change
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 176 hold buffers.
   after repair (0 buffers inserted by hand): setup wns 45.2 ps, hold wns 10.0 ps
   17 markers after the first pass, routing again: u_unpack._5380_ net13344 ... clknet_leaf_186_core_clk_regs
   [INFO DPL-0001] Placed 114929 filler instances.
   cells: 185 new, 0 resized or moved; slvt 18.8%
   detailed route: 377 of 89619 nets routed again, 19 violations, 197 min
   stage: 204 min

The first routing call took 1 h 49 min (pin access, then passes 0 to 5 with
545, 38, 36, 21, 21 and 17 markers) and the second, on the 34 nets of those
markers, 1 h 16 min (116, 22, 25, 25, 19 and 19 markers). Peak memory was
17.4 GB. The stage wrote its database and exited 0.

Findings
--------

- Incremental routing holds: 377 of 89,619 nets were routed again, and every
  other net kept its wires.
- The stage does not reach a clean layout. 19 markers are left: 17 M2 shorts,
  each between a net that the repair created or changed and a neighbour, and
  2 metal spacing markers. Routing both nets of each marker again from their
  own guides did not clear them, and the second pass ended with two more
  markers than the first.
- ``repair_design`` does not see the misses that the stage's own check
  reports. After the swaps the stage counted 37 slew and 4 capacitance misses
  on the extracted parasitics, while ``repair_design`` found 5 and 5 and
  repaired those; the stage's report after routing still lists 14 pins over a
  limit, worst 357.4 ps at ``u_unpack._15382_/B2`` (limit 320) and 28.6 fF at
  ``u_unpack._13059_/Y`` (limit 23.0). ``repair_design`` estimates the wires of
  the nets it judges instead of reading the extracted ones.
- The stage's own timing after repair, 10.0 ps of hold, counts the new nets
  without wires. No extraction of the result and no sign-off run followed.
- On four threads beside a route run, the router took 3 h 17 min for 185
  cells, because each pass visits the whole block.

So the cell path is not usable as it stands: it leaves router markers and
design-rule misses that a later sign-off would fail on, and it does not
report them as a failure. The release build (``closure-2``) needed no cell
change, and its ECO stage took the swap path only. Fixing the cell path
(routing the markers' neighbours again with wider guides, repair on the
extracted parasitics, and a stage that fails on a marker or a miss left) was
not started.
