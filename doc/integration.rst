Bastrop-FWD engine integration
==============================

The engine is delivered as one flat hard block, ``fwd_engine``, of 229.554 by
164.7 um. It has two clock domains, seven SRAM macros inside, signal pins on
M4 and M5, signal routing on M1 to M7 and its supply pins on M9. The ports and their protocols are given in the interface specification
and the floorplan in the engine specification. This manual gives what the chip
needs to place, connect, time and test the block. Figures of the layout are
those of the final database of run ``route-3``.

Hand-off views
--------------

``make views`` writes the views of the final database into the build's
``views`` folder. For revision 1.1, ``make eco1-views`` writes the same set
from the ECO database into ``build/eco1/views``. Revision 1.1 changes the
register map alone (``ID`` and ``STATUS`` bit 3, interface specification), so
its abstract, pins, supplies, outline, keep-out and clock tree are those of
1.0, and its port timing is within the tolerance of the views check. The GDS
and SPEF carry no build time, so a rebuild gives the same bytes.

Release 1.2 is revision 1.1 laid out again for power and area, and ``make
lp-views`` writes its views into ``build/lp/views``. Its function, register
map and ``ID`` (0x46570101) are those of 1.1, and its boundary is 1.0's: the
sign-off holds outline, ports, pins and pin order to the 1.0 floorplan. The
chip takes it in place of 1.0 or 1.1 with no change at the block's edge.
Netlist, GDS, SPEF and the timing models are new. The abstract
(``fwd_engine.lef``) equals 1.0's byte for byte. The constraint files differ
from 1.0's only in the ``-reference_pin`` of their port delays, which names
the register clock pin at each clock's mean arrival in the new tree (for
example ``u_row.t_bm[10]/CLK`` in place of ``u_apb.batch_count[10]/CLK``);
every port, clock, delay value and exception is the same, and the pin lies
inside the block, so the chip's constraints need no change (run
``recovery-1``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``fwd_engine.gds``
     - layout, with the ASAP7 cells merged in
   * - ``fwd_engine.v``
     - netlist
   * - ``fwd_engine.lef``
     - abstract with outline, pins and obstructions
   * - ``fwd_engine.spef``
     - parasitics
   * - ``fwd_engine_func.sdc``, ``fwd_engine_shift.sdc``
     - constraints of both modes, written back by the timer with every port
       delay resolved against a register clock pin of the built tree
   * - ``fwd_engine_slow.lib``, ``fwd_engine_fast.lib``
     - late timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``fwd_engine_slow_early.lib``, ``fwd_engine_fast_early.lib``
     - early timing models at the same corners
   * - ``fwd_engine.png``
     - picture of the layout

Pins
----

Every signal pin is one 0.084 by 0.024 um shape that touches the outline. Pins
on the west and east edges are on M4, and pins on the south edge are on M5.
The north edge has no pins. The bits of a bus are not in order along the edge,
so the abstract gives the place of each bit.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span (um from the south-west corner)
   * - west
     - M4
     - ``core_rst_n``, ``s_axis_tdata[63:0]``, ``s_axis_tkeep[7:0]``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``scan_en``
     - y = 78.6 to 86.1
   * - west
     - M4
     - ``core_clk``, ``scan_in[7:0]``
     - y = 163.1 to 163.9
   * - east
     - M4
     - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``scan_out[7:0]``
     - y = 78.8 to 86.0
   * - south
     - M5
     - ``pclk``, ``presetn``, ``s_apb_psel``, ``s_apb_penable``,
       ``s_apb_pwrite``, ``s_apb_paddr[11:0]``, ``s_apb_pwdata[31:0]``,
       ``s_apb_prdata[31:0]``, ``s_apb_pready``, ``s_apb_pslverr``
     - x = 59.3 to 116.9
   * - top
     - M9
     - ``VDD``, ``VSS``
     - 11 straps each, from y = 1.071 to 163.629

``core_clk`` and ``pclk`` are marked as clock pins. The abstract obstructs M1
to M9 and the threshold-voltage implants over the whole outline, but leaves
the monitor keep-out open on M1 to M4 and on the implants.

