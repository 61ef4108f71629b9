Bastrop-FWD engine interface
============================

The engine takes profiles and sequences on a 64-bit AXI4-Stream input on the
west edge, returns one result word per sequence on a 64-bit AXI4-Stream output
on the east edge, and has status and control registers on an APB port on the
south edge. The recurrence and number format are given in the engine
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core_clk
     - input stream data
   * - ``s_axis_tkeep``
     - in
     - 8
     - core_clk
     - residue bytes of the last beat of a sequence packet
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - 1 on profile-class packets, 0 on sequence packets
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - input beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - result word
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - 1 on the end-of-batch word
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - result word valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - result word accepted
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``s_apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``s_apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``s_apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``s_apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``s_apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

A beat is transferred on a rising edge of ``core_clk`` on which ``tvalid`` and
``tready`` are both 1. Both streams follow AXI4-Stream: a source keeps a beat
unchanged until it is transferred, and the engine can lower ``s_axis_tready``
or hold ``m_axis_tvalid`` low on any cycle. Every port is registered next to
its edge.

Input stream
------------

The input carries packets of two classes. ``s_axis_tuser`` on the first beat of
a packet sets its class, and ``s_axis_tlast`` ends it. The opcode of a
profile-class packet is bits 7:0 of its first beat.

Profile packet
~~~~~~~~~~~~~~

A profile packet (``tuser`` 1, opcode 0x01) loads a profile of ``M = 4W``
nodes, ``W`` from 1 to 64. Its beats are, in order:

.. list-table::
   :header-rows: 1

   * - beats
     - bits 15:0
     - bits 31:16
     - bits 47:32
     - bits 63:48
   * - header
     - opcode 0x01 (bits 7:0), ``W - 1`` (bits 13:8), bits 15:14 ignored
     - ignored
     - ignored
     - ignored
   * - special 0
     - tNN
     - tNB
     - tJJ
     - tJB
   * - special 1
     - tEJ
     - tEC
     - tCC
     - tBM
   * - transitions, for ``j`` = 0 to W-1, for lane ``l`` = 0 to 3, beat 0
     - tMM
     - tMI
     - tMD
     - tIM
   * - same, beat 1
     - tII
     - tDM
     - tDD
     - ignored
   * - emissions, for residue ``x`` = 0 to 19, for ``w`` = 0 to ceil(W/8)-1,
       for lane ``l`` = 0 to 3, beat 0
     - node 8w
     - node 8w+1
     - node 8w+2
     - node 8w+3
   * - same, beat 1
     - node 8w+4
     - node 8w+5
     - node 8w+6
     - node 8w+7

Node ``j`` of lane ``l`` is profile node ``lW + j``. Emission values of nodes at
or past ``W`` within a lane are stored and never used. A profile packet has
``3 + 8W + 160 x ceil(W/8)`` beats (1,795 at M = 256). A profile packet with
another beat count sets the sticky ``PROFILE_ERROR`` status bit. A longer
packet sets it and ends its load at its expected count, and its later beats are
discarded as they arrive, so busy can fall while they are still to come. A
short packet leaves the words it did not reach unchanged. Scores stay undefined
until the next complete load.

A profile header waits in the packet queue until both slots are free and every
earlier result has entered the score buffer. Until then the engine does not
accept the profile's first data beat. The loaded profile stays in use until the
next profile load or a core reset.

End-of-batch word
~~~~~~~~~~~~~~~~~

A one-beat packet with ``tuser`` 1 and opcode 0x02 ends a batch. Bits 63:32 are
a tag, and bits 31:8 are ignored. Once every sequence before it has finished,
the engine sends the end-of-batch word on the output with ``m_axis_tlast`` 1
and the tag in bits 31:0. A batch must end with this word, because a free slot
holds the engine until its next packet arrives. Beats after the first up to
``tlast`` are discarded.

A profile-class packet with any other opcode is discarded up to its ``tlast``
and sets the sticky ``OPCODE_ERROR`` status bit.

Sequence packet
~~~~~~~~~~~~~~~

A sequence packet (``tuser`` 0) is an ID header followed by residue beats.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - header
     - sequence ID in bits 31:0; bits 63:32 ignored
   * - residue beats
     - eight residue codes, residue ``8b + n`` of the packet in bits ``8n + 7``
       to ``8n``
   * - last beat
     - as a residue beat, holding as many residues (from byte 0 up) as
       ``s_axis_tkeep`` has bits set

