signoff-2: make signoff with the router's patch metal kept
==========================================================

``SIGNOFF_FLAGS=--record make signoff`` ran again at 09:23 on the working
tree of commit 9635099 (the ECO stage's extraction in a session of its own),
from the build of ``route-3``: synthesis to routing were unchanged, and the
ECO, finish and views stages ran again. The ECO stage again found nothing to
swap (setup +45.2 ps, hold +3.4 ps), and its SPEF reader no longer warned
about ``scan_lockup_0``.

The sign-off command's lines (``build/signoff.log``; item lines of the open
checks are in ``signoff-1``, with the same figures; the log folder is given
relative to the repository's root):

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/signoff/fwd_engine
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 212 s
   PASS  macros       15 of 15 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 416 s
   OPEN  electrical   1 of 13 items passed, 416 s
   OPEN  slack        30 of 36 items passed, 429 s
   PASS  corners      11 of 11 items passed, 434 s
   FAIL  lvs          7 of 8 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 750 s
   OPEN  clocks       14 of 16 items passed, 907 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  sdc          21 of 21 items passed, 909 s
   FAIL  routing      6 of 7 items passed, 1022 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  rtl          6 of 6 items passed, 1175 s
   FAIL  drc          3 of 5 items passed, 1213 s
   OPEN  ir           0 of 2 items passed, 1365 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fwd_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the patch metal in the database, DEF and GDS, every rule of the
routing check passes (0 violations, 0 opens, 0 shorts), the DRC deck's judged
rules pass in its sample of 79 windows, and the eight M2 shapes that the GDS
had lacked are there, so LVS's shape comparison passes too; they were patches.
The items that failed are only the pending rows of ``signoff-1`` under which
nothing failed any more (``nothing fails under the pending row ...: remove
the row``), for routing, drc and lvs. Those rows were removed. What is left
open is unchanged from ``signoff-1`` and stands in ``signoff/pending``:

- IR drop 3.58% on VDD and 4.16% on VSS against 2%.
- Hold on ``scan_in[1]`` to the first flip-flop of chain 1: -10.3 ps at SS,
  -6.5 ps at TT, -6.2 ps at FF, in both modes.
- Clock pin slew at TT: 27 of 7,111 pins over 60 ps, worst 73.6 ps.
- Transition over 320 ps on 18 to 33 pins, and capacitance on 2 to 4 outputs,
  in each mode and corner.

``--record`` wrote the same 17 figures to ``runs/signoff.csv`` as
``signoff-1``: the wires did not move, and the patches carry no figure.

The project's own checks in the same run:

.. code-block:: text

   == floorplan: env CHECK_DB=build/flow/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   floorplan check passed: 843 items
   == layout: env CHECK_DB=build/flow/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   floorplan check passed: 843 items
   == scan: scripts/scan_shift.sh build/flow/6_final.v
   scan_shift: 1 lockup latches on the chains
   scan_shift: chain 0: 887 flip-flops, inverting
   scan_shift: chain 1: 887 flip-flops, inverting
   scan_shift: chain 2: 888 flip-flops, non-inverting
   scan_shift: chain 3: 888 flip-flops, non-inverting
   scan_shift: chain 4: 888 flip-flops, non-inverting
   scan_shift: chain 5: 888 flip-flops, non-inverting
   scan_shift: chain 6: 888 flip-flops, non-inverting
   scan_shift: chain 7: 888 flip-flops, non-inverting
   scan_shift: PASS on build/flow/6_final.v in 77 s
   == reset-synth: scripts/reset_xcheck.sh build/flow/1_synth.v
   1694 core samples, 421 apb samples, 0 unknown
   XCHECK PASS
   reset_xcheck: PASS on build/flow/1_synth.v in 33 s
   == reset-final: scripts/reset_xcheck.sh build/flow/6_final.v
   1694 core samples, 421 apb samples, 0 unknown
   XCHECK PASS
   reset_xcheck: PASS on build/flow/6_final.v in 56 s
   failed: signoff
   signoff: 5 passed, 1 failed

All five own checks pass: the floorplan check on the placed and final
databases (843 items each; the final database has 55.5% utilization and 18.9%
SLVT), the scan shift through all eight chains of the final netlist, and the
four-state reset check on the synthesized and final netlists. ``make signoff``
still fails, because only SIGNOFF PASS counts. The whole run took 49 min
(09:23 to 10:12), with continuous integration running on the same machine.

signoff-3: the sign-off command alone, with the pending list renewed
--------------------------------------------------------------------

``signoff run signoff/fwd_engine.toml --out build/signoff-3`` ran at
10:03 on the same build, with the pending list of commit d499401 (the rows
under which nothing failed removed) and without ``--record``. It took 1,221 s.
Its lines, with the log folder relative to the repository's root:

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/signoff-3
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  crossings    7 of 7 items passed, 296 s
   PASS  macros       15 of 15 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 370 s
   OPEN  electrical   1 of 13 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 388 s
   OPEN  slack        30 of 36 items passed, 395 s
   PASS  corners      11 of 11 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 763 s
   PASS  constrained  19 of 19 items passed, 763 s
   OPEN  clocks       14 of 16 items passed, 763 s
   PASS  sdc          21 of 21 items passed, 764 s
   PASS  power        4 of 4 items passed, 994 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  rtl          6 of 6 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1133 s
   OPEN  ir           0 of 2 items passed, 1221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fwd_engine (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF OPEN: everything that fails is on the pending list,
and the record check finds the run's figures within 2% of
``runs/signoff.csv``. The block is not signed off.
