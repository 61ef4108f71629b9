synth-repeat: synthesis gives the same netlist from any checkout
=================================================================

Synthesis did not repeat. The clean checkout that continuous integration built
at commit 03a245e and ``build/flow`` were made from the same RTL, script and
settings (the same stage checksum), yet 3,208 lines of ``1_synth.v`` differed,
and placement then gave 78,662 cells in the clean checkout and 78,666 in
``build/flow`` (``Total cells`` in each ``place.log``). Both synthesis logs
were the same line for line apart from the path of ``abc.constr`` and the run
times, and both ``synth_stat.txt`` reports gave 80,851 cells and 9,515.56 um2,
with the same count for every cell type. The differing lines hold the
enumerated names (``_2269_`` and so on) of nine units.

Unsorted RTLIL dumps after each step of two syntheses at different paths were
equal after coarse synthesis and differed after the flip-flop step. The dump
after coarse synthesis, read back into Yosys and passed through ``splitnets``
alone, was written in one order with the default allocator and in another with
``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``, with the same content once the
lines were sorted. The wire order that ``splitnets`` leaves therefore follows
the heap layout of the process, and the checkout and build paths are among the
strings that shape it. Every later pass that walks the modules in order
(``opt``, ``dfflibmap``, the netlist handed to ABC, ``rename -enumerate``)
inherited it.

The synthesis script now runs ``sort`` after each of its two ``splitnets``
steps, which puts the wires and cells of every module in name order. With
``sort`` after ``splitnets`` the same probe gave identical dumps after
``splitnets``, ``rename``, ``dfflibmap`` and ``opt`` under both allocator
settings. No option, cell choice or other step changed, and the Makefile and
``flow/settings.tcl`` are unchanged.

Each checkout below was a detached worktree of commit 45e5c16 with the new
``flow/scripts/synth.tcl``, synthesized with
``make synth BUILD=<checkout>/flow``. Runs 1 used the script before its comment was
reworded (the commands are the same), runs 2 the final script, and the second
run at ``synth-yy`` ran with ``GLIBC_TUNABLES=glibc.malloc.tcache_count=0`` to
disturb the heap on purpose.

All four netlists are byte for byte the same, as are the ``synth_stat.txt``
and ``synth_units.txt`` reports and the stage checksum (``c352229691b1...``):

.. list-table::
   :header-rows: 1

   * - checkout
     - run
     - ``1_synth.v`` sha256
     - cells
     - area (um2)
     - wall time
   * - ``/var/cache/bastrop/synth-x``
     - 1
     - ``a941b8b18c3e59f8f3dbbc62b144f076db7fcd8892a48ea880855c8c3026f04d``
     - 77,174
     - 9,190.01
     - 8 min 15 s
   * - ``/var/cache/bastrop/synth-yy``
     - 1
     - ``a941b8b18c3e59f8f3dbbc62b144f076db7fcd8892a48ea880855c8c3026f04d``
     - 77,174
     - 9,190.01
     - 8 min 17 s
   * - ``/var/cache/bastrop/synth-x``
     - 2
     - ``a941b8b18c3e59f8f3dbbc62b144f076db7fcd8892a48ea880855c8c3026f04d``
     - 77,174
     - 9,190.01
     - 8 min 57 s
   * - ``/var/cache/bastrop/synth-yy``
     - 2, heap disturbed
     - ``a941b8b18c3e59f8f3dbbc62b144f076db7fcd8892a48ea880855c8c3026f04d``
     - 77,174
     - 9,190.01
     - 8 min 46 s

The fixed order changes the netlist's content, because ABC maps the same logic
differently when it is handed in another order. Against ``build/flow``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``build/flow``
     - ``synth-repeat``
   * - cells
     - 80,851
     - 77,174
   * - area (um2, ``stat`` with the SS Liberty files)
     - 9,515.56
     - 9,190.01
   * - sequential cells (flip-flops, latches, clock gates)
     - 7,128
     - 7,128
   * - SLVT cells
     - 20,697 (25.6%)
     - 24,398 (31.6%)
   * - ABC delay of the ``fwd_fadd`` instances (ps)
     - 668.8 to 675.9
     - 674.5 to 735.5
   * - ABC delay of the ``fwd_fmul`` instances (ps)
     - 751.8
     - 735.0 to 809.7
   * - ABC delay of ``fwd_unpack`` (ps)
     - 606.4
     - 671.2
   * - four-state reset check on ``1_synth.v``
     - pass (``signoff-2``)
     - pass

The delays are ABC's own figures (``stime`` after mapping each module, with
the ``abc.constr`` driver and load), all below the 1,250 ps target. The new
order gives 4.5% fewer cells and 3.4% less area, but slower adder and
multiplier instances (the worst is ``u_lane0.u_mul_emission`` at 809.7 ps) and
a larger SLVT share. The last sign-off had +45.2 ps of setup slack, so this is
the first figure to check when the flow runs again on the new netlist. The
four-state reset check (``scripts/reset_xcheck.sh``) passed on the new netlist
in 39 s.

Yosys 0.69+post (git sha1 v0.69) with its own ``yosys-abc``. One synthesis
took 8 to 9 minutes with two syntheses at once (yosys reported 535 s, 377 to
386 s of it in ``abc``) on a machine shared with other runs.

Not checked here: placement and every later stage on the new netlist, so the
effect of the ABC changes on setup and hold is not known. The new netlist was
not compared with the RTL (the sign-off's ``equiv`` and ``gatesim`` checks
were not run). The Yosys source was not read, so the reason that ``splitnets``
depends on the heap is inferred from the dumps. No other Yosys version,
machine or ``TMPDIR`` was tried, and continuous integration was not run again.