``s_axis_tkeep`` is read only on the last beat of a sequence packet. It must
mark bytes from 0 up without gaps, because the engine reads only its count of
set bits. A header beat with ``tlast`` 1 is a sequence of length 0. A last beat
with ``tkeep`` 0x00 adds no residue.

Residue codes 0 to 19 index the profile's emission table. A code from 20 to 255
is scored with an emission odds of exactly one and is counted in
``CODE_COUNT``.

A sequence longer than 3,072 residues is scored on its first 3,072. The rest of
its residues are discarded and the sequence is counted in ``LONG_COUNT``.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:0
     - bits 47:32
     - bits 63:48
     - ``tlast``
   * - result
     - sequence ID
     - scale total ``S``
     - ``C(L)``
     - 0
   * - end of batch
     - tag
     - 0
     - 0
     - 1

Results leave in the order in which the sequences finish. The slot rules of the
engine specification fix that order from the input packet order alone. Two
sequences that finish at the same row-pair boundary leave slot A's first. A
sequence of length 0 gives ``S`` 0 and ``C`` 0x0000.

APB registers
-------------

The APB port follows AMBA APB with wait states. Addresses are byte addresses
and bits 1:0 are ignored. Registers marked "snapshot" live on ``core_clk``, so
a read of one of them, like a write to ``CONTROL``, crosses to the core and
back and has wait states. Every other access completes without a wait state
outside a reset. The engine decodes a transfer from ``s_apb_psel`` in its setup
cycle. Because ``s_apb_pready`` is registered, it is first asserted in the
access cycle. From revision 1.3 a crossing access completes only in its access
cycle, and is abandoned at any ``pclk`` edge after its take-up that sees
``s_apb_psel`` or ``s_apb_penable`` low before it completes. Earlier revisions
never read ``s_apb_penable``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x46570100 (1.0), 0x46570101 (1.1), 0x46570102 (1.2), 0x46570103 (1.3)
     - block identifier and revision
   * - 0x004
     - ``STATUS``
     - read, snapshot
     - 0x00000000
     - bit 0 busy (a slot running, a packet queued or a load in progress),
       bit 1 ``PROFILE_ERROR``, bit 2 ``OPCODE_ERROR``, bit 3
       ``OUTPUT_VALID`` (from 1.1, 0 in 1.0), bit 4 ``PROFILE_VALID``
       (1.2, 0 before), bits 22:16 ``W - 1`` of the loaded profile, other
       bits read 0
   * - 0x008
     - ``CONTROL``
     - write
     -
     - bit 0: 1 clears every counter and both sticky error bits; a read
       returns 0 without error
   * - 0x010
     - ``SEQ_COUNT``
     - read, snapshot
     - 0
     - results sent to the score buffer
   * - 0x014
     - ``RESIDUE_COUNT``
     - read, snapshot
     - 0
     - residues written to the ring
   * - 0x018
     - ``CODE_COUNT``
     - read, snapshot
     - 0
     - residues with a code of 20 or more written to the ring
   * - 0x01C
     - ``LONG_COUNT``
     - read, snapshot
     - 0
     - sequences cut at 3,072 residues
   * - 0x020
     - ``RUN_COUNT``
     - read, snapshot
     - 0
     - un-held ``core_clk`` cycles
   * - 0x024
     - ``HOLD_COUNT``
     - read, snapshot
     - 0
     - held ``core_clk`` cycles
   * - 0x028
     - ``BATCH_COUNT``
     - read, snapshot
     - 0
     - end-of-batch words sent

The ``ID`` register gives the revision in its low byte (0x00 for 1.0, 0x01 for
1.1, 0x02 for 1.2, 0x03 for 1.3). Revision 1.1 differs from 1.0 in ``ID`` and
in ``STATUS`` bit 3 alone, revision 1.2 from 1.1 in ``ID`` and in ``STATUS``
bit 4 alone, and revision 1.3 from 1.2 in ``ID`` and in what happens to a
crossing access that the master leaves before it completes (Requests that
meet).
``OUTPUT_VALID`` is the value of ``m_axis_tvalid`` at the ``core_clk`` edge at
which the core takes the request, like the other ``STATUS`` bits, so a word
that leaves at that edge reads as 1. It is 0 after a core reset. Read together
with busy, it tells an engine that waits on its collector (``OUTPUT_VALID`` 1
over successive reads) from one that computes (busy 1, ``OUTPUT_VALID`` 0).