Abutment
--------

The input dispatcher abuts the west edge and drives the input stream. The
score collector abuts the east edge and takes the score stream. The APB port
and ``pclk`` are reached from the south. Every port is registered next to its
edge, so the handshake outputs change only on a clock edge.

The constraints give each neighbour a budget of the clock period, counted from
the mean clock arrival at the block's registers. The hand-off constraints name
the register clock pin that stands for this mean. The budgets therefore hold
at the chip only when the neighbour's port registers are clocked at the same
time as the block's registers, that is with the block's clock tree latency
after the clock reaches the block's clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - neighbour's budget
     - block's share
   * - ``s_axis_*`` inputs
     - ``core_clk``
     - 500 ps for the dispatcher's clock to output and wire
     - 750 ps less 40 ps uncertainty
   * - ``s_axis_tready``
     - ``core_clk``
     - 500 ps for the dispatcher's wire and setup
     - 750 ps less 40 ps uncertainty
   * - ``m_axis_*`` outputs
     - ``core_clk``
     - 625 ps for the collector's wire and setup
     - 625 ps less 40 ps uncertainty
   * - ``m_axis_tready``
     - ``core_clk``
     - 625 ps for the collector's clock to output and wire
     - 625 ps less 40 ps uncertainty
   * - ``s_apb_*`` inputs and outputs
     - ``pclk``
     - 2,250 ps each way
     - 2,750 ps less 150 ps uncertainty
   * - ``scan_in[7:1]``, ``scan_out[7:0]``
     - ``core_clk``
     - 500 ps in, 625 ps out
     - the rest of the period
   * - ``scan_in[0]``
     - ``pclk``
     - 500 ps
     - the rest of the period

These are the ``func`` budgets. In ``shift`` every port has 4 ns of the 10 ns
period outside the block. The early budgets are 0 ps in both modes. A
neighbour's output can change right at the mean clock arrival, and the block's
outputs do not change before it. The constraints drive every input with a
BUFx4 cell and load every output with 5 fF.

Supply
------

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 2.0 um wide on a
7.2 um pitch for each rail, with 1.6 um between a VDD strap and the VSS strap
beside it. The grid carries the supply down through straps on M8 to M5 and
rails on M1 and M2, and each macro's M4 supply pins are joined to M5 straps
on a 1.08 um pitch over the macro. The chip connects to the M9 straps from
above. The block has no other supply and no power switch.

The static IR drop depends on where the chip feeds the straps, so the feed
points are a requirement on the integration. The analysis assumes ideal
supplies at bumps 50 um apart for each rail, with the VSS bumps offset from
the VDD bumps by 25 um in both directions, and each 16 um pad landing on the
nearest M9 strap of its rail and feeding it at three points 6 um apart. The
chip must place its bumps over the block at this pitch and offset or denser.
On this assumption the final layout drops 0.95% (6.64 mV) on VDD and 1.29%
(9.04 mV) on VSS at the typical corner (run ``signoff-6``), against the
block's budget of 2% per rail, and the worst point of VSS is the register file
``u_prev_i.u_macro`` on the centre line (x = 116 um), where the M8 and M9 mesh
takes about 6.4 mV (run ``grid-1``). The block uses the whole 2% budget, so any drop
between a bump and the M9 pad belongs to the chip's own budget. A sparser or
shifted bump array, or a missing bump near the centre line, was not analysed
and can take VSS over its limit.

Monitor keep-out
----------------

The block keeps a 15 by 15 um opening free of cells and of wiring on M1 to M4
for the chip's process and droop monitor. The opening is centred 40% of the
core width in from the core's west edge, on the horizontal centre line, and
spans x = 84.538 to 99.538 um and y = 74.85 to 89.85 um. The block's signal
and supply wiring on M5 to M9 passes over it. Note that the abstract leaves no
layer on which a wire can reach the opening from outside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty, setup and hold
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 40 ps and 10 ps
   * - ``pclk``
     - 5 ns, and two to eight ``core_clk`` periods
     - 10 ns
     - 150 ps and 10 ps

