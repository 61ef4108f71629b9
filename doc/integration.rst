Integration notes
=================

The engine is a flat hard block with two asynchronous clock domains, seven SRAM
macros inside, signal routing on M1 to M7 and its supply pins on M9. The chip
places 128 copies. This page collects what the chip integrator needs beyond
the interface specification.

Placement at the top
--------------------

The input stream enters on the west edge, where the dispatcher abuts the
block. The score stream leaves on the east edge towards the collector at the
row's far end. The APB port and ``pclk`` are on the south edge. ``scan_in``
and ``scan_en`` are on the west edge and ``scan_out`` on the east edge, so a
row of engines can chain their scan ports from west to east.

The block keeps a 15 by 15 um opening, centred 40% in from its west edge on its
horizontal centre line, free of cells and of wiring on M1 to M4. The process
and droop monitor of the chip is placed there.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget inside the block
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - ``core_clk``
     - 500 ps input delay and 500 ps output delay are left to the dispatcher
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - ``core_clk``
     - 625 ps each way are left to the collector
   * - ``s_apb_*``
     - ``pclk``
     - 2.25 ns each way
   * - every port in ``shift``
     - both clocks at 100 MHz
     - 4 ns each way

The delays count from the mean clock arrival at the block's port registers.
Every port is registered next to its edge, so the handshake outputs change only
on a clock edge.

Resets
------

``core_rst_n`` and ``presetn`` may be driven from any source, asynchronously.
Each is synchronized inside the block for both assertion and release and must
be held low for at least four cycles of its own clock. The interface
specification gives what each reset does at each port.

Test
----

In ``shift`` mode the tester drives ``core_clk`` and ``pclk`` at 100 MHz with
``scan_en`` at 1. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
The scan flip-flops have only an inverting output, so each chain inverts the
data at every stage.

Chain 0 starts with the 45 ``pclk`` flip-flops near the south edge and passes
a lockup latch on ``pclk`` before its ``core_clk`` part, so ``scan_in[0]`` is
timed on ``pclk`` and every other scan port on ``core_clk``. The chains are
balanced to within one flip-flop, and their lengths are printed by the floorplan
check and the scan shift simulation of each build. The tester pulses both
clocks together in every shift cycle, so the latch holds the last ``pclk`` bit
while ``core_clk`` takes it.