``PROFILE_VALID`` (1.2) is 1 while the profile in use is complete, so that
scores are defined. A load starts at the ``core_clk`` edge at which the loader
takes the profile header from the head of the packet queue, which is the edge
at which ``W - 1`` in ``STATUS`` takes the new profile's value. It ends at the
edge at which the loader, its last word written, leaves the load. The
sequencer leaves its load state one edge later, so busy, where nothing else
holds it, falls one edge after the end of the load.

.. list-table::
   :header-rows: 1

   * - event
     - ``PROFILE_VALID``
   * - core reset
     - 0 from the reset, until a later load ends with the exact beat count
   * - a load starts
     - 0 from that edge until the load ends
   * - a load ends with the exact beat count
     - 1 from that edge until the next load starts or a core reset
   * - a load ends with another beat count (it sets ``PROFILE_ERROR``)
     - stays 0
   * - ``CONTROL`` clear, APB reset, opcode error, sequences and batches
     - unchanged

``PROFILE_VALID`` is read as a snapshot with the other ``STATUS`` bits, at the
edge at which the core takes the request (rule 4 of APB wait states). A read
that the core takes at the edge where a load starts returns the value from
before the load together with the old ``W - 1``, and one taken at any later
edge of the load returns 0 with the new ``W - 1``. A read taken at the edge
where a load ends returns 0, and one taken at the next edge returns 1 after a
load with the exact beat count. Software that has sent a profile reads
``STATUS`` until busy is 0, and then takes ``PROFILE_VALID`` 1 as a complete
load and 0 as a load to repeat. The sequences that follow a load that ended
with the bit at 1, up to the next profile header in the stream, have defined
scores. A bit that reads 1 while a later profile header is still queued belongs
to the earlier load. Unlike the sticky ``PROFILE_ERROR``, the bit needs neither
a ``CONTROL`` clear nor a reset after a bad load, because the next complete
load sets it.

Counters are 32 bits wide and wrap. A snapshot read copies the addressed
register alone, at the ``core_clk`` edge at which the core takes the request,
so a counter that is counting reads as its whole value at that edge. Two reads
are two instants. A read of any other address returns 0 with
``s_apb_pslverr`` 1, and so does a write to any register but ``CONTROL``,
which then has no effect.

``RESIDUE_COUNT``, ``CODE_COUNT``, ``LONG_COUNT`` and ``OPCODE_ERROR`` take a
beat's event at the second ``core_clk`` edge after its transfer, or later while
the beat waits in the input registers (at most two beats) for room in the
packet queue or the ring. ``PROFILE_ERROR`` is set as the load takes the
packet's last beat, or as the load starts for a header alone. After a core
reset ``RUN_COUNT`` and ``HOLD_COUNT`` count from the third edge that sees
``core_rst_n`` high, and the engine holds until its first packet.

APB wait states
~~~~~~~~~~~~~~~

Edges here are rising clock edges. A transfer whose setup cycle ends at
``pclk`` edge ``S`` has ``N`` wait states when ``s_apb_pready`` rises at edge
``S + N``, so that the master samples it at edge ``S + N + 1``. The APB
registers are in reset from the third ``pclk`` edge that sees ``presetn`` low
up to the second edge that sees it high, and the core likewise on
``core_clk`` and ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - access
     - wait states at the rated clocks
   * - read of ``ID``, ``CONTROL`` or an unmapped address, write to any
       register but ``CONTROL``
     - 0
   * - snapshot read, ``CONTROL`` write
     - 4
   * - first access after an APB reset whose setup cycle ends at the first or
       second edge that sees ``presetn`` high
     - 2 or 1, and 8 or 7 for a snapshot read or ``CONTROL`` write
   * - snapshot read or ``CONTROL`` write whose setup cycle ends at the third,
       fourth or fifth edge that sees ``presetn`` high
     - 6, 5 or 4
   * - snapshot read or ``CONTROL`` write that meets a core reset
     - 4 or more, from rule 4 below

These counts follow from five rules, which hold for a ``pclk`` period of two
to eight ``core_clk`` periods:

1. The APB side takes a transfer up at edge ``S``, or at the first later edge
   at which it is out of reset. From revision 1.3 an edge at which it abandons
   a crossing takes nothing up, so a transfer whose setup cycle ends there is
   taken up at the next edge, with one more wait state than the table gives.
2. An access that does not cross raises ``s_apb_pready`` at that edge.
3. A snapshot read or ``CONTROL`` write raises a request at the first edge
   after the take-up at which the APB side has been out of reset for three
   edges (the sixth edge that sees ``presetn`` high at the earliest), and has
   seen the acknowledge of the previous crossing fall. An edge of one clock
   sees a signal of the other clock from the third edge after it changes,
   because of the two-flip-flop synchronizer.
4. The core takes the request at the third ``core_clk`` edge after it rises,
   once its previous acknowledge has fallen, and not before the eighteenth
   edge that sees ``core_rst_n`` high. At that edge it copies the register or
   clears the counters, and raises the acknowledge.
5. ``s_apb_pready`` rises at the third ``pclk`` edge after the acknowledge
   rises, and the request falls at the same edge. From revision 1.3 that edge
   must also find the transfer in its access cycle, which it always does
   outside an APB reset. The acknowledge falls at the third ``core_clk`` edge
   after the request falls, or in a core reset.

At the rated clocks the core takes a request and drops its acknowledge within
one ``pclk`` cycle, so a crossing access with no reset nearby has exactly four
wait states, back-to-back accesses included. With ``core_clk`` at half rate
(2.5 ns), the end of that range, it has four to six. The wait after an APB
reset in rule 3 lets the acknowledge of a request cut by the reset fall first.
The wait after a core reset in rule 4 lets an acknowledge cut short by the
reset leave the APB side before the next one rises.

Resets at the ports
-------------------

Each reset is synchronized in its own domain for assertion and release, and must
be held low for at least four cycles of that domain's clock.

.. list-table::
   :header-rows: 1

   * - port
     - ``core_rst_n`` low
     - ``presetn`` low
   * - ``s_axis_tready``
     - 0 from the third ``core_clk`` edge after the fall until the third edge
       after the rise
     - unchanged
   * - ``m_axis_tvalid``
     - 0 over the same edges; buffered results are lost
     - unchanged
   * - ``s_apb_pready``
     - a snapshot read or ``CONTROL`` write waits for the core, as given under
       APB wait states
     - 0 from the third ``pclk`` edge after the fall until the third edge after
       the rise
   * - ``s_apb_prdata``, ``s_apb_pslverr``
     - unchanged
     - 0

A beat transferred before the reset takes effect is discarded with the rest of
the engine's contents. After a core reset the profile size reads as ``W - 1``
of 0 and a profile must be loaded before the next sequence. The first accesses
after either reset wait as given under APB wait states.