Each clock has a buffered tree inside the block, rooted at its pin. In
``func`` the two clocks are asynchronous, and every crossing between them ends
on a synchronizer or on data that waits for a synchronized handshake inside
the block. In ``shift`` they come from one source in phase, as given under
Test, and the uncertainty of a path between them grows by 500 ps.

``core_rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
inside the block for assertion and release. Each must be held low for at
least four cycles of its own clock, which is 5 ns of ``core_clk`` and 20 ns of
``pclk`` in ``func``. The constraints bound each reset input to one period of
its clock, without the clock latency and without a hold check. Either clock
may stop once both resets have taken hold. A snapshot read or ``CONTROL``
write then waits until ``core_clk`` runs.

Test
----

In ``shift`` mode ``scan_en`` is 1 and eight chains run from ``scan_in[7:0]``
to ``scan_out[7:0]``. The engine specification (section Clocks, resets, modes
and scan) states how the tester drives the clocks:

   In ``shift`` the tester drives ``core_clk`` and ``pclk`` from one clock
   source at 100 MHz, in phase, with the same period and the same edges
   (rising at 0 ns and falling at 5 ns of each 10 ns cycle). At the block's
   pins every edge of ``pclk`` must lie within 500 ps of the same edge of
   ``core_clk``, early or late, and the integration must hold this skew
   through the tester, board and package. The two clocks are then
   synchronous, so paths between them are timed at setup and hold, and the
   500 ps is added to the uncertainty of the capturing clock on those paths.

Chain 0 starts with the 45 ``pclk`` flip-flops and passes the lockup latch
``scan_lockup_0`` on ``pclk`` before its ``core_clk`` part, so ``scan_in[0]``
is timed on ``pclk`` and every other scan port on ``core_clk``. The latch
passes each bit on the falling edge of ``pclk``. In run
``closure-2`` chains 0 to 6 hold 879 flip-flops and chain 7 holds 880.
The scan flip-flops have only an inverting output, so a chain of 879 stages
inverts its data and a chain of 880 does not.

Timing models
-------------

The timing models describe the block in ``func`` mode at its pins, for a
static timer that places the block as one cell. Each corner has a late model
for max analysis and an early model for min analysis, which differ only in
their output delays, because a Liberty arc has one delay for both analyses.
In OpenSTA, for example:

.. code-block:: tcl

   read_liberty -max fwd_engine_slow.lib
   read_liberty -min fwd_engine_slow_early.lib

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - ``s_axis_*`` inputs, ``m_axis_tready``, ``scan_in[7:1]``
     - setup and hold to the rising edge of ``core_clk``
   * - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``, ``s_apb_paddr``,
       ``s_apb_pwdata``, ``scan_in[0]``
     - setup and hold to the rising edge of ``pclk``, on the bits that reach a
       register
   * - ``core_rst_n``, ``presetn``
     - setup to the rising edge of their clock, with the clock latency left
       out as in the constraints' bound, and no hold
   * - ``m_axis_*`` outputs, ``s_axis_tready``, ``scan_out``
     - delay from the rising edge of ``core_clk``, against the load
   * - ``s_apb_prdata``, ``s_apb_pready``, ``s_apb_pslverr``
     - delay from the rising edge of ``pclk``, against the load
   * - ``VDD``, ``VSS``
     - supply pins at the corner's voltage

Setup and hold values count from the clock edge at the block's clock pin, so
they contain the clock tree latency. Every value and every output delay
contains the constraints' derates, 5% on cells and wires and 10% on the
memories, so the chip times the block's instance without a further derate.
The clock uncertainty is not in the models and is the chip's to apply. Each
input's pin capacitance is the whole capacitance of its net inside the block.
The driving cell of the constraints is not in the models, because the chip
computes its own driver's delay into that capacitance.

The models leave out:

* the ``shift`` mode, and ``scan_en``, which is held at 0 in ``func``
* any dependence on the input transition, because the setup and hold values
  were taken with an ideal transition at the data and clock pins, and the
  output delays depend on the load only
* the paths inside the block, the clock crossings among them
* the clock tree latency as a figure of its own, except in the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which are nominal
  and carry no derate
* power, leakage, noise and design-rule limits on the pins

A check of the project times each model in a session of its own and compares
it with the block's timing at the same corner: setup and hold at every input,
and the latest and earliest arrival at every output, with input and output
delays of 0 ps, the constraints' clock uncertainty, reset bounds and 5 fF
load, and no driving cell. A figure that differs by more than 3 ps fails the
check. On the final database of run ``closure-2`` (``make signoff`` of run
``signoff-6``) each of the 414 figures of each model agrees with the block's
within 0.05 ps. The worst figures of each group follow, in ps from the clock edge at the block's clock pin, with the
clock uncertainty included.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS
     - FF
   * - ``s_axis_*`` inputs
     - setup, hold
     - 185.4, 221.3
     - 88.0, 164.6
   * - ``m_axis_tready``
     - setup, hold
     - 235.3, 204.7
     - 130.6, 157.8
   * - ``s_apb_*`` inputs
     - setup, hold
     - 517.0, 8.1
     - 342.3, 14.0
   * - ``scan_in``
     - setup, hold
     - 304.5, 284.8
     - 256.2, 180.5
   * - ``core_rst_n``, ``presetn``
     - setup
     - 33.0
     - 16.8
   * - ``m_axis_*`` outputs
     - latest, earliest arrival
     - 518.5, 401.6
     - 312.2, 247.1
   * - ``s_axis_tready``
     - latest, earliest arrival
     - 492.7, 423.4
     - 295.5, 258.2
   * - ``s_apb_*`` outputs
     - latest, earliest arrival
     - 208.5, 158.1
     - 112.5, 86.7
   * - ``scan_out``
     - latest, earliest arrival
     - 557.7, 407.7
     - 328.5, 246.2

The spread between the latest and the earliest arrival at the ``m_axis_*``
outputs (117 ps at SS) is what a timer that reads the late model alone for hold
analysis would miss at the collector.

Parasitics
----------

The SPEF holds the parasitics of the final database, extracted by OpenRCX
with the one set of extraction rules of the ASAP7 kit. The rules describe
nominal wires, so the same SPEF serves SS and FF, and the models of both
corners rest on it. Nets are named through a name map, times are in ns,
capacitance in pF and resistance in ohm, and pin capacitance is not included.
The sign-off extracts its own parasitics with the same rules.

Dense derivative (release 1.3)
------------------------------

Release 1.3 (``fwd_engine_dense``) is revision 1.1's logic in a die a quarter
smaller, 199.206 by 142.290 um (28,345.0 um2) against 229.554 by 164.700 um.
``make dense-views`` writes its views into ``build/dense/views``, the same
set as 1.0's, with an abstract of the new outline. Its function, register
map and ``ID`` are 1.1's. The ports are 1.0's, on the same edges in the same
order and with the same spacing, and the sign-off holds ports and pin order
to the 1.0 floorplan. Each edge's pins moved as one block, so the chip's
routes to the block move with them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span in 1.0 (um)
     - span in 1.3 (um)
   * - west
     - the input stream, ``core_rst_n``, ``scan_en``
     - y = 78.6 to 86.1
     - y = 56.2 to 63.7
   * - west
     - ``core_clk``, ``scan_in[7:0]``
     - y = 163.1 to 163.9
     - y = 140.7 to 141.5
   * - east
     - the score stream, ``scan_out[7:0]``
     - y = 78.8 to 86.0
     - y = 56.4 to 63.6
   * - south
     - ``pclk``, ``presetn``, the APB port
     - x = 59.3 to 116.9
     - x = 44.1 to 101.7

