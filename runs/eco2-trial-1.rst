eco2-trial-1: ECO 2 planned, tried and signed off on a copy of release 1.5
==========================================================================

The plan's figures and a trial of the fix, on a copy of ``signoff-spare-1``'s
build folder whose release 1.5 views equal ``release-7``'s sha256.

Plan probe
----------

Before any routing, the taps and new paths were timed on release 1.5's
placement with ``estimate_parasitics -placement``, once on release 1.5's
database and once after the connections alone. These are the figures of the
plan (specification, ECO 2, Timing): the new paths' setup at SS from +427.0
to +931.4 ps and hold at FF from +32.4 to +49.2 ps, and every tapped net with
at least 380 ps of setup slack before and after. ``flow/eco2/terms.py``
passed all 16 claims on release 1.5's netlist.

First trial
-----------

``flow/eco2/fix.sh`` at the plan's first patch (taps on the buffered
``request_select`` nets, later moved to the flip-flops' own QN nets, which
have 3 to 5 loads) connected 47 pins and routed 37 nets in 5 min 16 s with 0
markers; extraction gave setup +10.8 ps at SS and hold +4.1 ps at FF, no
miss in either mode. The windowed router first stopped on ODB-0370: its
window drops the cells away from the routed nets, which the database refuses
for a dont_touch spare. ``flow/eco2/route.tcl`` clears the flags in the
window's copy alone, since only the full database is written.

``signoff run signoff/fwd_engine_eco2.toml --only frozen,equiv,rtl,goals``
on that database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 177 s
        pass registers: 7030 of 7030 registers' next states proved equal to the synthesised netlist
   PASS  frozen       6 of 6 items passed, 243 s
        pass base_layers: 0 changes
        pass clock_tree: 0 changes
   PASS  rtl          6 of 6 items passed, 244 s
   ERROR goals        5 of 12 items passed, 0 s
        pass nets_rerouted: 37 (at most 500)

The goals that need figures of the other checks had none in that partial
run. The new register, a spare named ``spare_g12_sdfh_0``, was paired with
``u_apb.profile_good`` without any setting.

Full trial
----------

After the review (design review, rows 30 to 44), ``make signoff-eco2`` at
ba7e442 with revision 1.2's bench ran on the copy: every check of the
sign-off passed but ``record`` (no row for ``fwd_engine_eco2`` yet), and all
10 own checks passed. The fix stage's database, GDS, netlist and parasitics
(``6_final.odb`` be419e6cb55cd6c0, ``6_final.gds`` 7589fcfbf8707ad8) are byte
for byte those that ``signoff-eco2-1`` built from an empty build folder at
the same commit, so the fix repeats exactly at four threads.

The guards of the fix stage were each shown failing on a bad input
(``tests/eco2/fix_faults.sh``, 5 min 34 s): a base database changed by one
byte (``6_final.odb: FAILED``), a patch line whose old net is wrong, a taken
list without one spare, and the term proof on release 1.5's netlist with the
``~setup`` inverter made a buffer (``FAILS: u_apb._1728_ is the complement of
the APB setup decode``). The same proof on release 1.4's netlist passes,
because 1.4 and 1.5 share their synthesis and those nets, so the sha256 of
the base is what ties the fix to release 1.5.

The two new own checks were shown failing in the same way. On release 1.5's
database, ``tests/spares/fix_faults.sh`` (1 min 57 s) passed a stitched
spare that is listed and failed each bad list: ``spare_g07_sdfh_0 is connected
off its plan but not listed``, ``spare_g07_nand2_1 is listed ... but still
tied off as planned``, a tie net driving outside its group with its tie cell
unlisted, a listed name that is no spare, an unreadable line and a missing
list. Release 1.5's mode gave a report and spare list byte-equal to those of
the script before the change. ``tests/masks/faults.sh`` (17 min 11 s, 11
cases) passed release 1.5 against itself (0 layers differ) and an added or
removed M2 shape, and failed release 1.4 against 1.5 (``layers below M1 differ
(Gate, GCut, Active, LIG, LISD, V0, SDT, SLVT, LVT)``), an added gate shape,
an unnamed layer, two top cells, renamed tops and a cut file.

Mutant draws for review
-----------------------

The sign-off's default draw has no mutant on the new logic. Three other
draws (``--only mutants --seed 1``, ``2`` and ``3``) on the same sources had
none either. Seeds 2 and 3 passed their bars (27 of 30 over all modules and
19 of 20 in control logic each). Seed 1 caught 23 of 30 over all modules,
under the 85% bar, and 19 of 20 in control logic. Its eight survivors, and
those of seeds 2 and 3, lie in revision 1.1's unchanged logic:

- floating-point corners: ``fwd_fadd.sv:32`` alignment compares (seeds 1
  and 2), ``fwd_fmul.sv:91`` exponent overflow, ``:124`` and ``:133`` carry
  bits, ``:166`` the bumped underflow select (seeds 1, 2 and 3);
- a lane register bit (``fwd_lane.sv:246``, ``t_md5[15]`` stuck at 0), a row
  product bit (``fwd_row.sv:201``) and a transition macro data bit
  (``fwd_sram_trans.sv:10``);
- clock gates' clock inverted (``fwd_icg.sv:8``, two gates);
- the sequencer's stage valid not cleared by the core reset
  (``fwd_seq.sv:340``), the loader's ``code`` register reset
  (``fwd_unpack.sv:509``), a ``tr_we`` constant (``:582``) and the product
  register enable (``:598``).

No test was added for them in this release; they stay open (release notes,
1.6). The 12 hand-made mutants of the new logic (``tests/eco2/mutants.sh``)
were all caught. Written as the sign-off's faults, ``signoff run ... --only
faults`` on the copy caught 12 of 12 in 5 min 12 s, for example ``reset_lost
| caught by bench:run/test=batches,seed=5: ... STATUS reads 00000010 at core
cycle 7122, PROFILE_VALID must be 0``.
