Bastrop-FWD engine specification
================================

The engine (``fwd_engine``) scores protein sequences against one loaded profile
hidden Markov model with the Forward algorithm, in local mode with uniform
entry, summing all paths in odds-ratio space. It is one flat ASAP7 block closed
at 800 MHz at the slow corner (SS, 0.63 V, 100 C). Four lanes of floating-point
datapath share seven SRAM macros. Two sequences occupy two slots, A and B, which
alternate cycle by cycle, so each slot's delete-state recurrence has two cycles
per step. The ports, stream formats and registers are specified in the
interface specification. This document is the plan from which the RTL, the
reference model and the physical design are built.

The RTL is frozen at commit ``e64b5ad``, the last change to ``rtl/``. A later
RTL change needs a reason from a report, a row of the design review or a
failing test, and its commit message gives that reason.

Number format
-------------

Every value is an unsigned 16-bit float with an 8-bit biased exponent ``e``
(bits 15 to 8, bias 127) above 8 fraction bits ``f`` (bits 7 to 0).

* ``e = 0`` is zero, whatever ``f`` holds. Zero is written as 0x0000.
* Otherwise the value is 2^(e-127) x (1 + f/256). One is 0x7F00.
* The largest value is 0xFFFF, just under 2^129. There is no infinity or NaN.

Two operators exist, ``fmul`` and ``fadd``. Each forms the exact product or sum
of its operands and rounds it once to 9 significant bits, to nearest with ties
to even, with an unbounded exponent. The rounded result then goes through these
rules in order:

1. A zero operand of ``fmul`` gives zero. ``fadd`` with one zero operand
   returns the other operand unchanged. Every zero result is 0x0000.
2. A rounded result whose biased exponent would exceed 255 saturates to 0xFFFF.
3. A rounded result whose biased exponent would fall below 1 flushes to zero.

A third operation, ``scale(x, r)``, multiplies by 2^-r exactly. It returns zero
when ``x`` is zero or its exponent is ``r`` or less, and otherwise subtracts
``r`` from the exponent and keeps the fraction. The engine uses ``r`` of 0 or
64 only.

Recurrence
----------

Notation
~~~~~~~~

The profile has ``M = 4W`` nodes, numbered 0 to M-1, with ``W`` (1 to 64) nodes
per lane. Lane ``l`` owns nodes ``lW`` to ``lW + W - 1``. A sequence has residues
``x_1`` to ``x_L``, and row ``i`` of the dynamic-programming matrix belongs to
residue ``x_i``. Each node ``k`` has seven transitions, ``tMM(k)``, ``tMI(k)``,
``tMD(k)``, ``tIM(k)``, ``tII(k)``, ``tDM(k)`` and ``tDD(k)``, which lead out of
node ``k``, and 20 match emission odds ``e(k, x)``. A residue code of 20 or more
has an emission odds of exactly one at every node. Insert-state emission odds
are one and are not stored. The special states use ``tNN``, ``tNB``, ``tJJ``,
``tJB``, ``tEJ``, ``tEC``, ``tCC`` and ``tBM``, the last being the uniform entry
odds of every node.

Lane products
~~~~~~~~~~~~~

The delete state is computed in each lane from a local start of zero, and
corrected by one carry per lane and row. The profile loader computes, in node
order within each lane, a running product ``Pi`` that starts at one at the
lane's first node:

.. code-block:: text

   Pi = 1
   for k in lane l, in node order:
       Q(k) = fmul(Pi, tDM(k))
       Pi   = fmul(Pi, tDD(k))
   P(l) = Pi

``Q(k)`` is stored with the transitions of node ``k``. ``P(1)`` and ``P(2)`` are
held in registers of the row unit. ``P(0)`` is not stored, because it only
multiplies the carry of lane 0, which is always zero.

Row 0
~~~~~

At the start of a sequence the slot's state is ``N(0) = 1``, ``J(0) = 0``,
``C(0) = 0``, ``B(0) = tNB``, ``beta(0) = fmul(tNB, tBM)``, scale total 0, and
every ``M``, ``I`` and ``Dl`` of row 0 and every carry of row 0 is zero.

Row i (1 to L)
~~~~~~~~~~~~~~

Each term below is given in its exact order of evaluation. A term that names
node -1 is zero. ``r_i`` is the rescale of row ``i`` (see below).

Match state, for every node ``k``:

.. code-block:: text

   s1 = fadd(fmul(M(i-1,k-1), tMM(k-1)), fmul(I(i-1,k-1), tIM(k-1)))
   s2 = fadd(s1, fmul(Dl(i-1,k-1), tDM(k-1)))
   s3 = fadd(s2, fmul(c(o, i-1), Q(k-1)))
   s4 = fadd(s3, beta(i-1))
   M(i,k) = scale(fmul(e(k, x_i), s4), r_i)

Here ``o`` is the lane that owns node ``k-1``, so for the first node of lanes 1
to 3 the previous-row values and the carry come from the last node of the lane
to the west. Node 0 has ``s4 = beta(i-1)``.

Insert state, for every node ``k``:

.. code-block:: text

   I(i,k) = scale(fadd(fmul(M(i-1,k), tMI(k)), fmul(I(i-1,k), tII(k))), r_i)

Local delete state, within lane ``l``:

.. code-block:: text

   Dl(i, lW) = 0
   Dl(i,k)   = fadd(fmul(M(i,k-1), tMD(k-1)), fmul(Dl(i,k-1), tDD(k-1)))   for k > lW

``M`` and ``Dl`` of row ``i`` are already rescaled, so ``Dl`` needs no rescale of
its own.

Lane carries, with ``last = lW + W - 1``:

.. code-block:: text

   A(l, i)   = fadd(fmul(M(i,last), tMD(last)), fmul(Dl(i,last), tDD(last)))
   c(0, i)   = 0
   c(l+1, i) = fadd(A(l, i), fmul(c(l, i), P(l)))      for l = 0, 1, 2

The true delete state of node ``k`` in lane ``l`` is ``Dl(i,k) + c(l,i) x Pi(k)``
in real arithmetic, which is why ``c x Q`` stands for ``D x tDM`` in the match
sum.

End state, with each lane's partial summed in node order:

.. code-block:: text

   E(l, i) = M(i,lW), then E(l, i) = fadd(E(l, i), M(i,k)) for k = lW+1 to last
   E(i)    = fadd(fadd(E(0,i), E(1,i)), fadd(E(2,i), E(3,i)))

Special states:

.. code-block:: text

   N(i)    = scale(fmul(N(i-1), tNN), r_i)
   J(i)    = fadd(scale(fmul(J(i-1), tJJ), r_i), fmul(E(i), tEJ))
   C(i)    = fadd(scale(fmul(C(i-1), tCC), r_i), fmul(E(i), tEC))
   B(i)    = fadd(fmul(N(i), tNB), fmul(J(i), tJB))
   beta(i) = fmul(B(i), tBM)

Rescale
~~~~~~~

``r_1 = 0``. For ``i`` from 1 to L-1, ``r_(i+1) = 64`` when E(i) is 2^64 or more
(biased exponent 191 or more), and 0 otherwise. The slot's scale total grows by
``r_(i+1)`` when row ``i+1`` is computed, saturating at 65535. No rescale is
decided after row L, because no row follows it in the same sequence.

The threshold and step give headroom both ways. A row is rescaled only after a
row sum of 2^64, and values of the rescaled row are then at least 2^-62 of the
pre-scale magnitude before they flush, against a range of 2^-126 to 2^129. A
row that grows by less than 2^64 over the one before cannot saturate, because
the previous row stayed below 2^64 unless it was rescaled. Row growth is
bounded by the largest emission odds times the sum of incoming transition odds,
which stays far below 2^64 for any profile built from probabilities.

Result
~~~~~~

The result of a sequence of length ``L`` is its ID, ``C(L)`` and the scale
total ``S``. Its odds ratio is ``C(L) x 2^S``. A sequence of length 0 gives
``C(0) = 0`` and ``S = 0``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - stream unpacker
     - ``fwd_unpack``
     - input port registers and skid entry, packet queue, residue ring writes,
       profile loader (Q, P, macro words)
   * - sequencer
     - ``fwd_seq``
     - slot assignment, node stepping, macro addresses, residue fetch, the
       global hold
   * - lanes 0 to 3
     - ``fwd_lane`` (``u_lane0`` to ``u_lane3``)
     - match, insert and local delete of one slot per cycle, the lane's end
       partial and ``A``
   * - row unit
     - ``fwd_row``
     - lane carries, ``E``, ``N``, ``J``, ``C``, ``B``, ``beta``, rescale and
       scale total per slot
   * - score output
     - ``fwd_score``
     - two-entry score buffer and the output port. The sequencer holds two
       credits and spends one on every tag it pushes, so the tag FIFO and the
       two-word output buffer are each two entries deep, and both tag entries
       fill when both slots finish in the same row pair. A result is not
       stored, because its tag is pushed at the boundary before the
       sequence's last row and is waiting when the result arrives.
   * - APB registers
     - ``fwd_apb``
     - registers on ``pclk`` and the handshake to ``core_clk``
   * - operators
     - ``fwd_fmul``, ``fwd_fadd``
     - combinational ``fmul`` and ``fadd``, one per pipeline stage
   * - wrappers
     - ``fwd_sram_emit``, ``fwd_sram_trans``, ``fwd_sram_prev``,
       ``fwd_icg``, ``fwd_sync``
     - every macro, clock gate and synchronizer

Stepping
~~~~~~~~

A row pair is one row of slot A and one row of slot B, computed together. It
takes ``2W + 14`` un-held cycles. In the first ``2W`` cycles the sequencer
issues one step per cycle, slot A on even cycles and slot B on odd ones, node
``j`` (0 to W-1) of every lane at step pair ``j``. The last 14 cycles are the
row turnaround, in which the last node of each lane reaches the first node of
the next, the carries ripple from lane 0 to lane 3, and ``E``, ``J``, ``B`` and
``beta`` are formed for the next row. At M = 256 a row pair takes 142 cycles for
512 cells, which is 3.6 cells per cycle.

Each lane pipeline has one ``fmul`` or ``fadd`` level per stage. The carry term
and ``beta`` enter as the last two adds before the emission multiply, so a row
can start before the previous row's special states are known.

Slots and the packet queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Packet headers (sequence headers, profile headers and end-of-batch words) enter
a packet queue in stream order whenever it has room. Slot decisions are taken
at each row-pair boundary, in this order:

1. A running slot whose rows done equal its sequence length finishes. Its result
   enters the score buffer, slot A's before slot B's.
2. While both slots are free and the queue head is an end-of-batch word or a
   profile header, the head is served: the end-of-batch word is sent to the
   output after every earlier result, and a profile header starts a profile
   load (see below).
