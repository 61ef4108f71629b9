cts-1: clock trees and the start of routing
===========================================

The ``cts`` and ``route`` stages ran on the placed database of ``place-2``
(flow at commit 3aa30d7), with six threads. Both clock trees were
built, with the SRAM clock pins taken off the clock net before the tree and
joined to the leaf net of the nearest ungated flip-flop afterwards, and the
constraints were read again once the tree existed.

.. code-block:: text

   core_clk slow: mean latency 362.1 ps, registers -48.5 to +33.5 ps from it
   core_clk fast: mean latency 223.1 ps, registers -29.2 to +17.4 ps from it
   cells 88267, slvt 16767 (19.0%)
   slow: setup wns 33.4 tns 0.0, hold wns 17.7 tns 0.0 ps
   fast: setup wns 373.8 tns 0.0, hold wns 8.6 tns 0.0 ps

The first route run stopped at its own timing gate. Parasitics from the global
routes made the worst row-unit path (``u_row.mark[13]`` to
``carry2_state[0][2]``) 145 ps slower than the placement estimate, and the
tree added about 64 ps of skew on it:

.. code-block:: text

   0* | ... | -116.085 | ... | u_row.carry2_state\[0\]\[2\]/D
   final | ... | 23.715 | ... | u_row.c_state\[1\]\[0\]/D

Repair against the global routes (26 resizes, 3 buffers) brought SS setup to
+25.7 ps and the worst hold of both corners to +9.5 ps, with no overflow, and
detailed routing started. It had not finished when this record was written,
so there is no router violation count, GDS or sign-off result from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - after the tree
     - after global-route repair
   * - cells
     - 78,677
     - 88,267
     - 88,420
   * - SS setup WNS (ps)
     - +83.1 (ideal clocks)
     - +33.4
     - +25.7
   * - worst hold (ps)
     - +25.6 (ideal clocks)
     - +8.6 (FF)
     - +9.5
   * - SLVT share
     - 21.1%
     - 19.0%
     - not read
   * - utilization
     - 53%
     - 55%
     - not read

Left open: 7,747 hold buffers came in at the tree, mostly on scan shift paths
at FF. After the tree, ``scan_en`` is timed from the registers' mean clock
arrival by the flow scripts, not by the committed SDC, which sign-off reads.
The core_clk register spread of -48.5 ps at SS is within 5% of the period but
not within 30 ps; whether the registers on port paths meet the sign-off's
window has not been measured. The scan chains are still unbalanced.