At power-up the APB reset must take hold at least three ``core_clk`` cycles
before the eighteenth ``core_clk`` edge that sees ``core_rst_n`` high, because
until then the core can take the APB side's start state as a request. Both
resets falling together at their minimum lengths meet this at the rated clocks.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either outcome can occur and a
user must not rely on one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - ``CONTROL`` clear while a batch runs
     - Every counter and both sticky error bits are zeroed at the
       ``core_clk`` edge at which the core takes the request (rule 4 of APB
       wait states), and count again from the next cycle. An event in the
       cycle of that edge is discarded with the old counts. Sequences, the
       loaded profile, ``W - 1`` in ``STATUS`` and both streams are not
       affected.
   * - snapshot read of a counter while it counts
     - The read returns the value at the edge at which the core takes the
       request. Successive reads of one counter never decrease, until it
       wraps or is cleared. ``SEQ_COUNT`` and ``BATCH_COUNT`` count a word
       when it enters the two-word output buffer, so they can lead the words
       accepted at the port by two.
   * - ``STATUS`` read while a word leaves (1.1)
     - ``OUTPUT_VALID`` is ``m_axis_tvalid`` at the edge at which the core
       takes the request (rule 4 of APB wait states). A word accepted at that
       edge reads as 1, and 0 is read only if ``m_axis_tvalid`` was low at
       it. With the output stalled and a word waiting, every read returns 1.
       With no word waiting it returns 0. Where words leave and arrive
       within the access, the value read is that of one of the edges between
       the setup cycle and the rise of ``s_apb_pready``.
   * - ``STATUS`` read across a core reset (1.1)
     - The order is free, as for any snapshot read that meets a core reset.
       The read returns ``OUTPUT_VALID`` from before the reset, or 0 if the
       core takes the request in or after the reset, together with the other
       bits of the same instant. The first ``STATUS`` read after a core reset
       returns 0 in bit 3 until a result reaches the output.
   * - ``STATUS`` read across a core reset (1.2)
     - The order is free, as above. The read returns ``PROFILE_VALID`` from
       before the reset, or 0. After the reset it reads 0 until a load ends
       with the exact beat count.
   * - ``STATUS`` read while a profile loads (1.2)
     - A profile header queued behind sequences does not start its load, so
       ``PROFILE_VALID`` stays 1 while the sequences ahead of it are scored
       with the old profile. It reads 0 from the edge after the load starts
       and until the edge after it ends, as given under APB registers.
   * - ``CONTROL`` clear with a profile loaded (1.2)
     - ``PROFILE_ERROR`` and the counters are zeroed. ``PROFILE_VALID`` is not
       changed, so after a bad load it stays 0 until a complete load.
   * - reads of two registers
     - Each has its own instant. ``RUN_COUNT`` and ``HOLD_COUNT`` read one
       after the other add up to the ``core_clk`` cycles since the counters
       were zeroed only while the engine is idle, when ``RUN_COUNT`` stands
       still.
   * - profile header behind running or finishing sequences
     - The header waits at the head of the packet queue until both slots are
       free and every earlier result has entered the score buffer. Sequences
       ahead of it are scored with the old profile, those behind it with the
       new one, and the results leave in packet order. A stalled output
       delays the load.
   * - end-of-batch word behind queued headers
     - The word waits in the packet queue behind the headers before it. It is
       served at the head of the queue when both slots are free, and leaves
       after every earlier result and before any later one. Sequence headers
       behind it wait, so the other slot runs empty while the last sequences
       of the batch finish.
   * - two sequences finishing at one row-pair boundary
     - Slot A's result leaves first.
   * - results finishing into a stalled output
     - A sequence reserves its score buffer entry before its last row, and the
       compute side holds while no entry is free, so no result is lost and
       every held cycle is counted in ``HOLD_COUNT``.
   * - input beats of a third sequence while two fill the ring
     - ``s_axis_tready`` stays low until the older sequence frees ring space.
       A cut sequence beyond 3,072 residues has its rest discarded.
   * - core reset during a stream transfer
     - Beats accepted before the reset takes effect are discarded with the
       rest of the engine's contents, and so are the words in the output
       buffer. The source restarts with a profile.
   * - core reset during a snapshot read or ``CONTROL`` write
     - The access completes without error. The order is free: a read returns
       the value from before the reset or one from after it, and a clear acts
       on the old counters or on the zeroed ones.
   * - APB reset during a snapshot read or ``CONTROL`` write
     - A transfer whose ``s_apb_pready`` rises before the reset takes hold
       completes then. One that the master still drives is taken up again at
       the first edge out of reset and completes by the rules, and one that it
       drops must be repeated (1.3). A dropped transfer is seen at the first
       ``pclk`` edge with ``s_apb_psel`` or ``s_apb_penable`` low, where its
       crossing is abandoned, so a transfer that the master starts after it is
       taken up on its own, one edge after its setup cycle if that cycle ends
       at the same edge. In revisions 1.0 to 1.2 such a transfer can
       complete at once with the dropped transfer's data. The core and both
       streams go on unchanged. A ``CONTROL`` clear whose request rose before
       the reset took hold on the APB side (the third ``pclk`` edge that sees
       ``presetn`` low) and, from 1.3, before the master dropped it still
       takes effect, unless the core is in reset or in its first 15 cycles
       after one, and one whose request had not risen has none. For a
       transfer that started with the handshake idle and the APB side
       settled, the request rises at the edge after the setup cycle if the
       transfer is still in its access cycle there, so such a clear takes
       effect.
   * - both resets together during a read
     - Both domains reset. The next access completes by the rules of APB wait
       states.
   * - transfer whose setup cycle falls inside an APB reset
     - It is taken up at the first edge out of reset (rule 1 of APB wait
       states).
   * - snapshot read or ``CONTROL`` write right after another
     - The request waits until the APB side has seen the previous
       acknowledge fall (rule 3 of APB wait states).