The west and east pins moved 22.416 um down, keeping their distance from the
north edge, and the south pins 15.168 um west, keeping their distance from
the vertical centre line. The monitor keep-out is centred 40% of the new core
width in from the core's west edge on the horizontal centre line, at
x = 72.398 to 87.398 um and y = 63.645 to 78.645 um.

The supply pins are the M9 straps of the dense grid, 2.0 um wide on a 6.0 um
pitch for each rail, with 1.0 um between a VDD strap and the VSS strap beside
it. The feed points assume release 1.0's bump array, 50 um apart for each
rail with VSS offset by 25 um, which over the dense die gives 12 VDD bumps
and 6 VSS bumps, the fewest that any position of the array can give. The
feed points lie on the VDD straps at x = 24.08, 72.08, 126.08 and
174.08 um and the VSS straps at x = 51.08, 99.08 and 147.08 um
(``signoff/fwd_engine_dense.sources.toml``). Each VSS bump carries about
17.6 mA, twice its share over 1.0, so a missing VSS bump over the block is
not allowed for. On this assumption the final layout drops 0.98% (6.86 mV) on
VDD and 1.21% (8.45 mV) on VSS at the typical corner (run
``release-5``).

At the chip, an engine takes 0.750 of 1.0's area. Rows of engines are
142.290 um high in place of 164.700 um, and an engine is 199.206 um wide in
place of 229.554 um, so 128 engines take 3.628 mm2 in place of 4.839 mm2, a
saving of 1.211 mm2. The input dispatcher and the score collector abut the
west and east edges as before, over the new pin spans above.

Speed grade (release 1.4)
-------------------------

Release 1.4 (``fwd_engine_fast``) is revision 1.1 closed with ``core_clk``
at 1.111 ns (900 MHz) at SS, in release 1.0's outline. It replaces release
1.1 at the chip as a drop-in. Its ports, pin places, pin order, outline,
supply straps, keep-out and layers are release 1.0's, and the sign-off holds
ports, pins, pin order and outline to the 1.0 floorplan. Its function,
register map and ``ID`` are 1.1's, and ``make fast-views`` writes the same
set of views as 1.0's into ``build/fast/views``, timed at the new period.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.4
   * - ``core_clk`` at SS
     - 1.25 ns (800 MHz)
     - 1.111 ns (900 MHz)
   * - ``pclk``, scan shift, port budgets
     - 5 ns, 100 MHz, west 500 ps, east 625 ps, APB 2.25 ns
     - unchanged
   * - throughput, one engine
     - 3.5795 cells a cycle, 2.864 x 10^9 cells/s
     - 3.5795 cells a cycle, 3.222 x 10^9 cells/s
   * - throughput, 128 engines
     - 366.6 x 10^9 cells/s
     - 412.4 x 10^9 cells/s
   * - workload power, one engine
     - 76.05 mW
     - 83.06 mW
   * - workload power, 128 engines
     - 9.73 W
     - 10.63 W
   * - supply current at 0.7 V, one engine
     - 108.6 mA a rail
     - 118.7 mA a rail
   * - current a bump (15 VDD, 12 VSS bumps over the block)
     - 7.2 mA VDD, 9.1 mA VSS
     - 7.9 mA VDD, 9.9 mA VSS
   * - static IR drop at TT, VDD / VSS
     - 0.95% / 1.29%
     - 1.01% / 1.42%, macro power scaled by 9/8

At the chip, 1.4 changes the clock, the timing models and the supply current.
The core clock source must give 1.111 ns with the same 40 ps of setup and
10 ps of hold uncertainty, and the chip's timing must use 1.4's Liberty
views, whose arcs are timed at the new period. Every bump carries 9% more current, so the chip's own drop from a bump to
the M9 pad grows with it. Figures are those of run ``signoff-fast-1``. The dispatcher and the collector keep their budgets in ps, so their
logic and wire must fit the same 500 and 625 ps in a cycle 139 ps shorter.

Spare cells (release 1.5)
-------------------------

