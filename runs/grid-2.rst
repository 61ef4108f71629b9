grid-2: power grid of the dense derivative
==========================================

On the dense die (199.206 by 142.290 um) release 1.0's bump array leaves 12
VDD bumps and only 6 VSS bumps, against 15 and 12. With release 1.0's grid
the first dense placement (run ``dense-1``, ``3_place.odb`` with SHA-256
``b86795ee...a804``) drops 7.73 mV on VDD and 11.59 mV on VSS. The grid may
take 10.5 mV, three quarters of the 14.0 mV limit, and the rest is the reserve
for the change between a placement and the final netlist, so VSS needs a
denser grid.

Method
------

The estimate is the flow's own ``analyze_power_grid`` with the feed points of
``scripts/power_sources.tcl``, each a 2 um square on its M9 strap, and M8 and
M9 at 0.401 ohm per square. The instance power is release 1.2's final power
from its sign-off, with the fixed memory power of the limits added (73.76 mW).
Release 1.2 and the derivative have the same synthesized netlist, so every
synthesized cell and every macro takes its own power by name. Buffers that the
resizer numbers are not the same buffers in another netlist, so their 1.64 mW
is shared equally among the resizer's buffers of the placement. The 5.20 mW of
instances that a placement lacks (clock tree, hold cells) is shared equally
among the 7,048 registers. This mapping was preferred to
``scripts/power_estimate.tcl`` on the placement, because that script reports
totals by group only, and a placement has no clock tree to give power to. The
drop was split along the path, as in run ``grid-1``, by running again with M8,
M9 and V8 at no resistance, and then with everything from V4 up.

The method was checked on release 1.2's ``6_final.odb`` with
``signoff/fwd_engine.sources.toml``. With the final power it repeats the
sign-off to within 1 uV at every one of the 198,141 pins:

.. code-block:: text

   Net              : VDD  Worstcase IR drop: 7.23e-03 V  Percentage drop  : 1.03 %
   Net              : VSS  Worstcase IR drop: 8.84e-03 V  Percentage drop  : 1.26 %

On release 1.2's ``3_place.odb``, with the power mapped as above, it gives
6.01 mV on VDD and 8.75 mV on VSS. The estimate from a placement therefore
reads 1.22 mV low on VDD and 0.09 mV low on VSS. The final's worst VDD pins are
two clock buffers (``clkbuf_leaf_26_u_lane0.pipe_clk`` and
``clkbuf_1_0_0_u_row.pipe_clk``) that the clock tree placed at the end of a
rail beside the keep-out, where the rails alone take 2.8 mV. A placement has
no such cells. At pins that both databases hold, the placement's figure lies
between 3.1 mV below and 2.3 mV above the final's, because the power of the
clock tree and the hold cells is spread over the registers instead.

Change
------

The straps on M8 and M9 stay 2.0 um wide, on a 6.0 um pitch for each rail
with 1.0 um between VDD and VSS (were 7.2 um and 1.6 um). That is the densest
pitch at which 2.0 um straps keep the 1.0 um wide-metal spacing. Each rail's
mesh is then 1.20 ohm per square against 1.44. The change is two lines in the
``# pdn`` block of ``flow/dense/settings.tcl`` (``pdn(mesh_spacing)`` and
``pdn(mesh_pitch)``). ``flow/settings.tcl`` and ``flow/scripts/pdn.tcl`` are
unchanged, so releases 1.0 to 1.2 are untouched.

``flow/scripts/pdn.tcl`` ran with ``flow/dense/settings.tcl`` on a copy of the
dense ``2_1_floorplan.odb``, once before the change, giving a database equal
byte for byte to the build's ``2_2_pdn.odb``, and once after it (1.5 min, no
PDN warning, ``check_power_grid`` connected on both nets).
``signoff/fwd_engine_dense.sources.toml`` was generated from the new database.
``scripts/power_sources.tcl`` reads ``flow/settings.tcl``, which is right for
this build, because it takes only the kit and ``pdn(supply_layer)`` from the
settings and finds the straps in the database. There are 36 VDD and 18 VSS
feed points, the VDD ones on the straps at x = 24.08, 72.08, 126.08 and
174.08 um and the VSS ones at x = 51.08, 99.08 and 147.08 um. For the estimate
the grid was built in the same way on a copy of ``3_place.odb`` without its
grid. That copy's supply shapes are equal to those of the floorplan copy, and
before the change they were equal to the placement's own.

Evaluation
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's grid
     - new grid
   * - VDD worst drop
     - 7.73 mV, 1.10%, ``u_prev_i.u_macro``
     - 6.80 mV, 0.97%, ``u_prev_i.u_macro``
   * - VSS worst drop
     - 11.59 mV, 1.66%, ``u_trans1.u_macro``
     - 7.86 mV, 1.12%, ``u_trans1.u_macro``
   * - VDD at its worst pin: mesh / M5 to M7 / rails
     - 5.25 / 2.18 / 0.30 mV
     - 4.51 / 1.99 / 0.30 mV
   * - VSS at its worst pin: mesh / M5 to M7 / rails
     - 10.51 / 1.08 / 0.00 mV
     - 6.79 / 1.06 / 0.00 mV
   * - worst standard cell, VDD / VSS
     - 5.80 / 11.43 mV
     - 5.15 / 7.76 mV
   * - mean drop of the pins, VDD / VSS
     - 3.14 / 7.40 mV
     - 2.43 / 4.12 mV
   * - least drop of any pin on VSS
     - 4.10 mV
     - 1.18 mV
   * - M8 to M9 vias, VDD / VSS
     - 513 / 560
     - 759 / 792

The mesh is most of the VSS drop. A VSS bump carries 17.6 mA, twice its
share on release 1.0's die, and ``u_trans1`` in the south-east corner is
41 um from the nearest VSS bump at (150, 50) um. The least VSS drop of any pin
shows a second cause. On the old grid the VSS feed points lay 2.1 to 3.5 um
from the nearest M8 VSS strap, so their current ran along the M9 strap first.
On the new grid the pitch equals the 6 um between a pad's feed points, and
every VSS feed point lies within 1.1 um of an M8 VSS strap. With the VSS feed
points moved 4.08 um north, midway between two M8 straps of their rail, the
new grid drops 10.1 mV on VSS (and 6.87 mV on VDD with the VDD feed points
moved 2.08 um). That is still under 10.5 mV, but the figure depends on the
bump array.

With the error seen on release 1.2 added (1.22 mV on VDD, 0.09 mV on VSS),
the derivative's final layout should drop about 8.0 mV on each rail, 57% of
the limit.

Not checked
-----------

* The sign-off's ir check has not run. The derivative has no routed layout
  yet, and the figures above are the flow's analysis of a placement.
* The placement was made on the old grid. The change is confined to M8, M9
  and the V7 and V8 vias on the straps, which neither placement nor signal
  routing uses, but the dense build's pdn and later stages run again because
  their settings changed.
* DRC of the new straps and vias is unchecked. The 1.0 um between 2.0 um
  straps is exactly the LEF's wide-metal spacing.
* The power is release 1.2's. The derivative's own clock tree and hold cells
  will differ, and on release 1.2 they were the main cause of the error.
* Current density is not judged (ASAP7 has no limits).