3. Each free slot, A first, takes the queue head if it is a sequence header.
   A slot takes at most one packet per boundary.
4. A slot that found an end-of-batch word or a profile header at the head stays
   empty without holding. A free slot that finds the queue empty raises the
   global hold until a packet arrives, and the boundary is then decided again.

A sequence of length 0 occupies its slot for one row pair and then finishes at
the next boundary. A row pair takes its full ``2W + 14`` cycles even when one
slot is empty. Because a free slot waits only for its input, never for its
own engine, every wait is a hold, and the count of un-held cycles of a workload
does not depend on input gaps or output backpressure. It equals the number of
row pairs in which at least one slot is occupied, times ``2W + 14``. Boundary
decisions, the pipeline drain ahead of a profile load and the load itself add
no un-held cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - word
     - address
   * - ``u_emit0``, ``u_emit1``
     - fakeram7_256x256
     - match emission odds, lanes 0 and 1 (``u_emit0``), lanes 2 and 3
       (``u_emit1``)
     - 8 nodes of each of 2 lanes
     - ``x * 8 + j / 8`` for residues 0 to 19 (words 0 to 159)
   * - same
     - same
     - residue ring
     - 32 residues
     - words 160 to 255
   * - ``u_trans0``, ``u_trans1``
     - fakeram7_64x256
     - tMM, tMI, tMD, tIM, tII, tDM, tDD and Q, lanes 0 and 1, lanes 2 and 3
     - 8 values of each of 2 lanes
     - node within lane ``j``
   * - ``u_prev_m``, ``u_prev_i``, ``u_prev_d``
     - fakeregfile_128x64
     - previous-row M, I and Dl
     - 16 bits of each of 4 lanes
     - ``slot * 64 + j`` (slot A is 0)

Word maps
~~~~~~~~~

In an emission word the lower lane of the pair fills bits 127 to 0 and the upper
lane bits 255 to 128. Node ``8w + n`` of a lane occupies the 16 bits starting at
``16n`` of its half. In a transition word the same halves hold, and value ``v``
of a node occupies bits starting at ``16v``, in the order tMM, tMI, tMD, tIM,
tII, tDM, tDD, Q. In a previous-row word lane ``l`` occupies bits
``16l + 15`` to ``16l``.

Residue ring
~~~~~~~~~~~~

The ring holds 192 words of 32 residues (6,144 residues). Ring word ``w`` lies in
``u_emit0`` for even ``w`` and ``u_emit1`` for odd ``w``, at address
``160 + w/2``, and residue ``n`` of a word occupies bits ``8n + 7`` to ``8n``.
Residues are packed contiguously across packets, so a packet that ends inside a
word is continued by the next one, which rewrites the shared word. Every
accepted beat rewrites the word that it extends, so a residue can be read as
soon as its beat is written. Space is freed in ring order as the oldest live
sequence advances. The longest accepted sequence is 3,072 residues (longer ones
are cut, see the interface specification), so two sequences always fit
together, and a running slot waits only for residues that have not yet arrived.

The free cycles of the emission macros carry the ring. A compute read uses each
emission macro once per eight steps of a slot. Ring writes and the residue
fetch use any cycle in which the compute side does not read that macro, and
every held cycle. Compute read data of an emission macro are captured in a
register that loads in the cycle after every compute read, held or not, because
a ring access in the next cycle changes the macro's read output.

Residue codes of 20 or more never address an emission macro. The lanes use one
for their emission odds.

Flow control and the global hold
--------------------------------

The engine has a live side and a compute side. The live side is the input port
registers with their skid entry, the unpacker and profile loader, the packet
queue, the ring writes and residue fetch, the hold's flag registers, the score
buffer and the output port. It never stops. The compute side is the
sequencer's stepping state, the lanes, the row unit, and the compute reads and
writes of all seven macros.

The global hold stops the compute side for one cycle at a time. It is raised
only in the first cycle of a row pair, while the decisions for that row pair
are not complete: when a running slot has not yet received both the residue of
its next row and either the residue after it or the end of its packet (so that
the sequencer knows in advance which row is the last), when a free slot finds
the packet queue empty, when a sequence about to start its last row finds no
score buffer entry to reserve, and during a profile load. It is the OR of registered flags and reaches every compute-side
clock-gate enable and macro enable in that same cycle, so a held cycle costs
exactly one cycle. A score buffer entry is reserved at the boundary before a
sequence's last row, so a result in flight never meets a full buffer.

A profile load starts only when both slots are free, the queue head is the
profile header, and every earlier result has entered the score buffer. The
results of a row pair leave the row unit in turnaround cycles 11 (slot A) and
12 (slot B), so no drain cycles are needed before the load. No hold
other than the load's own can then occur, and the compute side reads no macro
during the load. The profile loader writes the macros and the row unit's
P registers from the live side.

Clocks, resets, modes and scan
------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (hold, setup)
     - domain
   * - ``core_clk``
     - 1.25 ns (10 ns in shift)
     - 10 ps, 40 ps
     - everything but the APB registers
   * - ``pclk``
     - 5 ns (10 ns in shift)
     - 10 ps, 150 ps
     - APB registers, asynchronous to ``core_clk`` in ``func`` and in phase
       with it in ``shift``

Each clock gets a buffered tree of LVT BUFx4 to BUFx12 cells, rooted at its
port on the west or south edge. Leaves hold at most 10 sinks within 40 um.
The SRAM clock pins are taken off the clock net while the tree is built, and
each memory then gets a leaf buffer of its own, fed from the net that feeds
the leaf of the nearest ungated flip-flop, so that the memories are clocked
with the registers rather than ahead of them. No leaf reaches across a macro:
a sink that a macro stands between and its leaf buffer moves to the nearest
leaf of the same clock on its own side (at most three such sinks a leaf), since
a leaf wire round the register-file column's end read twice the clock-pin slew
of its neighbours. Clock nets are routed on M4 to M7 with double spacing.