Release 1.5 (``fwd_engine_spare``) is release 1.4 with 38 groups of spare
cells in its base layers (specification, Spare cells). It replaces release
1.4 at the chip as a drop-in. Its ports, pin places, pin order, outline,
supply straps, keep-out, layers and abstract are release 1.4's, and its
function, register map and ``ID`` are revision 1.1's. ``make spare-views``
writes the same views as 1.4's into ``build/spare/views``, timed at 1.111 ns,
and the sign-off adds the spare list ``fwd_engine_spares.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - ``core_clk``, ``pclk``, scan shift, port budgets
     - 1.111 ns, 5 ns, 100 MHz, west 500 ps, east 625 ps, APB 2.25 ns
     - unchanged
   * - abstract, constraints views
     - ``fwd_engine.lef``, ``fwd_engine_func.sdc``, ``fwd_engine_shift.sdc``
     - byte-equal to release 1.4's
   * - workload power, one engine
     - 83.06 mW
     - 83.18 mW
   * - of it leakage
     - 1.033 mW
     - 1.036 mW
   * - workload power, 128 engines
     - 10.63 W
     - 10.65 W
   * - supply current at 0.7 V, one engine
     - 118.7 mA a rail
     - 118.8 mA a rail
   * - static IR drop at TT, VDD / VSS
     - 1.01% / 1.42%
     - 1.02% / 1.42%
   * - setup at SS, hold at FF
     - +11.3 ps, +5.2 ps
     - +10.8 ps, +3.9 ps
   * - spare cells
     - none
     - 1,068 in 38 groups, 129.79 um2, of them 76 scan flip-flops off the
       chains

At the chip nothing changes at the boundary. Power grows by 0.12 mW an
engine, most of it on the spare flip-flops' clock pins, and leakage by
0.003 mW. The Liberty views are 1.5's own, since every path of the block was
laid out again, and the chip's timing must use them. Figures are those of
run ``signoff-spare-1``.

A fix that uses the spares starts from the spare list, which gives each
spare's kind, name, group, unit, place, orientation and clock leaf. It moves
spare inputs from the tie nets to the nets that it taps, connects spare
outputs to their loads, and for a new state bit stitches the spare
flip-flop into a shortest scan chain (specification, Spare cells), by wires
and vias alone. The cells, their places and the fill stay those of release
1.5, which the sign-off's frozen key ``base_layers`` holds against release
1.5's final database, and the new views replace 1.5's at the chip.

Revision 1.2 by metal alone (release 1.6)
-----------------------------------------

Release 1.6 (``fwd_engine_eco2``) is revision 1.2 made on release 1.5's final
database by rewiring 13 of its spare cells (specification, ECO 2). It
replaces release 1.5 at the chip as a drop-in. Its ports, pin places, pin
order, outline, supply straps, keep-out and every cell, place and fill cell
are release 1.5's, and ``make eco2-views`` writes the same views as 1.5's
into ``build/eco2/views``. The sign-off adds the list of spares left,
``fwd_engine_spares.txt``, from which a later fix starts, and the mask list,
``fwd_engine_masks.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - ``core_clk``, ``pclk``, scan shift, port budgets
     - 1.111 ns, 5 ns, 100 MHz, west 500 ps, east 625 ps, APB 2.25 ns
     - unchanged
   * - abstract, constraints views
     - ``fwd_engine.lef``, ``fwd_engine_func.sdc``, ``fwd_engine_shift.sdc``
     - byte-equal to release 1.5's
   * - Liberty views, netlist, parasitics, GDS
     - release 1.5's
     - new, to be used at the chip
   * - workload power, one engine, of it leakage
     - 83.18 mW, 1.036 mW
     - 83.18 mW, 1.036 mW
   * - static IR drop at TT, VDD / VSS
     - 1.02% / 1.42%
     - 1.02% / 1.42%
   * - setup at SS, hold at FF
     - +10.8 ps, +3.9 ps
     - +10.8 ps, +4.1 ps
   * - masks
     - -
     - M1 to M6 and V1 to V5 change; every layer below M1 is release 1.5's

Figures are those of run ``signoff-eco2-1``. The Liberty views differ from
1.5's by the new paths and the rerouted nets, so the chip's timing must use
1.6's.

