eco1-1: ECO 1 on the release 1.0 database
=========================================

``make signoff-eco1`` built the ECO database in run ``closure-3``, a clean
checkout whose 1.0 database equals that of ``closure-2`` bit for bit.
``flow/scripts/eco1.sh`` took the 1.0 final database and its extracted wires
and ran one round: logic and places, the windowed route, extraction with the
finish stage, and timing of both modes at both corners. Two earlier builds of
the same stage on a copy of the ``closure-2`` database, one before and one
after the last edits of the placement and routing scripts, wrote the same
database, DEF, netlist, GDS and SPEF as ``closure-3`` byte for byte (sha256
of the DEF 65da184c6f400f03, of the netlist 9f035e0ccdfc8a80).

The patch
---------

The change is two next-state functions. A per-bit proof of ``fwd_apb``
(each of its 382 next-state and output bits in a miter of 1.0 against 1.1)
found only ``snapshot[3]`` and ``s_apb_prdata[0]`` different, so the ECO
ORs a new term into the D input of each of the two flip-flops and leaves every
other net as it was. The terms are built from register outputs and port
buffers, found by name:

- ``ID`` bit 0: an ID read taken up in the idle state, out of reset
  (``s_apb_psel``, ``s_apb_pready`` low, ``s_apb_pwrite`` low, address bits
  11 to 2 zero, the idle bit of the one-hot state set and its wait-for-ack bit
  clear, the APB reset synchronizer released).
- ``STATUS`` bit 3: the core taking a ``STATUS`` request (the synchronized
  request, ``ack`` low, the guard count at 15, ``request_select`` 0) and
  ``m_axis_tvalid``.

The first version decoded the idle state from bit 0 of the state alone. The
equivalence check compares next states in every state, reachable or not, and
failed on ``u_apb.s_apb_prdata[0]``; an exhaustive evaluation of both cones
over their 20 inputs found the 8 differing states, all with bits 0 and 2 of
the one-hot state set, which the resynthesized RTL decodes as not idle. The
AND gained the wait-for-ack bit, and the proof passed.

Cells and places
----------------

Each cell is placed near the 1.0 pins that it connects, on a free site whose
pins no other net's M1, V1 or M2 covers. Only fill was taken (17 cells), and
the gaps were filled again.

.. code-block:: text

   eco1_index_low       OR5x1_ASAP7_75t_L      at  116.640    2.700 um,  1.38 um from its target
   eco1_index_high      OR5x1_ASAP7_75t_L      at  110.700    1.080 um,  3.89 um from its target
   eco1_index_zero      NOR2x1_ASAP7_75t_L     at  118.908    1.620 um,  3.76 um from its target
   eco1_idle_read       NOR3x1_ASAP7_75t_L     at  118.584    1.080 um,  1.16 um from its target
   eco1_id_read         AND5x1_ASAP7_75t_L     at  118.152    2.430 um,  2.39 um from its target
   eco1_id_bit          OR2x2_ASAP7_75t_L      at  111.294    4.860 um,  1.39 um from its target
   eco1_valid_tap       BUFx2_ASAP7_75t_L      at  221.940   84.510 um,  0.84 um from its target
   eco1_capture_low     NOR3x1_ASAP7_75t_L     at  124.848    4.050 um,  0.32 um from its target
   eco1_capture_high    NOR3x1_ASAP7_75t_L     at  126.576    6.480 um,  1.09 um from its target
   eco1_status_select   AND4x1_ASAP7_75t_L     at  119.664    4.860 um,  0.22 um from its target
   eco1_output_valid    AND3x1_ASAP7_75t_L     at  123.714    3.510 um,  1.39 um from its target
   eco1_status_bit      OR2x2_ASAP7_75t_L      at  112.320    8.370 um,  2.07 um from its target

Eleven cells sit by the APB registers at the south edge. The tap buffer sits
by the ``m_axis_tvalid`` flip-flop at the east edge, so that the one long net
of the patch, about 170 um to the capture gate, loads the tap alone. The
picture ``eco1-cells.png`` marks each cell with a ring.

Routing
-------

Every net of a new cell was routed again, 40 in all: the 12 new nets, the two
old D-input nets and 26 nets that gained a load. From the stage's summary:

.. code-block:: text

   nets routed: 40
   window, first cut: (100.320 0.000) to (229.554 96.900) um, 123571 cells and 41119 nets left out
   window, second cut: 1385 tiles of 1.14 um, 10074 cells in the window (72530 more left out), 11475 nets left in all, 171 obstructions a layer
   nets held in place as obstructions: 11433, 13 s
   detailed route: 111 s, 0 markers (pin access, 39 s; pass 0, 15 markers, 30 s; pass 1, 5 markers, 33 s; pass 2, 3 markers, 4 s; pass 3, 0 markers, 0 s)
   markers: 0 left by the router in the window, 0 of an earlier route in the input on nets not routed here
   open nets: 0
   pins of routed nets under held wires: 0
   time: 176 s

The whole ECO stage, from the 1.0 database to the checked ECO database, took
12 min 39 s beside the 1.0 sign-off run, most of it in the finish stage's GDS
and extraction and in the two timing sessions. An earlier build on a quiet
machine took 11 min 38 s at a peak of 3.8 GB.

Timing through the new logic
----------------------------

The check after extraction found no miss, so no repair round ran:

.. code-block:: text

   func slow setup: worst slack 29.6 ps
   func slow hold: worst slack 5.7 ps
   func fast hold: worst slack 4.2 ps
   shift fast hold: worst slack 4.2 ps
   func: 0 slew, 0 capacitance and 0 fanout misses

Worst setup path through the new cells at SS, and the tap's own path:

.. code-block:: text

   Startpoint: u_apb.request_select[0] (pclk)   Endpoint: u_apb.snapshot[3] (core_clk)
     ... u_apb._4355_/Y (AO21x1)  eco1_status_bit/Y (OR2x2)  549.8 arrival, 1250.0 max_delay
                                                               681.8   slack (MET)
   Startpoint: u_score.m_axis_tvalid$_SDFFE_PP0P_   Endpoint: u_apb.snapshot[3]
     1   19.0  128.9   65.2  509.2 ^ eco1_valid_tap/Y (BUFx2_ASAP7_75t_L)
     1    1.2   56.3   77.2  586.4 v eco1_capture_high/Y (NOR3x1_ASAP7_75t_L)
                                                               870.4   slack (MET)

Worst hold path through the new cells at FF:

.. code-block:: text

   Startpoint: s_apb_psel (input port clocked by pclk)   Endpoint: u_apb.s_apb_prdata[0]
                                                                21.8   slack (MET)
   Startpoint: u_apb.u_request_sync.stage2_q   Endpoint: u_apb.snapshot[3]
     2    2.6   21.7   33.9  229.9 ^ u_apb.u_request_sync.stage2_q/QN
     1    0.7    9.5    7.9  237.8 v eco1_capture_low/Y (NOR3x1_ASAP7_75t_L)
                                                                49.8   slack (MET)

The block's worst paths do not pass through the patch, so its slack is that
of 1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff-6``)
     - 1.1 (``signoff-eco1-1``)
   * - placed cells
     - 86,196
     - 86,208
   * - cell area (um2)
     - 10,512.0
     - 10,513.4
   * - wire length (um)
     - 492,620
     - 492,910
   * - setup slack, SS (ps)
     - +29.6
     - +29.6
   * - hold slack, FF (ps)
     - +3.8
     - +3.8
   * - power, workload at TT (mW)
     - 76.05
     - 76.05
   * - IR drop, VSS
     - 1.29%
     - 1.29%
   * - cells added, moved, removed, resized
     - -
     - 12, 0, 0, 0
   * - nets routed again
     - -
     - 40

Not checked
-----------

The repair rounds did not run, because nothing missed. The repair script
ran once on the ECO database with a test limit of 100 ps on every slew, and
stopped with ``RSZ-3006`` on ``u_apb._3065_``, a net that the ECO taps and
whose other loads are unchanged cells, and the stage failed; it now fails
with that reason named. A repair that the resizer completes has not been
seen on this database. The router's new-via copy
branch was not exercised. The RTL check rests on random cycles for the hold
flip-flop (README, Open). Antenna rules are not in the kit.
