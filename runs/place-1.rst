place-1: first placement of the full design
===========================================

The full RTL at commit d45d37a was synthesized (80,754 cells), floorplanned,
given its power grid and placed with timing-driven global placement, repair
and detailed placement. Timing at SS closed with ideal clocks:

.. code-block:: text

   worst slack max 70.6
   tns max 0.0
   70.6 20 u_row.mark[13]/QN u_row.carry2_state[0][18]/D

The floorplan check failed on the placed database:

.. code-block:: text

   fail: 4536 supply pins unconnected
   fail: chain 3: 2 successors after 992 flops
   fail: 5 scan chains reach their outputs, 8 expected
   fail: 995 scan flops on no chain
   floorplan check FAILED: 6 failed, 832 passed

The supply pins belonged to buffers and resized cells that repair added after
the last ``global_connect``, so the placement script now runs
``global_connect`` after repair. The chain faults showed three chains
splitting and 995 scan flip-flops on no chain. The stitching was rewritten to
cut the ``core_clk`` flip-flops into seven bands from south to north and to
put the ``pclk`` flip-flops on chain 7, after which every chain reaches its
output (run ``place-2``). The first cause of the split was not analysed
further.
