gap-1: global-route estimates against extracted parasitics on route-3
======================================================================

The route stage repairs on parasitics estimated from the global routes, and
the sign-off times parasitics extracted from the routed wires. On route-3 the
two disagreed enough to leave a hold miss and slew misses that nothing after
the route stage could see or repair. This run measures the gap on one
database so that the route stage's margins can be set from it.

``scripts/parasitics_gap.tcl`` ran twice on the ECO database of route-3
(``5_eco.odb``, the routed database with no swap made), at commit 45e5c16 with
the constraint order of this change: once on global routes made afresh with the
route stage's layer settings and ``estimate_parasitics -global_routing``, once
on the extracted ``5_route.spef``. Both sessions read the constraints after the
parasitics, as the sign-off does, and hold ``scan_en`` low. Each wrote the setup
and hold slack of every register and memory input (22,807 pins) and the slew of
every cell input over 100 ps. The two sessions reproduce the route stage and
finish stage figures of route-3: setup +23.5 ps and hold -2.3 ps on the
estimates, setup +45.2 ps on the extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - extracted
     - gap
   * - worst setup slack
     - +23.5 ps
     - +45.2 ps
     - extraction better by 22.5 ps at the median of pins under 100 ps, worse by 14.0 ps at the worst
   * - worst hold slack
     - -2.3 ps
     - -8.2 ps (``u_lane1.ii2[3]/SI``)
     - extraction worse by 15.8 ps at the worst pin, 6.4 ps at the 1st percentile, 0.6 ps at the median (12,544 pins under 60 ps)
   * - slew over 320 ps, cell inputs
     - 24 pins
     - 35 pins
     - extracted over estimated: 1.10 at the median, 1.32 at the 95th percentile, 1.56 at the worst (1,482 pins over 200 ps)

The pins with the largest hold gap are the first flip-flops of the scan chains
behind ``scan_in`` (``u_lane1.ii2[3]/SI`` at 15.8 ps, ``u_lane3.t_mm1[15]/SI`` at
15.5 ps) and memory inputs (``u_prev_i.u_macro/wdata_in[57]`` at 12.0 ps). On both
kinds the capture clock's estimated latency differs from the extracted one while
the launch side, a port or a flip-flop of another leaf, does not move with it.
Slews over the limit were already there on the estimates, and no repair of
design rules ran after global routing.

The route stage now repairs design rules and timing after global routing with
these margins (``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - from
   * - ``route(slew_margin)``, ``route(cap_margin)``
     - 25%
     - a limit of 320 ps / 1.32 = 242 ps on the estimates
   * - ``route(hold_margin)``
     - 16 ps
     - the worst hold gap, 15.8 ps
   * - ``route(setup_margin)``
     - 20 ps, unchanged
     - the worst setup gap, 14.0 ps

Capacitance was not written by the script, so its margin follows the slew's. The
gap was measured on one database only, and the margins are checked again by the
closing run.