Software sees two changes (interface specification, APB registers): ``ID``
reads 0x46570102, and ``STATUS`` bit 4 is ``PROFILE_VALID``. After sending a
profile, software reads ``STATUS`` until busy is 0 and then takes
``PROFILE_VALID`` 1 as a complete load and 0 as a load to send again. A bad
load no longer needs a reset, a reload and a ``CONTROL`` clear to be told
apart from a good one, and the bit is not sticky, so a complete load after a
bad one sets it. Software written for 1.1 that ignores bit 4 of ``STATUS``
and the low byte of ``ID`` works unchanged.

The fix changes metal masks alone. The masks that differ from release 1.5's
are listed, with their counts of differing shapes, in
``fwd_engine_masks.txt``; every layer below M1 is unchanged, which the mask
list checks. The base masks of release 1.5 serve release 1.6.

Scan stays eight chains with one lockup latch. The new flip-flop joins chain
1 after ``u_unpack.profile_w[0]``, so chain 1 grows from 877 to 878 flip-flops
and passes its data without inversion. In release 1.6 chains 0 and 2 hold 877
flip-flops and invert their data, and chains 1 and 3 to 7 hold 878 and do
not. A tester's patterns for chain 1 change with it.


Revision 1.3 by metal alone (release 1.7)
-----------------------------------------

Release 1.7 (``fwd_engine_eco3``) is revision 1.3 made on release 1.6's final
database by rewiring six more spare cells and returning one (specification,
ECO 3). It replaces release 1.6 at the chip as a drop-in, with release 1.6's
ports, pin places, pin order, outline, supply straps, keep-out, cells, places
and fill cells, and ``make eco3-views`` writes its views into
``build/eco3/views``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - ``core_clk``, ``pclk``, scan shift, port budgets
     - 1.111 ns, 5 ns, 100 MHz, west 500 ps, east 625 ps, APB 2.25 ns
     - unchanged
   * - abstract, constraints views
     - ``fwd_engine.lef``, ``fwd_engine_func.sdc``, ``fwd_engine_shift.sdc``
     - byte-equal to release 1.6's
   * - Liberty views, netlist, parasitics, GDS
     - release 1.6's
     - new, to be used at the chip
   * - workload power, one engine, of it leakage
     - 83.18 mW, 1.036 mW
     - 83.18 mW, 1.036 mW
   * - static IR drop at TT, VDD / VSS
     - 1.02% / 1.42%
     - 1.02% / 1.42%
   * - setup at SS, hold at FF
     - +10.8 ps, +4.1 ps
     - +10.8 ps, +4.1 ps
   * - masks
     - M1 to M6 and V1 to V5 against release 1.5
     - M1 to M6 and V1 to V5 against release 1.6; every layer below M1 is release 1.6's

Figures are those of run ``signoff-eco3-1``. ``s_apb_penable`` now has a load,
a spare buffer 18.5 um from its pin.

Software sees ``ID`` read 0x46570103, and nothing else from a compliant APB
master. A master that drops a snapshot read or ``CONTROL`` write while
``presetn`` falls and at once starts another transfer now gets that transfer
completed by the rules with its own data, where releases 1.0 to 1.6 could
complete it at once with the dropped transfer's data (interface
specification, Requests that meet). A dropped ``CONTROL`` clear takes effect
only if its request rose before the drop, so software that drops transfers at
a reset repeats them.

Scan is release 1.6's: eight chains with one lockup latch, chains 0 and 2 of
877 flip-flops inverting and chains 1 and 3 to 7 of 878 not.


Estimates
---------

The SRAM macros have a typical view only. The constraints derate their delays
by 10% early and late at every corner in place of the missing SS and FF views.
Every figure that rests on the macros is therefore an estimate. This covers
the timing of every path into or out of a macro and the power. It covers the
Liberty models as well. No path behind a figure of the models passes a macro,
but the clock trees in their figures also drive the macros' clock pins, whose
load comes from the typical view.
