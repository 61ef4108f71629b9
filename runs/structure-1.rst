structure-1: the s_apb_pwdata waiver narrowed to bits 31 to 1
==============================================================

The sign-off configuration that every release includes waived
``unread_input`` for ``s_apb_pwdata``. The sign-off reads a bus's name as every
bit, so the waiver also covered bit 0, the ``CONTROL`` clear that ``fwd_apb``
reads, and the structure check would have passed a netlist with that bit
unconnected. Commit 46d9775 names bits 31 to 1 one by one, as the
``s_apb_paddr`` waiver beside it names its bits. Commit 83296af then moves the
``s_apb_penable`` waiver into ``signoff/fwd_engine.penable.toml``, which the
configurations of releases 1.0 to 1.6 include and that of release 1.7, which
reads ``s_apb_penable``, does not.

The design check (``--only design``) reads no waiver and passed 14 of 14 on
every configuration. The structure check is the one that reads it, and it
judges the final netlist. Only releases 1.5 to 1.7 had final databases in
this session's build folder, rebuilt from an empty one. For releases 1.0 to
1.4 the structure check ran on each configuration's synthesized netlist,
linked into a database at its ``files.odb`` path in a scratch clone of 46d9775.
That netlist has no scan chains yet, so the check fails there on the eight
``scan_in`` and ``scan_out`` ports and the lockup latch that scan stitching
adds at layout, and on nothing else. Placed databases, which have the chains,
were tried too, but their netlists name a net and an instance
``scan_lockup_0``, which Yosys refuses before the finish stage renames the net,
so those runs stopped with an error.

.. list-table::
   :header-rows: 1

   * - configuration
     - netlist
     - structure
     - unread inputs beyond the list
   * - ``fwd_engine``, ``_eco1``, ``_lp``, ``_dense``, ``_fast``
     - synthesized (stand-in)
     - FAIL, 4 of 7: scan ports and lockup latch only
     - ``scan_in[0]`` to ``[7]``
   * - ``fwd_engine_spare`` (1.5)
     - final
     - PASS, 7 of 7
     - none
   * - ``fwd_engine_eco2`` (1.6)
     - final
     - PASS, 7 of 7
     - none
   * - ``fwd_engine_eco3`` (1.7)
     - final
     - in ``signoff-eco3-1``
     - none

Each run printed ``unread inputs that are listed: 34`` (``s_apb_penable``,
``s_apb_paddr[1:0]`` and ``s_apb_pwdata[31:1]``), so ``s_apb_pwdata[0]`` is
read in every netlist. On release 1.5's final netlist:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 45 s
           pass unread_input: 0 unlisted unread inputs
           pass listed: 0 [[allow]] names that match no finding
           note: unread inputs that are listed: 34

Not run: the structure check on the final netlists of releases 1.0 to 1.4,
whose databases were not rebuilt (about 1 h 45 min each). Their synthesized
netlists read the same ports, and their release runs passed the check with the
wider waiver, which covered the same bits and bit 0.
