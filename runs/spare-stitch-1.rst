spare-stitch-1: a spare flip-flop stitched into a chain, on a copy of release 1.5
==================================================================================

``tests/spares/stitch.tcl`` took release 1.5's final database (``signoff-spare-1``)
and, in a copy, connected ``spare_g07_sdfh_0`` as the specification's section
on spare cells says a fix does: into one of the shortest chains, between the
nearest flip-flop of its clock and that flip-flop's successor, its SE on that
flip-flop's scan enable net. Only connections were changed; no wire was
drawn and nothing was routed, so this is a trial of the plan's stitching
rule and of the checks, not of a metal-only fix.

.. code-block:: text

   chains: 877, 877, 877, 878, 878, 878, 878, 878 flip-flops
   spare_g07_sdfh_0 into chain 2 after u_lane0.dm2\[4\], 9.5 um away, before u_lane0.dm3\[2\]

On the stitched copy the floorplan check and the scan shift check passed, and
the spare check failed on the spare that the fix took, and on nothing else:

.. code-block:: text

   scan chain 2: 878 flops
   scan: 75 spare flip-flops off the chains
   floorplan check passed: 844 items, 0 skipped
   scan_shift: 1198 shift cycles, 7022 flip-flops on 8 chains
   scan_shift: PASS on build/stitch/6_stitch.v in 43 s
   FAIL: spare_g07_sdfh_0/QN drives 1 loads on spare_stitch_2
   FAIL: spare_g07_sdfh_0/SE is on net1348, driven by 'load_slew1348', not on spare_g07_tielo
   FAIL: spare_g07_sdfh_0/SI is on u_lane0._2942_, driven by 'u_lane0.dm2\[4\]', not on spare_g07_tielo
   check_spares: FAIL, 3 misses

With ``STITCH_UNSTITCHED=1`` the same spare's output drives its group's first
inverter and stays off the chains, a spare taken and not stitched. Both chain
checks failed on it, as they must:

.. code-block:: text

   scan_shift: FAIL: 1 of 7022 scan flip-flops reach no scan_out
   fail: 1 scan flops on no chain
   floorplan check FAILED: 1 failed, 843 passed, 0 skipped

Not run: routing of the new connections, timing of the stitched shift path,
and the sign-off's frozen ``base_layers`` on a metal-only fix. After a fix
the spare check is expected to fail on each spare that the fix takes, so a
fix's own configuration must list those cells or check the rest alone.