Release 1.2 changes the tree in two ways. Each memory's leaf buffer is fed
from the net two buffers higher up the register tree. Beside a register leaf,
a memory clock pin arrived 15 to 35 ps after the register mean at FF (60 ps
after the gated lane clock that launches ``u_prev_i``'s write data), and with
the memories' 50 ps of hold most of their inputs took hold buffers. Two levels
up, the memory clocks arrive 194 to 219 ps at FF against a register mean of
220 ps, the write paths keep over 430 ps of setup at SS and the read paths
over 100 ps of hold, and no delay is added on the 64-bit buses. A third level
gains under 2 ps. Once the tree is built, the scan chains are also stitched
again by clock leaf, so that a shift hop crosses leaves only between the last
flip-flop of one leaf and the first of the next (743 of 7,013 hops, against
4,834 when stitched by position at placement). Chain count, lengths and the
lockup latch stay as above.
Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree exists.

``core_rst_n`` and ``presetn`` are synchronized in their own domain by two
flip-flops, for assertion as well as release. The synchronized reset clears the
domain's registers synchronously, the port handshake registers among them, so
no port changes between clock edges and no port completes a transfer while
the logic behind it is in reset. A reset must be held for at least four cycles
of its domain's clock: two to pass the synchronizer, one for the registers to
take it, and one for the asynchronous input's sampling uncertainty.

A core reset alone empties the engine (input registers, queue, ring, slots,
score buffer and counters) and discards the loaded profile. An APB reset alone
clears the APB registers and any read in progress, and leaves the core running.
The APB-to-core handshake is a four-phase handshake, which recovers from a reset
of either side.

Registers have a synchronous reset or none, because the ASAP7 scan flip-flop has
no asynchronous reset. The modes are ``func`` and ``shift``. In ``shift``
``scan_en`` is 1, and eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Clock gates are ICGx1 cells with their test enable on
``scan_en``. Synchronizer flip-flops stay off the chains, and a chain that
changes clock domain does so through a lockup latch. LVT is the primary
threshold for flip-flops, clock buffers and logic, and SLVT is used only where
timing needs it, at most 28% of cells.

In ``shift`` the tester drives ``core_clk`` and ``pclk`` from one clock source
at 100 MHz, in phase, with the same period and the same edges (rising at 0 ns
and falling at 5 ns of each 10 ns cycle). At the block's pins every edge of
``pclk`` must lie within 500 ps of the same edge of ``core_clk``, early or
late, and the integration must hold this skew through the tester, board and
package. The two clocks are then synchronous, so paths between them are timed
at setup and hold, and the 500 ps is added to the uncertainty of the capturing
clock on those paths.

Chain 0 is the only chain that changes clock domain. It starts with the
``pclk`` flip-flops and passes to its ``core_clk`` flip-flops through the
lockup latch ``scan_lockup_0``, a DLLx1 cell on ``pclk`` that is transparent
while ``pclk`` is low. The latch passes each bit on the falling edge of
``pclk``, half a cycle after the ``core_clk`` edge before it and half a cycle
ahead of the one that takes it, so the handover keeps nearly half a cycle of
margin at setup and at hold against the 500 ps skew. The functional paths
between the clocks end on scan flip-flop data inputs, which ``scan_en``
deselects, or on the first stage of a synchronizer, which is off the chains, so
they have no hold check in ``shift``.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times, each time on parasitics closer to the
sign-off's: by the tree stage on placement estimates, by the route stage on
global-route estimates and by the ECO stage on the extraction of the routed
wires. Release 1.0 used 16 ps at the first two stages, for every endpoint.
Release 1.2 derives each stage's margin from the measured gap between that
stage's parasitics and the extraction, plus the 2 ps by which the sign-off
reads hold slack lower than the flow's extraction.

The gap was measured per pin on release 1.0: its tree database timed as the
tree stage times it, and a global route made afresh on its final database,
each against the final database on its extracted parasitics at both corners.
The table gives the estimated slack less the extracted slack at pins under
30 ps on either side, so a positive figure is an optimistic estimate.

.. list-table::
   :header-rows: 1

   * - pins
     - parasitics
     - count
     - worst
     - 0.1%
     - 1%
     - median
   * - scan inputs
     - placement
     - 6,371
     - 18.0 ps
     - 12.4 ps
     - 6.6 ps
     - 0.0 ps
   * - flip-flop data inputs
     - placement
     - 1,503
     - 33.0 ps
     - 8.6 ps
     - 5.2 ps
     - -0.1 ps
   * - memory inputs
     - placement
     - 755
     - 11.0 ps
     - 11.0 ps
     - 6.4 ps
     - -4.2 ps
   * - scan inputs
     - global route
     - 6,518
     - 16.8 ps
     - 10.9 ps
     - 6.2 ps
     - 0.6 ps
   * - flip-flop data inputs
     - global route
     - 1,505
     - 6.6 ps
     - 6.3 ps
     - 4.7 ps
     - 0.7 ps
   * - memory inputs
     - global route
     - 841
     - 15.8 ps
     - 15.8 ps
     - 7.2 ps
     - -2.7 ps

The worst data input on placement estimates (``u_lane2.t_md3[12]/D``) is a
path that changed between the stages, and lies far from any margin. The route
stage's own buffers are left out of the placement rows.

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.0
     - release 1.2
     - from
   * - ``cts(hold_margin)``
     - 16 ps
     - 9 ps
     - the 1% gap on placement estimates (6.6 ps) and the sign-off's 2 ps.
       The route stage repairs the rest on better estimates before any wire
       is laid, so the tree stage need not cover the tail.
   * - ``route(hold_margin)``
     - 16 ps
     - 12 ps
     - the 0.1% gap on global routes at scan inputs (10.9 ps) and the
       sign-off's 2 ps. On 1.0's gap, 12 of 8,883 pins under 30 ps would then
       read under the ECO stage's 2 ps trigger, against 48 at 9 ps and 5 at
       16 ps.
   * - ``eco(hold_guard)``
     - 10 ps
     - 5 ps
     - the sign-off's 2 ps and 3 ps for the wires of the cells that the ECO
       stage adds, which have no parasitics until the finish stage extracts
       them

The route stage legalizes its new cells after the repair and routes their
nets again before its gate. With clock cells and flip-flops free to move, that
took 12.7 ps from a repaired path of release 1.2 (6.6 ps on 1.0), so release
1.2 locks the clock buffers, clock gates and clock sinks before its hold
repair, and the gate then reads the repair's own figure. The margins hold for
every endpoint alike. The tail above them, mostly scan
hops behind ``scan_in`` and memory address pins, is left to the ECO stage,
which repairs on the extracted wires.

Size
----

The first synthesis of the full design (run ``place-2`` in the run records)
gives 80,851 cells, against a plan of about 50,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_lane0``
     - 12,801
   * - ``u_lane1``, ``u_lane2``, ``u_lane3``
     - 14,602, 14,583, 14,449
   * - ``u_row``
     - 9,244
   * - ``u_unpack``
     - 8,500
   * - ``u_seq``
     - 3,268
   * - ``u_apb``, ``u_score``
     - 1,896, 1,385
   * - macros, synchronizers and top
     - 123

The 43 ``fmul`` and 30 ``fadd`` operators make up about 54,000 of the cells, at
about 740 cells each as mapped for speed. A lane averages 14,100 cells and the
rest of the engine 24,400. Three lanes would give about 66,700 cells, four give
80,900, five 95,000 and six 109,100, so three lanes would come nearest 50,000.
The engine keeps four lanes. The seven macros are the four-lane geometry, and
a lane advances at most one node per cycle, so three lanes would give at most
3 x 128 / 142 = 2.7 cells per cycle at M = 256, below the required 3.5. The
planned size of the engine is therefore about 81,000 cells, within the
specification's ceiling of 100,000.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized cell area and the
macro area at 53% utilization and an aspect of 1.4. The seven macros take 9,541
um2 (two 33.25 x 84 um, two 33.25 x 46.8 um and three 8.36 x 33.6 um), so with
the frozen netlist's 9,920 um2 of placed cells the core is 227.394 by 162.540
um, and the die 229.554 by 164.700 um (37,807.5 um2). The outline stays fixed
since then, so the floorplan takes the core's size from the settings. The
netlist with the repeatable synthesis and without the score unit's result
store has 9,651 um2 of cells and starts at 51.9% of that core (run
``closure-1``). The floorplan script finds the macros by their masters and
derives every position from their sizes.

.. list-table::
   :header-rows: 1

   * - region (x from the core's west edge)
     - contents
   * - 0 to 18 um
     - input registers, unpacker and sequencer
   * - 20 to 53 um
     - ``u_emit0`` flush with the north edge and ``u_trans0`` flush with the
       south edge, mirrored so that their pins face east
   * - 53 to 111 um
     - lanes 0 and 1, around the monitor keep-out
   * - 111 to 119 um
     - ``u_prev_m``, ``u_prev_i`` and ``u_prev_d`` stacked on the centre line,
       the row unit around them
   * - 119 to 174 um
     - lanes 2 and 3
   * - 174 to 207 um
     - ``u_emit1`` and ``u_trans1``, pins facing west
   * - 207 to 227 um
     - score output and its registers

A macro column is the macro's width plus a 2 um halo at its back and a 5 um
strip at its pin edge for the hold buffers that its 50 ps hold needs. The
west column is 18 um, so ``u_emit0`` starts 20 um in. The monitor keep-out is
15 by 15 um, centred 40% in from the west edge (x = 91.0 um) on the horizontal
centre line, and blocks placement and routing on M1 to M4. Signals use M1 to
M7. The grid has M1 and M2 rails and straps on M5 to M9, with the supply pins
on M9, and each macro's M4 supply pins are joined to M5.

Power grid
~~~~~~~~~~

The chip's bumps are taken to stand 50 um apart for each rail, with the VSS
bumps offset by 25 um from the VDD ones in both directions, and each 16 um pad
to feed the nearest M9 strap of its rail at three points 6 um apart. These
feed points, generated from the power grid database by
``scripts/power_sources.tcl``, are the sources of the IR drop analysis, so
they are generated again whenever the M9 straps move. The drop limit of 2% per
rail is the block's whole budget, because the block is flat and is fed
directly from the bumps.

The static drop is judged at the typical corner and 0.70 V, so the limit is
14.0 mV on each rail. The workload's 78.41 mW (run ``signoff-1``) is 112 mA on
each rail. The seven macros take 64 mA of it, and the three register files on
the centre line 28 mA (9.3 mA each) in a column 8.4 um wide. The standard
cells take 48 mA, 1.8 uA/um2 on average. The die holds 15 VDD bumps and 12 VSS
bumps, so a bump carries 7.5 mA on VDD and 9.3 mA on VSS. The budget is split
as follows, with a quarter kept for the change in power and placement between
a trial and the final netlist.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget
     - sized by
   * - M8 and M9 mesh, from a feed point to the crossing above the load
     - 4.0 mV
     - strap width and pitch on M8 and M9
   * - M5 to M7 and the V4 to V7 vias above a register file
     - 4.0 mV
     - M5 pitch over the macros, M7 pitch
   * - M1 and M2 rails and the V1 to V3 vias
     - 2.5 mV
     - M5 pitch in the core
   * - reserve
     - 3.5 mV
     -

The sign-off takes M8 and M9 at 0.401 ohm per square, the same as M7, because
the kit's LEF gives them no resistance. A rail's straps of width ``w`` on pitch
``p`` then act as a sheet of 0.401 ``p`` / ``w`` ohm per square. M8 is at most
2.0 um wide, and a strap over 1.0 um wide needs 1.0 um to its neighbour. The
straps on M8 and M9 are 2.0 um wide on a 7.2 um pitch for each rail, with
1.6 um between VDD and VSS, which gives 1.44 ohm per square against 5.4 for
1.6 um straps on 21.6 um. No signal uses M8 or M9, so the width costs no
track. The M8 to M9 vias keep a cut pitch of 0.114 um.

A register file's current leaves its 44 M4 rails of each supply through V4
into M5 and through V5 into M6. The core's M5 straps, on a 5.4 um pitch, cross
a register file twice for each rail, so its 9.3 mA would pass through 12
two-cut V5 vias, 0.49 ohm or 4.6 mV. The macro grid therefore adds M5 straps
on a 1.08 um pitch over every macro, seven or eight for each rail over a
register file, which give about 45 V5 vias (0.13 ohm, 1.2 mV). The M7 straps
move from a 10.8 um to a 5.4 um pitch, so M6 carries a macro's current at most
2.7 um to M7. They stay 0.544 um wide, the widest M7 in the kit's width table,
and the M6 to M7 vias keep a cut pitch of 0.078 um for the V6 spacing rule.

The M1 and M2 rails are 18 nm wide, about 28 ohm per um together, and the M5
straps tap them every 5.4 um. At the average current density a rail then
drops about 0.1 mV, and under 1 mV at five times that density. The macro
grid's halo is 1.0 um, below the 2.0 um placement halo: with 2.0 um the core's
M5 straps stopped 0.07 um short of the first full-width rail above the south
macros, which was then fed from its ends only and dropped 11.9 mV (run
``grid-1``).

On the netlist and power of ``route-3``, this grid drops 6.9 mV (0.99%) on VDD
and 9.1 mV (1.31%) on VSS at the sign-off's feed points, against 25.1 mV and
29.1 mV with the old one (run ``grid-1``), and on the final layout 6.67 mV
(0.95%) and 9.05 mV (1.29%) (run ``signoff-4``), and 6.64 mV and 9.04 mV on
the rebuilt layout (run ``signoff-6``). The figure depends on the bump
array above. The register file ``u_prev_i`` remains the worst point of VSS,
where the mesh takes 6.4 mV, over its 4.0 mV share, because the nearest VSS
bumps are 16 um to either side of the column. The vias and straps below M8
take less than their share there, so the reserve is intact.

Dense derivative
----------------

Release 1.3 (``fwd_engine_dense``) is revision 1.1's logic with release 1.2's
flow settings in a die of at most 28,350 um2, three quarters of release 1.0's.
The chip carries 128 engines, and their area is set by the die. Release 1.2's
9,868 um2 of cells fill only about 37% of release 1.0's standard-cell region,
so the derivative keeps the logic, the ports and their order and changes the
outline and the macro arrangement.

Outline
~~~~~~~

The core is 197.046 by 140.130 um (3,649 sites by 519 rows) and the die,
with the 1.08 um margin, 199.206 by 142.290 um, which is 28,345.0 um2 at an
aspect of 1.40. The seven macros take 9,540.9 um2, so the synthesized netlist
(9,656 um2 with its scan flops) starts at 69.5% of the core, and release
1.2's final cells would fill 70.3%. The rows left after the macros, their
halos and the keep-out hold 16,201 um2, of which those cells take 60%.

The requirements ask for an outline near 1.4 to 1 at 53% starting
utilization. The derivative keeps the aspect but cannot keep the
utilization: at 53% the netlist and macros need a core of 36,220 um2, more
than the derivative's whole die of at most 28,350 um2. The two targets
cannot both hold, and the starting utilization stands as an open item of
release 1.3.

The width must hold, from west to east, the input column (18 um), an
emission macro with its halo and pin strip (40.25 um), the west lane band,
the register-file column with its pin strip and halo (15.36 um), the east
lane band, and the east emission macro and output column (58.25 um). That is
131.9 um before the lanes, so each lane band gets half of what is left. The
height must hold an emission macro (84 um) beside a transition macro
(46.8 um), and the west ports above the transition macro, where they keep
release 1.0's span of 85.3 um. An aspect of 1.2 (core 182.3 by 151.6 um)
would leave the lane bands 25.2 um wide, with 10 um beside the keep-out. An
aspect above 1.53 leaves too little height for the west ports above the
transition macro, and at 1.6 (core 131.0 um high) an emission macro and a
transition macro no longer fit one above the other even at a corner. At 1.40,
the requirements' aspect, each lane band is 32.6 um wide, the west ports
clear the transition macro by 8.3 um, and the corner gap between the
emission and transition macros is 9.3 um.

Arrangement
~~~~~~~~~~~

Release 1.0 stacks each emission macro over a transition macro in one column.
At a core 140 um high that leaves 9.3 um between them along the whole
macro width, the channel through which the input column reaches the lanes.
The derivative therefore moves the transition macros to the south-west and
south-east corners of the core, flush with the west and east edges. The
emission macros stay flush with the north edge one column in, so that an
emission macro overlaps a transition macro over only 13.25 um of width, and
the input column runs north of the transition macro the whole height of the
emission macro. The floorplan script finds every macro by its master and
derives each position below from the macro sizes. The emission macros are
placed flush with the core's north edge and then stepped 0.048 um (one M4
pitch) down, so that their pins stay on the M4 tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - box (um, die coordinates)
     - orientation, pins facing
   * - ``u_trans0``
     - 1.080, 1.104 to 34.330, 47.904
     - MY, east
   * - ``u_emit0``
     - 21.080, 57.168 to 54.330, 141.168
     - MY, east
   * - ``u_prev_m``, ``u_prev_i``, ``u_prev_d``
     - 96.923, 20.784 to 105.283, 121.584, stacked north to south
     - R0, west
   * - ``u_emit1``
     - 144.876, 57.168 to 178.126, 141.168
     - R0, west
   * - ``u_trans1``
     - 164.876, 1.104 to 198.126, 47.904
     - R0, west

No region or fence holds a unit, so the placer puts the units where their
wires are shortest. The table gives where it put them in the first build
(run ``dense-1``), as the median cell of each unit and the span of 80% of its
cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - median cell (x, y um)
     - 80% of cells (x, y um)
   * - ``u_unpack``
     - 1,061
     - 14.6, 104.0
     - 3.7 to 134.1, 82.9 to 133.1
   * - ``u_seq``
     - 373
     - 73.4, 89.6
     - 62.6 to 127.0, 67.0 to 132.8
   * - ``u_lane0``, ``u_lane1``
     - 1,448, 1,639
     - 70.4, 37.5 and 68.8, 53.5
     - 42.9 to 94.8, 6.5 to 129.3 and 12.7 to 113.0, 22.9 to 132.6
   * - ``u_row``
     - 1,084
     - 90.6, 105.0
     - 73.3 to 129.3, 72.9 to 121.2
   * - ``u_lane2``, ``u_lane3``
     - 1,639, 1,619
     - 127.9, 29.2 and 156.4, 56.2
     - 110.4 to 154.1, 6.2 to 105.8 and 127.5 to 192.8, 31.6 to 127.4
   * - ``u_score``
     - 138
     - 190.8, 95.6
     - 183.8 to 196.5, 86.9 to 102.1
   * - ``u_apb``
     - 241
     - 91.9, 8.9
     - 82.8 to 100.7, 2.4 to 16.5

The unpacker fills the input column north of ``u_trans0`` (1,651 um2 of
rows), and the sequencer and row unit sit north of the keep-out around the
north end of the register-file stack. Lanes 0 and 2 lie south, next to their
transition macros, and lanes 1 and 3 north of them. That follows the macros'
pins: an emission macro's read bits 0 to 127, for lane 0 or 2, leave the
lower half of its read pins (y = 57.2 to 75.5 um) and bits 128 to 255, for
lane 1 or 3, the upper half (75.6 to 94.0 um), and a transition macro's read
pins are its lowest 12.3 um.

The input stream enters on the west edge between y = 56.2 and 141.5 um,
straight into the input column. The profile writes reach ``u_trans0`` through
the corner gap, ``u_emit0`` over its own 33 um width on M5 to M7, as in
release 1.0, and ``u_emit1`` and ``u_trans1`` about 150 um east. The read
pins of ``u_emit0`` face the keep-out, 18.1 um east of them, and span its
y range, so half the 256-bit read goes south of the keep-out to lane 0 and
half north of it to lane 1, or over it on M5 and above. ``u_emit1``'s read
reaches lanes 2 and 3 the same way without a keep-out. The transition reads
reach lanes 0 and 2 beside their macros, and lanes 1 and 3 across 83 to
198 um, about 100 ps of wire at SS.

A macro's pin strip is 5 um from the macro's edge, the 2 um halo included,
so it holds 2.95 um of rows. The strips are not reserved, and hold repair
places its cells wherever rows are free near the pins. The register files'
strip runs from x = 91.9 to 96.9 um, and the keep-out ends at x = 87.4 um,
9.5 um from ``u_prev_i``'s pins, against 21 um in release 1.0.
``u_prev_i``'s west-going M4 wires between y = 63.65 and 78.65 um must
therefore turn north or south in that gap or climb to M6 to pass over the
keep-out.

Keep-out, ports and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor keep-out is 15 by 15 um, centred 40% in from the west core edge
(x = 79.898 um) on the horizontal centre line (y = 71.145 um), and blocks
placement and M1 to M4. Rows stop at it.

The ports keep release 1.0's edges, order and spacing. Each edge's ports move
as one block by whole track pitches: the west and east ports by 22.416 um
(467 M4 pitches) down, so that they keep their distance from the north edge,
and the south ports by 15.168 um (316 M5 pitches) west, so that they keep
their distance from the centre line. The floorplan reads release 1.0's port
boxes from a list generated from its floorplan database. The west ports then
lie between y = 56.2 and 141.5 um, the east ports between 56.4 and 63.5 um
(north of ``u_trans1``), and the south ports between x = 44.2 and 101.7 um
(between the transition macros). Signals use M1 to M7, and power M8 and M9,
which carry the supply pins, as in release 1.0.

Power grid
~~~~~~~~~~

The bumps keep release 1.0's array, 50 um apart for each rail with the VSS
bumps offset by 25 um, so the dense die holds 12 VDD bumps (x = 25 to 175 um,
y = 25 to 125 um) and only 6 VSS bumps (x = 50, 100 and 150 um, y = 50 and
100 um). Their feed points are generated from the dense grid into
``signoff/fwd_engine_dense.sources.toml``. The workload's 73.8 mW (release
1.2's sign-off) is 105 mA on each rail, so a VDD bump carries 8.8 mA and a VSS
bump 17.6 mA, against 7.5 and 9.3 mA on release 1.0's die. The macros still
draw 64 mA, and the standard cells 42 mA, 2.6 uA/um2 of rows on average.

The limit is still 14.0 mV on each rail. A quarter of it is kept for the
change between a placement and the final netlist, as before. The parts below
M8 are release 1.0's grid carrying the same macro currents, so the share of M5
to M7 is what they took above ``u_prev_i`` on release 1.2's final layout. The
worst pins of both rails are macros, whose current does not pass through the
rails, and in the estimate a standard cell's rails take at most 1.8 mV, where
the mesh is far below its share. The mesh, which carries twice the current per
VSS bump as far as 41 um (from the bump at (150, 50) um to ``u_trans1``),
takes the rest.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget
     - estimate at the worst pin, VDD / VSS
     - sized by
   * - M8 and M9 mesh, from a feed point to the crossing above the load
     - 7.0 mV
     - 4.5 / 6.8 mV
     - strap width and pitch on M8 and M9
   * - M5 to M7 and the V4 to V7 vias above a macro
     - 2.5 mV
     - 2.0 / 1.1 mV
     - M5 pitch over the macros, M7 pitch
   * - M1 and M2 rails and the V1 to V3 vias
     - 1.0 mV
     - 0.3 / 0.0 mV
     - M5 pitch in the core
   * - reserve
     - 3.5 mV
     -
     -

The straps on M8 and M9 are 2.0 um wide on a 6.0 um pitch for each rail, with
1.0 um between VDD and VSS, the densest pitch at which 2.0 um straps keep the
1.0 um wide-metal spacing. Each rail's mesh is then 1.20 ohm per square
against 1.44 on release 1.0's 7.2 um pitch. The pitch equals the 6 um between
a pad's feed points, and every VSS feed point lies within 1.1 um of an M8 VSS
strap. The grid below M8 is release 1.0's, and signals keep every track of M1
to M7. On the first placement (run ``dense-1``) with release 1.2's final
instance power, the grid drops 6.80 mV (0.97%) on VDD at ``u_prev_i`` and
7.86 mV (1.12%) on VSS at ``u_trans1``, against 7.73 and 11.59 mV with release
1.0's grid (run ``grid-2``). On release 1.2 this estimate read 1.2 mV low on
VDD against the sign-off, which the reserve covers. With every VSS feed point
midway between two M8 VSS straps, VSS would drop 10.1 mV, so the figure
depends on the bump array above. On the final layout the sign-off measured 6.86 mV
(0.98%) on VDD and 8.45 mV (1.21%) on VSS (runs ``signoff-dense-1`` and
``release-5``).

Speed grade
-----------

Release 1.4 (``fwd_engine_fast``) is revision 1.1 signed off with ``core_clk``
at 1.111 ns (900 MHz) at SS. It keeps release 1.0's outline, ports, pin places
and pin order, so that it replaces release 1.1 at the chip without a change at
its boundary. The logic is synthesized again at the new period and laid out
with release 1.2's flow settings. ``pclk`` stays at 5 ns. The port budgets stay
in picoseconds and do not scale with the period, because the dispatcher abuts
the block and the collector is a row away, and logic and wire outside the
block set them.

.. list-table::
   :header-rows: 1

   * - limit
     - release 1.1
     - release 1.4
   * - ``core_clk`` period at SS
     - 1.25 ns
     - 1.111 ns
   * - macro power in the IR drop analysis (fakeram7_256x256,
       fakeram7_64x256, fakeregfile_128x64)
     - 5.0, 3.0 and 2.0 mW
     - 5.625, 3.375 and 2.25 mW, scaled by 9/8
   * - workload power goal
     - none (76.05 mW measured)
     - at most 85.5 mW, release 1.0's energy per cycle at 900 MHz

Uncertainties, derates, port budgets and the ``shift`` mode are release
1.1's. The figures below come from the speed grade's first placed and tree
build (run ``fast-1``), timed by its tree stage on placement estimates at
SS in ``func``, and from the kit's Liberty at SS (0.63 V, 100 C). Cell figures
are read at 20 ps of input and clock slew and 2.88 fF of load, near the
build's medians of 19.0 ps at flip-flop clock pins, 17.3 ps at their data
inputs and 2.3 fF on their outputs.

Clock tree
~~~~~~~~~~

A register's arrival is the midpoint of its early and late clock arrival, and
the mean is taken over every register, leaving out memories and clock gates.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean latency
     - registers from the mean
   * - ``core_clk``
     - SS
     - 355.7 ps
     - -22.2 to +26.6 ps
   * - ``core_clk``
     - FF
     - 220.0 ps
     - -14.2 to +22.6 ps
   * - ``pclk``
     - SS
     - 60.0 ps
     - -1.2 to +7.1 ps
   * - ``pclk``
     - FF
     - 35.3 ps
     - -0.8 to +1.1 ps

The register nearest the mean (``u_lane0.match6[11]``) is the port budgets'
reference. Its early and late arrivals at SS are 331.7 and 379.9 ps, so the
derates on the tree open 48.2 ps between a late launch and an early
capture at the mean. ``pclk``'s reference (``u_apb_reset_sync.stage2_q``)
arrives at 55.4 and 64.5 ps. The sign-off holds the registers on port paths
within 5% of the period of the mean, which is 55.6 ps at 1.111 ns against
62.5 ps at 1.25 ns, and the whole register spread lies inside it.

The tree stage reports a setup skew of 260.4 ps on ``core_clk``. That figure
is not between registers. It runs from ``u_seq.hold_q`` (late, 403.9 ps) to
the clock gate ``u_row.u_gate_pipe`` (early, 175.7 ps), with the 40 ps
uncertainty and less 7.8 ps of CRPR. A clock gate sits above the subtree that
it gates, so its clock arrives early, at 175.7 to 271.3 ps for the gates of
the compute side. This skew bounds the global hold (see below), not the
register paths.

Register paths
~~~~~~~~~~~~~~

A register path launches and captures on SDFHx1_ASAP7_75t_L. Its clock to QN
is 72.9 ps and its setup at D 24.1 ps. The 5% late derate applies to the
launching flip-flop and the data path, and the 0.95 early derate to the
capture clock, which CRPR recovers over the part of the tree that the two
clocks share.

.. list-table::
   :header-rows: 1

   * - item
     - at 1.25 ns
     - at 1.111 ns
   * - period
     - 1250.0 ps
     - 1111.0 ps
   * - setup uncertainty
     - -40.0 ps
     - -40.0 ps
   * - clock to QN with the 5% late derate
     - -76.6 ps
     - -76.6 ps
   * - setup at D
     - -24.1 ps
     - -24.1 ps
   * - register spread, launch at +26.6 ps and capture at -22.2 ps
     - -48.8 ps
     - -48.8 ps
   * - late launch less early capture at the mean
     - -48.2 ps
     - -48.2 ps
   * - CRPR, median of the register paths
     - +30.0 ps
     - +30.0 ps
   * - left for the data path, derated
     - 1042.3 ps
     - 903.3 ps
   * - left for the data path at library delay
     - 992.7 ps
     - 860.3 ps

The tree is therefore given 67.0 ps. Of the build's 3,000 worst setup
endpoints on ``core_clk``, 2,619 end register paths. On those, the late
launch less the early capture less CRPR is 16.8 ps at the median and
55.7 ps at most, and CRPR recovers 7.8 to 49.2 ps. The worst of them
(``u_row.mark[11]`` to ``u_row.carry2_state[0][19]``) meets by 4.1 ps.

At library delay the speed grade leaves 132.4 ps less for logic, 13.3% against
an 11.1% shorter period, because the flip-flop, the uncertainty and the tree
take the same time at both periods. The SLVT twin (SDFHx1_ASAP7_75t_SL, 59.1 ps
clock to QN and 20.8 ps setup) returns 14.5 ps at the launch and 3.3 ps at the
capture.

Memory paths
~~~~~~~~~~~~

The macros have a typical view only, and the constraints derate their delays
by 10% at every corner. The derate does not apply to their setup times.

.. list-table::
   :header-rows: 1

   * - macro
     - clock to output
     - with the 10% derate
     - setup of address, data and enable pins
   * - fakeram7_256x256
     - 218 ps
     - 239.8 ps
     - 50 ps (``addr_in``, ``wd_in``, ``ce_in``, ``we_in``)
   * - fakeram7_64x256
     - 218 ps
     - 239.8 ps
     - 50 ps (``addr_in``, ``wd_in``, ``ce_in``, ``we_in``)
   * - fakeregfile_128x64
     - 218 ps
     - 239.8 ps
     - 50 ps (``raddr_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``,
       ``ren_in``, ``wen_in``)

The memory clocks are fed two levels up the register tree (Clocks, resets,
modes and scan), so they arrive ahead of the register mean at SS. The lead
is 27.9 to 31.9 ps at the emission macros, 56.5 to 60.5 ps at the transition
macros and 19.9 to 41.5 ps at the register files. A read path gains the lead
and a write path loses it. The table takes the least lead of each kind for a
read, the greatest for a write, and the register at the edge of the spread. The
late launch less early capture less CRPR is taken as 18.2 ps, as on a register
path at the mean.

.. list-table::
   :header-rows: 1

   * - path
     - derated, at 1.25 ns
     - derated, at 1.111 ns
     - at library delay, at 1.111 ns
   * - emission read
     - 933.6 ps
     - 794.6 ps
     - 756.8 ps
   * - transition read
     - 962.2 ps
     - 823.2 ps
     - 784.0 ps
   * - register file read
     - 925.6 ps
     - 786.6 ps
     - 749.1 ps
   * - emission write
     - 1006.7 ps
     - 867.7 ps
     - 826.4 ps
   * - transition write
     - 978.1 ps
     - 839.1 ps
     - 799.1 ps
   * - register file write
     - 997.1 ps
     - 858.1 ps
     - 817.2 ps

A read keeps 80.1 to 116.7 ps less than a register path, because the access
takes 163.2 ps more than a flip-flop's clock to QN. The build's worst read
(``u_emit1`` to ``u_seq.next_code[0][1]``) meets by 484.0 ps and its worst
write (``u_seq.slot_pos[0][7]`` to ``u_emit1``'s ``addr_in[6]``) by 292.8 ps,
so the memories do not limit the speed grade.

Port paths
~~~~~~~~~~

An input's budget counts from the late arrival at the reference register, and
its capture register is timed at its early arrival with no CRPR. An input path
therefore carries the 48.2 ps between them and the capture register's offset
from the mean, up to 22.2 ps. An output is timed against the reference's late
arrival too, so an output path carries only the launching register's offset,
up to 26.6 ps, after its 76.6 ps clock to QN. Scan inputs use the setup at
``SI``, 19.3 ps. On ``pclk`` the reference's arrivals are 9.1 ps apart and the
uncertainty is 150 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - between port and register
     - room at 1.25 ns
     - room at 1.111 ns
     - build's slack
   * - ``s_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - 500 ps in
     - logic: the skid or port select into the beat register, the count of
       ``tkeep`` bits (up to 11 levels), the profile header compare and the
       ready logic, 145 flip-flop inputs in ``u_unpack``
     - 615.5 ps
     - 476.5 ps
     - +71.1 ps
   * - ``s_axis_tready``
     - 500 ps out
     - a register (``input_ready``)
     - 606.8 ps
     - 467.8 ps
     - +408.1 ps
   * - ``m_axis_tdata``, ``tlast``, ``tvalid``
     - 625 ps out
     - registers
     - 481.8 ps
     - 342.8 ps
     - +239.9 ps
   * - ``m_axis_tready``
     - 625 ps in
     - logic: the handshake into the load enables of the output word, the
       spare word and the credit return, 133 flip-flop inputs in ``u_score``
       through up to 6 levels
     - 490.5 ps
     - 351.5 ps
     - +10.8 ps
   * - ``s_apb_*`` inputs
     - 2,250 ps in
     - logic: the address decode and read select into the APB registers
     - 2565.6 ps
     - 2565.6 ps
     - +2,200.5 ps
   * - ``s_apb_*`` outputs
     - 2,250 ps out
     - registers
     - 2516.3 ps
     - 2516.3 ps
     - +2,435.7 ps
   * - ``scan_in[7:1]``
     - 500 ps in
     - the first flip-flop of a chain
     - 620.3 ps
     - 481.3 ps
     - +76.2 ps
   * - ``scan_in[0]``, on ``pclk``
     - 500 ps in
     - the first flip-flop of chain 0
     - 4320.4 ps
     - 4320.4 ps
     - +3,995.6 ps
   * - ``scan_out[7:0]``
     - 625 ps out
     - the last flip-flop of a chain
     - 481.8 ps
     - 342.8 ps
     - +40.0 ps

The rooms are derated delay. The inputs also carry their hold repair. Their
minimum budget is 0 ps, so at FF an input must take longer than its capture
register's late clock less the reference's early clock. The build meets that
with HB4xp67 hold buffers of about 77 ps each at SS, two on the worst
``s_axis_tkeep`` path and one on ``m_axis_tready``. ``m_axis_tready`` is
therefore the tightest port path of the speed grade. Its hold buffer and
enable fan-out use 380.3 ps of the 391.1 ps that the build's worst path has.

The scan ports lie together at the north-west corner (inputs) and on the
east edge (outputs), and after the chains are stitched again by clock leaf a
chain's first or last flip-flop can lie across the die. The build's longest
scan input wire runs 326 um (Manhattan) from ``scan_in[6]`` to
``u_lane2.q1[10]``.

Global hold
~~~~~~~~~~~

The global hold leaves ``u_seq.hold_q`` at (90.5, 101.0) um and must reach
every compute-side clock-gate enable and macro enable in the same cycle (Flow
control and the global hold). Its combinational fan-out ends at 7 clock-gate
enables, 12 macro enable pins and 221 flip-flop inputs.

.. list-table::
   :header-rows: 1

   * - unit
     - loads of the hold net, synthesized
     - clock-gate enables
     - macro enables
     - flip-flop inputs in its fan-out
   * - ``u_seq``
     - 13
     - 1
     - 0
     - 38
   * - ``u_lane0`` to ``u_lane3``
     - 1 each
     - 1 each
     - 0
     - 0
   * - ``u_row``
     - 2
     - 2
     - 0
     - 0
   * - ``u_score``
     - 4
     - 0
     - 0
     - 104
   * - ``u_apb``
     - 8
     - 0
     - 0
     - 64
   * - ``u_unpack``
     - 0
     - 0
     - 0
     - 15
   * - memories
     - 0
     - 0
     - ``ce_in`` and ``we_in`` of ``u_emit0`` and ``u_emit1``, ``ce_in``
       of ``u_trans0`` and ``u_trans1``, ``ren_in`` and ``wen_in`` of the
       three register files
     - 0

In the synthesized netlist the hold net is a tree of 9 inverters and buffers
with 31 loads. In the tree build it is 12 inverters and buffers on 13 nets
with 32 loads, one of them a scan hop, and carries 101.7 fF of estimated wire
(about 590 um) and 27.8 fF of pins.

The binding check is the setup of the clock gates' enables. The gate's clock
arrives early and ``hold_q``'s late, and the tree stage's 260.4 ps setup skew
is this pair. ICGx1_ASAP7_75t_L needs 45.2 ps of setup at ``ENA`` at 20 ps of
enable slew, rising to 55.9 ps at 110 ps and 57.9 ps at 170 ps.

.. list-table::
   :header-rows: 1

   * - item
     - at 1.25 ns
     - at 1.111 ns
   * - period
     - 1250.0 ps
     - 1111.0 ps
   * - setup skew, ``hold_q`` to the earliest gate, with uncertainty and CRPR
     - -260.4 ps
     - -260.4 ps
   * - clock to QN of ``hold_q`` with the 5% late derate
     - -76.6 ps
     - -76.6 ps
   * - setup at ``ENA``
     - -45.2 ps
     - -45.2 ps
   * - left for wire, buffers and the enable's own gate, derated
     - 867.8 ps
     - 728.8 ps
   * - the same at library delay
     - 826.5 ps
     - 694.1 ps

The macro enables have more time, because the memory clocks arrive at 277.8 ps
at the earliest against the pipeline gates' 175.7 ps. The farthest enable is
``u_emit1``'s ``ce_in``, 146.9 um from ``hold_q`` (Manhattan), and the
farthest clock gate ``u_lane3.u_gate_pipe``, 114.2 um. The die's far corner is
240.0 um away.

A buffered net on the kit's M4 or M5 wire covers that easily. The table gives a
stage of one buffer and its wire to the next, with the buffer's delay from the
Liberty at its own output slew and the wire's distributed RC.

.. list-table::
   :header-rows: 1

   * - buffer and layer
     - spacing
     - stage delay
     - per um
     - reach in 694.1 ps
     - 394.3 um (half the die's perimeter)
   * - BUFx4_ASAP7_75t_L on M4 (20.3 ohm/um, 0.189 fF/um)
     - 130 um
     - 117.1 ps
     - 0.90 ps
     - 770 um
     - 355 ps
   * - BUFx8_ASAP7_75t_L on M5 (19.3 ohm/um, 0.172 fF/um)
     - 110 um
     - 75.9 ps
     - 0.69 ps
     - 1,006 um
     - 272 ps

Even across the whole die the hold net needs at most about half of its time,
and the rest is left for its fan-out and the enable gates. In the build the
farthest gate's enable (``u_lane1.u_gate_pipe``) arrives 305.4 ps after
``hold_q``'s output and meets by 409.2 ps. Its last inverter stands at
(120.7, 25.6) um, 93 um (Manhattan) from the gate, and gives the enable a
170 ps slew.

Changes for the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps revision 1.1's RTL and release 1.2's synthesis, floorplan,
tree and route settings. The flow's ABC script maps for delay by its own
passes and ignores the period, so the synthesized netlist equals release
1.2's (run ``fast-1``). The flow's repair closes the groups of run
``fast-1`` by sizing, threshold voltage and buffering, within the 28% SLVT
share.

- The constraints are generated from the configuration's limits
  (``scripts/sdc.py``), so the period and the port budgets have one source.
- The ECO stage gives every path under 10 ps at SS on the extracted wires
  SLVT twins, as margin for the sign-off's own extraction (0 ps in releases
  1.0 to 1.2).
- The recovery stage keeps 10 ps of setup at every pin of a cell that it
  swaps back to LVT, and its floor is 0 ps, because the speed grade has no
  setup goal above zero (release 1.2: 15 and 10 ps).

Register copies for the operand selects of the row unit and the sequencer's
start and init fields took 40 ps off the worst path at placement and 13 ps
at global route (run ``fast-2``), but the copies of the markers spread the
markers' gated clock across the register-file column, and its clock pin
slew at global route exceeded the flow's limit. They are not part of release
1.4.

Spare cells
-----------

Release 1.5 (``fwd_engine_spare``) is release 1.4 built again with planned
groups of spare cells in its base layers: revision 1.1, with no RTL change,
``core_clk`` at 1.111 ns, in release 1.0's outline, with release 1.4's ports,
pin places, pin order and limits. A logic fix found after the base masks are
made can then be made by a change of metal and vias alone, which the
sign-off holds by its frozen key ``base_layers`` against release 1.5's final
database. This section is the plan, written before the first spare build and
corrected after its review (design review, Spare cells).

Mix
~~~

The mix follows the changes that a fix of this block makes:

.. list-table::
   :header-rows: 1

   * - change
     - spare kind and cell
   * - a new state bit
     - scan flip-flop ``SDFHx1``, two in every group: on ``core_clk`` in 36
       groups and on ``pclk`` in the two groups at the APB registers
   * - decode
     - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``AND2x2``,
       ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``AO21x1``, ``OA21x2``
   * - select
     - ``AO22x1``, with an ``INVx1`` on the select; the kit has no
       multiplexer cell
   * - compare
     - ``XOR2x1``, ``XNOR2x1``
   * - inversion
     - ``INVx1``
   * - a net that crosses a unit
     - ``BUFx4``: 1.29 ps/fF at SS, so a 180 um net (31 fF) costs it about
       40 ps, against 5.1 ps/fF for a drive-1 gate
   * - tie-off
     - ``TIEHIx1`` and ``TIELOx1``, one each a group

AND2, OR2, AO21 and OA21 are the block's commonest gates (6,639, 7,044 and
4,082 of the AND2, AO21 and OA21 in release 1.4), so a fix that copies logic
of the block needs no inverter for them. Every spare is LVT, which the
recovery's threshold-voltage swaps never reach, and of drive 1 or more, so
that a spare can drive the wire that a fix adds.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - gates
     - tie cells
     - area
   * - ``core``
     - 2
     - 3 NAND2, 1 NAND3, 3 NOR2, 1 NOR3, one each of AND2, OR2, AOI21,
       OAI21, AOI22, OAI22, AO21, OA21, XOR2 and XNOR2, 2 AO22, 3 INV and
       1 BUFx4: 24
     - 2
     - 3.40 um2
   * - ``apb``
     - 2, on ``pclk``
     - as ``core`` with 2 NAND3, 3 NOR3 and 1 AO22, for the APB registers'
       address and state decode: 26
     - 2
     - 3.75 um2

ECO 1 as a case
~~~~~~~~~~~~~~~

ECO 1 added 12 library cells: two OR5, one NOR2, three NOR3, one AND5, one
AND4, one AND3, two OR2 and a BUFx2. Built from spare kinds alone:

.. list-table::
   :header-rows: 1

   * - ECO 1 term
     - spare cells
   * - address bits 11 to 2 zero (OR5, OR5, NOR2)
     - NOR3 of bits 2 to 4, of 5 to 7 and of 8 to 10, NAND3 of the three,
       NOR2 of that and bit 11: 5 cells
   * - idle read (NOR3)
     - NOR3: 1 cell
   * - ID read (AND5)
     - NOR2 of a NAND3 and a NAND2: 3 cells
   * - ID bit 0 (OR2 into the old D input)
     - OR2: 1 cell
   * - capture terms (two NOR3)
     - two NOR3: 2 cells
   * - ``STATUS`` select (AND4)
     - NOR2 of two NAND2: 3 cells
   * - output valid (AND3)
     - NAND3 and INV: 2 cells
   * - ``STATUS`` bit 3 (OR2 into the old D input)
     - OR2: 1 cell
   * - tap of ``m_axis_tvalid`` (BUFx2)
     - BUFx4: 1 cell

That is 19 cells for 12: 6 NOR3, 3 NAND3, 3 NAND2, 3 NOR2, 2 OR2, an
inverter and a buffer, 1.6 spare cells for each library cell. Groups 34 and
35 (``apb``) and group 36 (``core``, on the core side of the APB handshake)
hold 7 NOR3, 5 NAND3, 9 NAND2, 9 NOR2, 3 OR2 and 9 inverters, all within
25 um of the APB registers, and the score unit's groups hold the buffer
beside the ``m_axis_tvalid`` flip-flop, from which the one long net of the
fix runs to the APB registers. ECO 1 needed no new state.

Count and area
~~~~~~~~~~~~~~

The specification's ECO bound is 60 cells, about 100 spare cells at ECO 1's
ratio. Within the reach below, the median flip-flop of the block has 6 or
more groups (144 gates or more), and every flip-flop at least 2 (48 gates),
so a fix at the bound fits beside most of the logic, and near the die's
edges takes the groups' buffers to reach further (run ``spare-plan-1``). The
units get groups by their control logic and flip-flops: the lanes 23 in
their bands, the row unit 5, the unpacker 3, the sequencer 2, the APB
registers 3 and the score unit 2, which share the east column with three
lane-3 groups.

That gives 38 groups: 1,068 cells and 129.79 um2 (run ``spare-plan-1``),
1.31% of release 1.4's 9,870 um2 of cells. They raise the core's
utilization by 0.35 points, from release 1.4's 53.0% routed, on sites that
release 1.4's placement leaves free, and their tie nets are each under
15 um long inside their group, so the routing of release 1.4 has room for
them. Their leakage at TT from the Liberty state tables is about 1 uW, and
their 76 flip-flop clock pins (0.49 fF and about 1 fJ of internal energy an
edge) add about 0.1 mW of clock power at 900 MHz, within the 2.4 mW between
release 1.4's 83.06 mW and the 85.5 mW goal; the sign-off's power figure
measures it.

Reach
~~~~~

A fix adds wire from the logic that it taps to its spare and back. At SS a
drive-1 gate (``NAND2x1``) costs 5.1 ps/fF and the wire 0.173 fF/um, so 0.9
ps/um in the driver, and its output slew grows by 11.6 ps/fF, of which about
a third reaches the next gate's delay: about 1.6 ps/um in all, with the
wire's own RC (2.8e-3 ps/um2) under 10 ps up to 60 um. Of the 1,071 ps that
the 40 ps uncertainty leaves of 1.111 ns, a new state bit's path takes about
55 ps of clock-to-output, 25 ps of setup, 5% of the period for the derates,
six spare gates of about 35 ps, and up to half the period for the logic that
it taps, which leaves about 170 ps for two hops. At 80 ps a hop, the reach is
50 um:

    every flip-flop of the block lies within 50 um, by Manhattan distance and
    on its side of the macros, of a group with a spare flip-flop on its clock
    (``core_clk`` or ``pclk``).

A path that needs more takes the group's buffer. A tap also loads the net
that it taps, by a spare input and up to 50 um of wire (about 9 fF, 45 ps
behind a drive-1 gate at SS), so a fix taps a net whose paths have that
slack, or taps it through a spare buffer; release 1.4's worst paths have
11 ps.

The clock is the one that the constraints define. The block's registers sit
on gated branches of ``core_clk`` (the lanes' and row unit's pipeline,
capture, mark, product and speculation gates, the sequencer's gate) and on
the free-running branch ``core_clk_regs``. A group's flip-flops join its
unit's main branch, so a state bit on another gated branch is a spare
flip-flop with an AO22 that holds it while that branch's enable is low. That
is exact from a free-running spare (the unpacker, sequencer, score and APB
groups), and from a pipeline spare only where the pipeline runs whenever the
other branch does. The spare check lists the flip-flops with no spare on
their own branch within reach.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

Each group fills free sites of release 1.4's placement, up to 10 um a row,
from its corner north, at least 6 um from every macro, so that no group takes
the hold-buffer strips at the macros' pin edges. The groups follow the
units' places in release 1.4's layout:

- the unpacker: its input registers at the west edge, the west column, and
  the channel between ``u_trans0`` and ``u_emit0`` (groups 1, 2, 4);
- the sequencer: west of the monitor keep-out's north half, and its slot and
  node control north of the keep-out (12, 16);
- the row unit: its band across the centre on both sides of the
  register-file column, the east side of the keep-out, and its north end
  east of the column (10, 11, 13, 23, 27);
- the score output: beside its port registers at the east edge (31, 37);
- the APB registers: two ``apb`` groups on ``pclk`` and one ``core`` group
  on the core side of the handshake, at the south edge (34, 35, 36);
- each lane's band: lanes 0 and 1 west of the register-file column, on both
  sides of the keep-out, lanes 2 and 3 east of it, in the channels between
  the macro pairs and in the east column (3, 5 to 9, 14, 15, 17 to 22, 24 to
  26, 28 to 30, 32, 33, 38).

A group's flip-flops join the nearest clock tree leaf of its unit's branch on
its side of the macros, within a leaf's 40 um diameter: ``core_clk_regs``
for the unpacker, sequencer, score output and the core side of the APB
registers, the unit's ``pipe_clk`` for the lanes and the row unit, so that a
new state bit follows the unit's global hold, and ``pclk`` for the ``apb``
groups. A leaf drives register clock pins alone, and one that already drives
13 sinks, the tree stage's bound after moving sinks, is passed over while
another is in reach.

Tie-off
~~~~~~~

Each input of a spare gate sits on its group's ``TIEHIx1`` or ``TIELOx1`` at
the level with the least leakage in the kit's Liberty state tables at TT, any
constant level holding the output still: low on NAND, AND, OAI21 and OA21
inputs, high on NOR, OR, AOI, AO, OAI22, XOR and XNOR inputs and on the
inverter, low on the buffer. A spare flip-flop's D, SI and SE sit on the low
tie, so that scan stays off and its output settles at the first clock edge.
Outputs stay unconnected.

The spare flip-flops do not join the eight chains. A chain through a spare
would make its output drive the next SI, change release 1.4's chains and
their lengths, and make a fix that takes the spare cut a chain. A fix that
takes a spare flip-flop stitches it into one of the shortest chains by
metal, between two flip-flops of its own clock so that no lockup latch is
needed: its SE moves from the low tie to the nearest ``scan_en`` net, its SI
to the QN of the flip-flop before it, and the next flip-flop's SI to its QN.
The floorplan check and the scan shift check exempt only spare flip-flops
whose output drives nothing.

Names
~~~~~

A spare is ``spare_gNN_KIND`` or ``spare_gNN_KIND_I``, with the group number
``NN`` (01 to 38), the kind (``sdfh``, ``nand2``, ``nand3``, ``nor2``,
``nor3``, ``and2``, ``or2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``,
``ao21``, ``oa21``, ``ao22``, ``xor2``, ``xnor2``, ``inv``, ``buf``,
``tiehi``, ``tielo``) and an index where a group holds more than one. Tie
nets are ``spare_net_gNN_tiehi`` and ``spare_net_gNN_tielo``. A fix and a
frozen table find them by the prefix ``spare_``.

Keeping them through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage runs in the tree stage, once the tree is built and its leaf
and chain scripts have run, so after global placement and legalization. It
creates each spare on its planned site and orientation, fixed, connects its
inputs and clock, and sets every spare, tie cell and tie net dont_touch. The
tree stage's next legalization moves the tree's new buffers off the spares'
sites.

- The placement stage is left as release 1.4 has it: it stitches every scan
  flip-flop that it finds into the chains, so spares created there would join
  them.
- The tree builder never sees a spare flip-flop, so it never meets a
  dont_touch sink, which stops it.
- A fixed cell is never moved by legalization, the database refuses to move
  it, and the stages' own lock and unlock steps touch movable cells alone.
- The resizer, the recovery stage and the ECO stage skip dont_touch cells and
  nets, so no stage resizes, swaps, buffers or removes a spare or its tie
  nets.

The spare check holds a database to the plan: each spare present, of its
planned master, on its planned site and orientation, fixed and dont_touch,
at least 6 um from every macro and off the keep-out; each input on its
group's tie cell at its planned level; each flip-flop on a leaf of its
planned branch within 40 um of the leaf's buffer; no output and no tie net
driving anything else; no other cell with the spare prefix; and the reach. It
writes the spare list that a fix starts from.

Using a spare
~~~~~~~~~~~~~

A metal-only fix moves a spare's inputs from the tie nets to the signals that
it taps and connects its output to the loads that it feeds, by wires and vias
alone, and keeps every cell, place and fill cell of release 1.5. The
sign-off's frozen key ``base_layers`` against release 1.5's final database
holds that. The tie cells stay; a tie net that loses all its loads stays as a
stub on the tie cell's pin.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - change from the one before
     - made as
   * - 1.0
     - 0x46570100
     - none
     - release 1.0
   * - 1.1
     - 0x46570101
     - ``STATUS`` bit 3, ``OUTPUT_VALID``
     - ECO 1 on release 1.0's database (release 1.1), then laid out anew
       (releases 1.2 to 1.5)
   * - 1.2
     - 0x46570102
     - ``STATUS`` bit 4, ``PROFILE_VALID``
     - ECO 2 on release 1.5's final database by a change of metal alone
       (release 1.6)
   * - 1.3
     - 0x46570103
     - a crossing access completes only in its access cycle, and one that
       leaves it is abandoned
     - ECO 3 on release 1.6's final database by a change of metal alone
       (release 1.7)

Each revision's function is given in the interface specification (APB
registers). The RTL of 1.1 to 1.3 is the released RTL with the patches
``eco/eco1-rtl.patch``, ``eco/eco2-rtl.patch`` and ``eco/eco3-rtl.patch`` in
turn, which make applies to a copy, so the released RTL stays as it is. Revision 1.2 adds one register,
``u_apb.profile_good``, set at the start of a profile load and cleared by a
profile error or a core reset, and ``PROFILE_VALID`` is ``profile_good`` while
no load is in progress.
Revision 1.3 changes the APB side's state machine alone. A crossing completes
only while ``s_apb_psel`` and ``s_apb_penable`` are both high, and at any
``pclk`` edge at which the APB side waits on a crossing with either low,
``request`` falls and ``apb_state`` returns to idle without completing. A
compliant master holds both high until ``s_apb_pready``, so the rule acts only
on a transfer that the master drops while ``presetn`` falls, in the two edges
before the APB reset takes hold.

ECO 2
-----

Release 1.6 (``fwd_engine_eco2``) is revision 1.2 made on release 1.5's final
database by rewiring spare cells of its base layers. Every cell, fill cell and
place of release 1.5 stays, and so do its clock tree and boundary, which the
sign-off's frozen keys ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` hold against that database. The limits are
release 1.5's (``core_clk`` at 1.111 ns). This section is the plan, written
before the fix was built for release and corrected after its review (design
review, rows 30 to 44).

Registers that change
~~~~~~~~~~~~~~~~~~~~~

Revision 1.2 synthesized alone with release 1.5's settings
(``build/eco2/1_synth.v``) is the reference netlist. Against revision 1.1 the
RTL changes three next-state functions and adds one register, because
``STATUS`` bit 4 reaches only the snapshot register's bit 4 through the
select, and ``ID`` only the APB read data:

.. list-table::
   :header-rows: 1

   * - register
     - next state in revision 1.2
   * - ``u_apb.profile_good`` (new, ``core_clk``)
     - ``~core_reset & (load_start | (profile_good & ~ev_profile_error))``
   * - ``u_apb.snapshot[4]``
     - at a capture, bit 4 of the selected register, with ``STATUS`` bit 4
       = ``profile_good & ~load_busy`` in place of 0
   * - ``u_apb.s_apb_prdata[0]``, ``[1]`` (``pclk``)
     - at an immediate read of address 0, 0 and 1 in place of 1 and 0

Terms on release 1.5's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term is built from release 1.5's own nets. ``flow/eco2/terms.py``
evaluates their cones on release 1.5's netlist over every combination of
their flip-flop outputs and ports, with the cells' Liberty functions, and
proves each net's function and each patched next state. ``load_start`` is the
exception: its cone is too wide to tabulate, so the script checks only that
``net3901`` buffers the gate whose output forms the loader's ``load_busy``
next state with ``load_busy`` itself, and the equivalence check of the final
netlist proves the rest. The ECO stage runs the script on the database that
it starts from. The new cells' outputs go only to new nets, and four existing
pins move onto them: ``profile_w[1]`` SI, the snapshot's AO21 input and the
two read data D inputs.

.. list-table::
   :header-rows: 1

   * - term
     - release 1.5 nets tapped
     - spare cells (group)
   * - ``profile_good`` next state: NOR2 of ``~profile_good`` and the error
     pulse, NOR2 of that and ``load_start``, NOR2 of that and the core reset
     - ``ev_profile_error``, ``net3901`` (``load_start`` buffered),
       ``net5221`` (core reset tree)
     - 3 NOR2 (12)
   * - ``profile_good``: its D on the next state, its QN ``~profile_good``
     - none
     - SDFH (12), on leaf ``clknet_leaf_10_core_clk_regs`` of the
       free-running branch
   * - ``~PROFILE_VALID = ~profile_good | load_busy``, the one long net
       (110 um routed in the trial, to the APB registers' core side)
     - ``load_busy``
     - OR2x2 (12)
   * - ``STATUS`` selected and ``PROFILE_VALID``: NAND3 of the complements
       of ``request_select``, NOR2 of that and ``~PROFILE_VALID``
     - ``u_apb._2370_`` to ``_2372_`` (``request_select`` QN)
     - NAND3, NOR2 (36)
   * - snapshot bit 4: OR2 of the counters' bit 4 and that term, onto the
       A2 input of the AO21 that forms ``capture ? value : hold``
     - ``u_apb._1338_``, which is 0 whenever ``STATUS`` is selected
     - OR2 (36)
   * - ``~ID read``: NOR3 of ``~setup``, ``paddr[11:6] | pwrite`` and
       ``paddr[5:4]``, NAND3 of that, ``~paddr[2]`` and ``~paddr[3]``
     - ``u_apb._1728_``, ``_1732_``, ``_1695_``, ``_1697_``, ``_1719_``
     - NOR3, NAND3 (34)
   * - read data bit 0: AND2 of its old next state and ``~ID read``
     - ``u_apb._1811_``
     - AND2 (34)
   * - read data bit 1: OR2 of its old next state and
       ``NOR2(~ID read, APB reset)``
     - ``u_apb._1809_``, ``_3_`` (APB reset)
     - NOR2, OR2 (34)

That is 13 spare cells of three groups: group 12 (the sequencer's, beside
the loader's ``load_busy`` register), group 36 (``core``, on the core side of
the APB handshake) and group 34 (``apb``, on ``pclk``). No tie net reaches a
cell outside its group. ``flow/eco2/patch.txt`` lists every pin's net after
the fix and ``flow/eco2/taken.txt`` the taken spares, which the ECO stage
checks against each other.

The flip-flop joins chain 1 by the stitching rule of the spare plan, between
two flip-flops of its own clock that are 0.5 um away
(``u_unpack.profile_w[0]`` and ``[1]``): its SE moves to their ``scan_en`` net
``net1423``, its SI to ``profile_w[0]``'s QN, and ``profile_w[1]``'s SI to its
QN. Chain 1 grows from 877 to 878 flip-flops, the length of the five longest.
Because each SDFH passes its data inverted to the next SI, chain 1 changes
from inverting to non-inverting, and the tester's patterns for it follow
(integration notes, release 1.6).

Timing
~~~~~~

The new paths and the tapped nets were timed before routing on release 1.5's
placement with estimated wires (``estimate_parasitics -placement``), with
each spare's Liberty view. Every tap is on a net whose paths have at least
380 ps of setup slack, against about 45 ps that a tap can cost behind a
drive-1 gate, so no tap needs a spare buffer, and release 1.5's worst paths
(+10.8 ps) tap nothing of the fix. The one net beyond the 50 um reach of the
spare plan, ``~PROFILE_VALID``, is driven by the group's OR2x2 rather than
through its buffer, because its path has about 600 ps of slack and the OR2x2
keeps its slew within the limits.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at FF
   * - ``spare_g12_sdfh_0`` D (from ``load_start``; hold on its own loop)
     - +427.0 ps
     - +40.1 ps
   * - ``u_apb.snapshot[4]`` D (from ``request_select``)
     - +609.6 ps
     - +41.9 ps
   * - ``u_apb.s_apb_prdata[0]`` D
     - +931.4 ps
     - +32.4 ps
   * - ``u_apb.s_apb_prdata[1]`` D
     - +927.9 ps
     - +49.2 ps

.. list-table::
   :header-rows: 1

   * - tapped net
     - worst setup slack through it, before and after
   * - ``net3901`` (``load_start``, 13 loads)
     - +388.0 ps, +382.2 ps
   * - ``net5221`` (core reset)
     - +557.2 ps, +553.6 ps
   * - ``ev_profile_error``, ``load_busy``
     - +842.4 ps and +843.2 ps, +762.7 ps and +734.6 ps on the new paths
   * - ``request_select`` QN, ``u_apb._1338_``
     - +660.7 ps and more, +609.6 ps on the new path
   * - the ``pclk`` taps and ``_3_``
     - over +2 ns, within 50 ps of before

The fix's stage times both modes on the extracted wires and fails on any miss.
A miss could be mended only by another tap, another spare, a spare buffer or
the routing, because no cell can be added.

Routing
~~~~~~~

The ECO stage routes only the nets whose pins change: the 13 new nets, the 18
tapped or moved-from nets, and the six tie nets that lose inputs, which keep
their stubs to the spares left. It uses the windowed router of the ECO
stages, which holds every other wire in place as an obstruction and writes
the routed nets alone into the full database. The specification's ECO bound
allows 500 rerouted nets. The router takes any layer from M2 to M7 that the
held wires leave free, so the fix changes metal masks from M1 (the pin
contacts) to M6 in the trial, and the mask list gives them for the release.

Equivalence
~~~~~~~~~~~

The equivalence check pairs registers of the final netlist with those of
revision 1.2's synthesis by name where they match and by function where they
are renamed. The new register is ``u_apb.profile_good`` in synthesis and
``spare_g12_sdfh_0`` in the layout, with the same polarity (its D is the next
state and its QN the complement, as synthesis maps ``profile_good`` onto a
flip-flop with an inverted output), so it is paired as a renamed register.
The RTL match compares the same netlist with revision 1.2's RTL.

After the fix
~~~~~~~~~~~~~

The spare check reads the taken list. It holds every other spare to the
plan, the taken ones to their places, and fails on a spare taken but not
listed and on a listed spare still tied off, and it reports the reach rule
for the spares left. It writes the list of spares left with the views, from
which a later fix starts. The mask list (``scripts/mask_list.py``) compares
release 1.5's and release 1.6's GDS by XOR, one layer at a time, and fails if a
layer below the first metal differs.

ECO 3
-----

Release 1.7 (``fwd_engine_eco3``) is revision 1.3 made on release 1.6's final
database by rewiring spare cells, in the same way as ECO 2 and with its stage
script, connection script and router. Every cell, fill cell and place of
release 1.6 stays, and so do its clock tree and boundary, which the frozen keys
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` hold against that database. The limits are release 1.6's. The plan
was reviewed before the fix was built for release (design review, rows 45 and
on).

Registers that change
~~~~~~~~~~~~~~~~~~~~~

Revision 1.3 synthesized alone with release 1.5's settings
(``build/eco3/1_synth.v``) is the reference netlist. Against revision 1.2 the
next states of ``u_apb.apb_state``, ``request``, ``s_apb_pready``,
``s_apb_prdata`` and ``s_apb_pslverr`` change, all on ``pclk``:

.. list-table::
   :header-rows: 1

   * - register
     - next state in revision 1.3
   * - ``apb_state``, ``request``
     - 0 while the state is not idle and ``access`` (``s_apb_psel &
       s_apb_penable``) is 0, otherwise as in 1.2 with ``ack_pclk & access``
       as the acknowledge of the completion
   * - ``s_apb_pready``, ``s_apb_prdata``, ``s_apb_pslverr``
     - as in 1.2 with ``ack_pclk & access`` as the acknowledge of the
       completion, and ``s_apb_prdata[0]`` 1 at an immediate read of address 0
       (``ID`` 0x46570103)

Terms on release 1.6's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's netlist has the completion as one gate, ``u_apb._4809_``
(NAND2 of ``apb_state[1]`` and ``ack_pclk``, net ``u_apb._336_``), whose output
gates every register that a completion loads. The next states of
``apb_state[0]`` and ``request`` take the inverted APB reset from ``net4506``
and that of ``apb_state[1]`` takes the reset ``_3_`` directly. The fix moves
those four pins:

.. list-table::
   :header-rows: 1

   * - term
     - release 1.6 nets tapped
     - spare cells (group)
   * - ``s_apb_penable`` buffered, the port's first load (it had none)
     - ``s_apb_penable``
     - BUFx4 (6), about 18 um from the pin
   * - ``~access``: NAND2 of ``s_apb_psel`` and ``s_apb_penable``
     - ``net5983`` (``s_apb_psel`` after its input buffer)
     - NAND2 (34)
   * - the acknowledge in the access cycle: NOR2 of ``~access`` and
       ``~ack_pclk``, onto the B input of ``u_apb._4809_``
     - ``u_apb.u_ack_sync._1_`` (the synchronizer's QN)
     - NOR2 (34)
   * - ``busy``: NAND2 of ``~apb_state[0]`` and ``~apb_state[1]``
     - ``u_apb._2366_``, ``u_apb._2365_``
     - NAND2 (34)
   * - ``run = ~(reset | (~access & busy))``, onto ``u_apb._4813_`` B
       (``request``) and ``u_apb._4828_`` A (``apb_state[0]``) in place of
       ``net4506``; its complement onto ``u_apb._4833_`` C (``apb_state[1]``)
       in place of ``_3_``
     - ``_3_``
     - AOI21, INV (34)
   * - ``s_apb_prdata[0]``: its D back on release 1.5's next state
       ``u_apb._1811_``, which is 1 at an ``ID`` read
     - ``u_apb._1811_``
     - ECO 2's AND2 (34) goes back to its tie net

That is six spare cells taken and one given back, so release 1.7 has 18
spares taken and the rest left (``flow/eco3/taken.txt``). ``flow/eco3/patch.txt``
lists every pin's net before and after. ``flow/eco3/terms.py`` applies the
patch to release 1.6's netlist and, for every register that a moved pin
reaches (``apb_state``, ``request``, ``settle_count``, the request fields,
``s_apb_pready``, ``s_apb_pslverr`` and ``s_apb_prdata``), evaluates the old
and new next states over every combination of their flip-flop outputs and
ports with the cells' Liberty functions and proves the new one equal to
revision 1.3's. The ECO stage runs it on the database that it starts from.


Timing and routing
~~~~~~~~~~~~~~~~~~

Every new path runs on ``pclk`` (5 ns) from a port with a 2.25 ns budget or
from a ``pclk`` flip-flop, so the fix leaves wide setup margins. The one long
net is ``eco3_penable`` (about 57 um), from group 6's buffer beside the
``s_apb_penable`` pin to group 34, because the pins of ``s_apb_penable`` and
``s_apb_psel`` lie 54 um apart and no group lies between them. The fix stage
routes the 19 nets whose pins change with every other wire held, removes ECO
2's AND2 output net, which the patch leaves without pins, and times both modes
on the extracted wires. Through the new cells the worst setup slack at SS is
+2188.1 ps and the worst hold slack at FF +33.2 ps (run ``signoff-eco3-1``).
The fix changes the masks of M1 to M6 and V1 to V5 against release 1.6.
