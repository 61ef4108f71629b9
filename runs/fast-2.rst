fast-2: register copies for the operand selects, stopped at the route stage's clock slew gate
==============================================================================================

The first attempt at the groups of run ``fast-1`` at their cause, in the
RTL. A patch on revision 1.1 (kept as ``runs/fast-2.patch``; not applied by
the build) adds ``rtl/fwd_copy.sv``, a one-bit register, and 26 instances
of it: in the row unit, one copy of ``mark[11]`` to ``mark[15]`` for each
operand multiplexer of the shared adders and multipliers (17) and four of
``mark_slot[10]`` for the slot-state selects; in the sequencer, two copies
of ``stage[1].init`` for the row unit's beta multiplier and one copy of
``stage[4].start`` for each lane. A copy has its original's clock, reset
and data input, so it equals the original from the first edge of its
clock. Synthesis merges equal flip-flops inside a module, so each copy is a
module instance of its own, and the flow's synthesis flattens after
mapping with no merge after it. The build ran in a scratch clone at
3980fc9 with the patch, 8 threads, route stage 14.

Function
--------

The sign-off's lock, design, bench, coverage and mutant checks passed on
the patched sources (``signoff run signoff/fwd_engine_fast.toml --only
lock,design,bench,coverage,mutants``): 16 of 16 bench runs at 3.5795 cells
per cycle, and 50 of 53 drawn mutants caught, 2 equivalent and 1 set aside
by rule, a copy's inverted output among those caught. A one-reviewer
review of the patch found that the new file was missing from the fast
build's file lists (fixed in the trial), that ``stage[7].start`` has the
same shape as ``stage[4].start`` and got no copy, and that the copies stay
apart only because synthesis never merges after flattening. A Yosys proof
of the patched RTL against revision 1.1, in which ``opt_merge`` folds each
copy into the register it copies and every register and black box is cut
into ports, proved 50,844 of 50,844 matched net bits in 282 s with the
register lists equal, and failed on a patch with one copy fed from the
wrong stage (43 bits unproven). Its script is not committed, since the
patch is not applied.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - fast-1
     - fast-2
   * - synthesized area
     - 9,143.8 um2
     - 9,166.8 um2 (26 flip-flops more)
   * - placement, ideal clocks
     - +6.0 ps
     - +45.7 ps
   * - tree stage, after its repair
     - +4.1 ps
     - +0.5 ps
   * - tree database on a global route, before repair: worst, endpoints
       under 55 ps, total under 55 ps
     - -45.9 ps, 482, -10.1 ns
     - -58.1 ps, 615, -8.7 ns
   * - route stage's global route after repair, hold repair included
     - +5.6 ps
     - +19.0 ps

The copies took 40 ps off the row unit's worst path at placement. At the
tree, the worst path moved to the sequencer's ``stage[7].start``, which
fans out to the four lanes' end and delete adders: -58.1 ps to
``u_lane0.dd7[12]``, with 128 endpoints under 55 ps over the lanes, where
``fast-1`` read +42.7 ps on the same field. Sequencer placement moves this
field's paths by tens of ps between builds.

Stop
----

The route stage stopped before detailed routing:

.. code-block:: text

   global route: setup wns 19.0 ps (slow), hold wns 12.0 ps, 0 slew and 0 capacitance misses
   clock pin slew at most 66.0 ps, at u_row.u_odd_sel11[0].q$_SDFF_PP0_/CLK
   Error: route.tcl, 54 clock pin slew 66.0 ps at u_row.u_odd_sel11[0].q$_SDFF_PP0_/CLK over 55.0 ps

The markers' gated clock ``u_row.mark_clk`` now has 24 flip-flops and the
tree builder gave it two leaves. The copies went to their multiplexers, five
of them east of the register-file column (x = 122 to 127 um) while the leaf
buffer stands west of it at x = 108 um, so that leaf's wire runs round the
column's end. The flow moves a sink that a macro cuts off from its leaf to
the nearest leaf of the same clock on its own side, but a gated clock with
two leaves has none on the east side. The tree stage's placement estimate
read 42.5 ps at worst. A next attempt needs a leaf on each side of the
column for the gated marker clock, and copies of ``stage[7].start`` too.
