Bastrop-FWD verification
========================

The engine is verified at its ports by one self-checking testbench,
``fwd_engine_tb``, which instantiates ``fwd_engine`` as ``dut`` and never
looks inside it. Input streams and the expected result words come from case
files that a generator writes with the reference model, so the testbench
itself never computes a score. Every run ends with ``BENCH PASS`` only when no
check has failed, and otherwise prints a ``BENCH FAIL`` line for each of the
first 60 failures and a count at the end.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (1.25 ns by default)
and ``pclk`` at 5.018 ns. The APB clock is set slightly off four core periods
so that the phase between the two clocks moves through every value during a
run. Rising edges of ``core_clk`` fall on odd picoseconds and those of
``pclk`` on even ones, so the two clocks never have an edge at the same time
and every synchronizer has one defined outcome. Both resets are low from time
zero. ``core_rst_n`` rises after about seven core cycles and ``presetn`` about
two ``pclk`` cycles later.

The stream driver offers the beats of a case in order and keeps each beat
stable until it is accepted. It can insert idle cycles before a beat, either
at random (a chance per offered beat and a largest gap) or at fixed places in
the packet structure. While ``s_axis_tvalid`` is low the data, ``tkeep``,
``tuser`` and ``tlast`` lines carry random values. The output side drives
``m_axis_tready`` low at random (a chance per cycle and a longest stall) or for
fixed stalls placed by result index. All inputs change on the falling edge of
their clock. The APB master issues one transfer at a time with a setup phase
and waits up to 1,000 ``pclk`` cycles for ``s_apb_pready``. It normally leaves
``s_apb_psel`` low for one cycle between transfers, and in a burst starts the
next setup phase in the cycle after the previous access phase.

The following checks are active in every run from the first core reset on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - result words
     - Every accepted output word equals the next expected word of the case,
       ``tlast`` included, and no word arrives beyond the expected list.
   * - output stability
     - A word offered and not accepted is offered again unchanged on the next
       cycle, except across a core reset.
   * - core reset window
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 at every ``core_clk``
       edge after the third edge that sees ``core_rst_n`` low, up to and
       including the third edge that sees it high again.
   * - APB reset window
     - ``s_apb_pready``, ``s_apb_prdata`` and ``s_apb_pslverr`` are 0 over the
       same edges of ``pclk`` and ``presetn``.
   * - APB wait states
     - At every ``pclk`` edge ``s_apb_pready`` equals the value that an
       expected handshake in the testbench gives. It applies the five rules
       of APB wait states in the interface specification to the port
       signals and both resets, so every access, whether it completes or is
       cut by a reset, has exactly its stated wait states. A run prints the
       wait states it saw for each kind of access.
   * - port timing
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
       ``m_axis_tdata`` change only at the time of a ``core_clk`` rising edge,
       and the three APB outputs only at the time of a ``pclk`` rising edge.
       Because inputs and resets change between edges, a combinational path
       from an input or an asynchronous reset to an output is reported.
   * - registers
     - After a case has drained, ``SEQ_COUNT``, ``RESIDUE_COUNT``,
       ``CODE_COUNT``, ``LONG_COUNT``, ``BATCH_COUNT``, ``STATUS`` and
       ``RUN_COUNT`` are read over APB and compared with the model's values.
       ``RUN_COUNT`` must equal the model's row pairs times ``2W + 14``.
   * - cycle accounting
     - On an idle engine, ``RUN_COUNT`` and then ``HOLD_COUNT`` are read, and
       their sum must equal the ``core_clk`` cycles strictly between the edge
       that last zeroed the counters (the last edge of a core reset, or the
       edge at which the core took a ``CONTROL`` clear) and the edge at which
       it took the ``HOLD_COUNT`` read, both from the expected handshake. Every cycle is
       thus counted once, as un-held or held. This follows every register
       check.
   * - watchdog
     - A run fails after 100,000 core cycles without an accepted beat, an
       accepted word or a completed APB transfer.

Resets are applied between clock edges, at least a tenth of a period away
from the nearest edge of the clock they belong to, so that the testbench and
the synchronizer agree on the edge that first sees them.

Case files
----------

``tests/cases/gen_cases.py`` writes every case from fixed seeds and calls the
reference model, so running it again reproduces the committed files exactly.
Each file starts with a comment line that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - file
     - contents
   * - ``NAME.in``
     - Input beats. The first line after the comment holds the beat count in
       hex. Each following line is one 74-bit beat in 19 hex digits:
       ``tuser`` (bit 73), ``tlast`` (bit 72), ``tkeep`` (bits 71 to 64) and
       ``tdata``.
   * - ``NAME.out``
     - Expected output words from the model's ``run_stream``. The first line
       after the comment holds the word count. Each following line is
       ``tlast`` (bit 64) above ``tdata`` in 17 hex digits.
   * - ``NAME.reg``
     - Eight 32-bit values after a count line: ``SEQ_COUNT``,
       ``RESIDUE_COUNT``, ``CODE_COUNT``, ``LONG_COUNT``, ``BATCH_COUNT`` and
       ``STATUS`` of an idle engine, the model's un-held cycle count, and the
       number of cells (sum of ``L x M``) of the case.

Register values hold for a case that starts from a core reset or a
``CONTROL`` clear. Profiles are drawn from probability-like values unless a
case needs otherwise. Ignored fields of the profile header, the unused
sixteen bits of each second transition beat, emission slots past ``W`` and
unused bytes of a last residue beat carry random values.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - stream
   * - ``workload``
     - One profile at ``W = 64`` (M = 256) with ``tDD`` from 0.95 to 1.0, then
       16 sequences of 100 to 200 residues whose lengths let both slots finish
       together, and an end-of-batch word. The lane products change 16 of the
       17 words, so carries cross all four lanes.
   * - ``stalls``
     - Profiles at ``W`` of 16, 8 and 1. Sequences of 0 to 95 residues, with
       codes 20, 77, 200 and 255, end-of-batch words after some of them, and 60
       packets of 0 to 10 residues on the smallest profile, where input and
       collector set the pace.
   * - ``hold_scope``
     - ``W = 4``, 40 sequences of 1 to 40 residues in four batches.
   * - ``codes``
     - ``W = 2``, 30 sequences of 1 to 40 residues, half of them codes 19, 20,
       31, 32 or 255 and a tenth other codes from 20 to 255.
   * - ``operands``
     - Sixteen profiles at ``W = 3`` with ``tNN``, ``tEJ`` and ``tCC`` of 0 and
       ``tNB``, ``tBM`` and ``tEC`` of 1, so that ``beta`` is 0 after row 0 and
       ``C(L)`` equals ``E(L)``. Emissions are 0 except at one node per code,
       so each sequence carries one value along a single path and ends with
       one exact product in ``C(L)``: ``I x tII`` of node 3 (lane 1), read at
       node 4 after two rows of an all-zero code, ``Dl x tDM`` of node 10 and
       ``c(3) x Q`` of node 9 (lane 3), each read one row later. Every operand
       pair has an exact significand product within 4 units of a rounding
       half-way point, with operands between 2^-6 and 2^7, and each profile is
       followed by five sequences per path and an end-of-batch word.
   * - ``batches``
     - ``W = 8``: batches of one, two and three sequences of unequal length,
       then five sequences followed directly by a reload at ``W = 5`` and two
       more sequences.
   * - ``reload``
     - ``W = 6``, 3, 7 and 2. Each batch or run of sequences is followed by a
       reload, once without an end-of-batch word in between.
   * - ``rescale``
     - ``W = 2`` with an emission odds of about 2^6 for code 5 and 2^100 for
       code 7. The model places the first row whose ``E(i)`` reaches 2^64 at
       row 25, so sequences of 25 and 26 residues cross at row ``L`` and at
       row ``L - 1``, each followed by another sequence in the same slot,
       first in slot A and then in slot B. A sequence of 1,030 codes 7
       rescales in every row until the scale total saturates at 65,535.
   * - ``resets_small``
     - ``W = 2`` and five sequences of 5 to 30 residues.
   * - ``resets_traffic``
     - ``W = 4`` and 30 sequences of 10 to 60 residues in five batches.
   * - ``ring``
     - ``W = 1``, one sequence of 3,072 residues, then 700 packets of
       alternately 1 and 8 residues, 3,150 rows of short packets in all.
   * - ``edges_a``
     - ``W = 1`` with zero-exponent values that have a non-zero fraction.
       Sequences of length 0 (header with ``tlast``, and a header followed by
       a last beat with ``tkeep`` 0x00), of length 1, and with last-beat
       ``tkeep`` of 0x01 to 0xFF, 0x00, 0x80, 0xA5, 0x5A and 0x10. These
       packets carry random ``tkeep`` on other beats and random ``tuser``
       after the first beat. Profile-class packets with opcodes 0x00, 0x03 and
       0xFF, and an end-of-batch packet of three beats.
   * - ``edges_b``
     - A profile packet cut to 100 beats, one 5 beats too long, then a
       complete one at ``W = 9`` (M = 36) and sequences of 0 to 100 residues.
   * - ``edges_c``
     - ``W = 1``, a sequence of 3,100 residues beside one of exactly 3,072,
       then one of 600 residues, which fills the ring space that the older
       sequence frees, and one of a single residue.

Runs
----

The sign-off runs are the twelve below, and each run is named after its
plusargs. The seed sets ``$urandom`` for gaps, stalls and reset times.

.. list-table::
   :header-rows: 1
   :widths: 17 35 30 18

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - ``workload`` with no gaps and no backpressure.
     - Results, registers, and ``FIGURE cells_per_cycle`` from the first
       sequence beat accepted to the last result accepted (goal at least
       3.5). The run also gives the switching activity for power.
     - throughput, lane carries (design review, row 6)
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - ``stalls`` without stalls, a core reset, then ``stalls`` with a 30%
       chance of a gap of 1 to 64 cycles before a beat and a 30% chance per
       cycle of a stall of 1 to 64 cycles.
     - Results and registers of both passes. ``RUN_COUNT`` is equal in both,
       and ``HOLD_COUNT`` grows under stalls.
     - acceptance case: exact scores under random gaps and backpressure, and
       one cycle for each held cycle; hold scope (design review, row 1)
   * - ``+test=hold_scope +seed=3``
     - ``hold_scope`` with gaps inside sequence packets: 300 cycles after
       every tenth header, up to 100 after other headers, and up to 40 before
       half of the other beats. ``m_axis_tready`` is low for 1,500 cycles
       before words 4, 14, 24 and 34.
     - Results and registers.
     - hold scope (design review, row 1)
   * - ``+test=codes +seed=4``
     - ``codes`` with a 30% chance of a gap of 1 to 16 cycles before a beat,
       then a ``CONTROL`` clear and ``operands``.
     - Results, ``CODE_COUNT`` and registers.
     - residue codes (design review, row 5), rounding of the lane products
   * - ``+test=batches +seed=5``
     - ``batches`` with 400 idle cycles before every end-of-batch word and 10%
       backpressure.
     - Results, end-of-batch words in order, registers.
     - batch end and reload order (design review, row 2)
   * - ``+test=reload +seed=6``
     - ``reload`` twice. ``m_axis_tready`` is low for 800 cycles before the
       last two results ahead of every end-of-batch word and every reload.
       In the first pass ``SEQ_COUNT``, ``BATCH_COUNT``, ``RUN_COUNT`` and
       ``HOLD_COUNT`` are read in turn while the case runs. In the second a
       ``CONTROL`` clear is written after 2 to 11 results.
     - Results of both passes, so that each batch is scored with its own
       profile only. A read while counting lies between the words accepted
       before and after its transfer (``SEQ_COUNT`` and ``BATCH_COUNT`` may
       lead by two), is not below the read before it, and ``RUN_COUNT`` stays
       within the case's. After the clear, ``SEQ_COUNT`` and ``BATCH_COUNT``
       lie between the words accepted after the clear ended (less two) and
       after it began, ``RUN_COUNT`` is below the case's, and the cycle
       accounting holds.
     - reload with a stalled collector (design review, row 9), counters read
       while counting, clear while running
   * - ``+test=rescale``
     - ``rescale``.
     - Results and scale totals.
     - rescale at the last rows (design review, row 3)
   * - ``+test=resets +seed=1``, ``+test=resets +seed=3``
     - ``resets_traffic`` with 10% gaps and stalls while ``presetn`` is low
       for four ``pclk`` cycles from each of the first twelve cycles of a
       transfer, alternately a ``SEQ_COUNT`` read and a ``CONTROL`` write of
       0. ``resets_small`` while ``core_rst_n`` is low for four core cycles
       from each of the first twelve ``pclk`` cycles of a ``SEQ_COUNT`` read,
       then from each of the first six of a ``CONTROL`` clear. Sixteen core
       resets of the idle engine, each followed at once by a counter read.
       Four core resets of 4 to 9 cycles at random points of
       ``resets_traffic`` with 20% gaps and stalls. Three resets of both
       ports together during a snapshot read. After every core reset the
       case restarts with its profile, offered in the first cycle after
       ``core_rst_n`` rises. After every APB reset a read starts in the first
       cycle after ``presetn`` rises. Last, on the idle engine, eight
       ``CONTROL`` clears each start in the first cycle after an APB reset
       and are cut by a second APB reset 0 to 7 cycles after their setup
       cycle.
     - Both reset windows, port timing and wait states, so also the first
       access after each reset. Results up to a core reset match the start
       of the case and results after it match the whole case. The core keeps
       its results and counters through APB resets. A read that spans a core
       reset completes without error and returns at most the case's result
       count, and a clear that spans one completes without error. The first
       read after an APB reset completes, and ``ID`` reads 0x46570100. After
       the idle core resets the counters read 0, and then ``STATUS``,
       ``SEQ_COUNT``, ``RESIDUE_COUNT`` and ``BATCH_COUNT`` too. The cycle
       accounting after each cut clear shows that it took effect exactly when
       the expected handshake raised its request before the second reset,
       and both outcomes occur.
     - resets and port timing (design review, rows 4 and 10)
   * - ``+test=ring``
     - ``ring``.
     - Results. The watchdog reports a ring that cannot free space.
     - ring release (design review, row 8)
   * - ``+test=edges +seed=9``
     - ``edges_a``, ``edges_b`` with 20% backpressure and ``edges_c``, with a
       ``CONTROL`` clear before each and a register check after each. Between
       ``edges_b`` and ``edges_c`` the APB accesses listed below.
     - Results, ``OPCODE_ERROR``, ``PROFILE_ERROR``, ``LONG_COUNT``, ``W - 1``
       in ``STATUS``, ``CONTROL`` clear, APB responses.
     - W of 1 and 9, length 0 and 1, long sequences, ring space of the older
       slot, ``tkeep``, opcodes, profile length, APB errors, back-to-back
       transfers

The APB accesses of the ``edges`` run are: ``ID`` at 0x000 and 0x003 with no
wait state; reads of 0x00C, 0x02C, 0x100 and 0xFFC, which must return 0 with
``s_apb_pslverr``; writes to ``ID``, ``SEQ_COUNT``, ``STATUS`` and 0x030,
which must return ``s_apb_pslverr`` and change nothing; a ``CONTROL`` write
with bit 0 clear, which must change nothing; and a ``CONTROL`` read, which
must return 0 without ``s_apb_pslverr``. Then twelve reads of ``ID`` and the
snapshot registers follow as one burst, with neighbouring values that differ,
first at the rated clocks and then with ``core_clk`` at half rate (2.5 ns). At
half rate the acknowledge of one read is still falling when the next read
starts, which checks that the handshake waits for it. Each read must return
the register's value without ``s_apb_pslverr``. After the ``CONTROL`` clear of
the ``edges`` run, every counter reads 0, both error bits are clear and
``W - 1`` is kept.

Requests that meet
------------------

Each entry of the table of requests that meet in the interface specification
is checked as below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - checked by
   * - ``CONTROL`` clear while a batch runs
     - ``reload`` run, second pass. The cycle accounting shows that the
       run-or-held event of the clear's own cycle is discarded.
   * - snapshot read of a counter while it counts
     - ``reload`` run, first pass, and the cycle accounting of every run,
       which reads ``HOLD_COUNT`` while it counts on an idle engine
   * - reads of two registers
     - cycle accounting of every run
   * - profile header behind running or finishing sequences
     - ``batches`` (a reload directly behind five sequences), ``reload``
       (with the output stalled before every reload), ``stalls`` and
       ``codes`` (the ``operands`` profiles), by exact results
   * - end-of-batch word behind queued headers
     - ``batches`` (400 idle cycles before every end-of-batch word, exact
       order and ``tlast``), ``hold_scope``, ``stalls``
   * - two sequences finishing at one row-pair boundary
     - ``workload``, whose sequence lengths let both slots finish together
   * - results finishing into a stalled output
     - ``hold_scope`` (1,500-cycle stalls), ``stalls`` (``RUN_COUNT``
       unchanged, ``HOLD_COUNT`` grows)
   * - input beats of a third sequence while two fill the ring
     - ``ring`` and ``edges_c``, by exact results and the watchdog
   * - core reset during a stream transfer
     - ``resets``, four core resets at random points of ``resets_traffic``
   * - core reset during a snapshot read or ``CONTROL`` write
     - ``resets``, a core reset in each of the first twelve cycles of a read
       and the first six of a clear: completion without error, exact wait
       states, a read value within the case's result count, and registers
       and cycle accounting after the case
   * - APB reset during a snapshot read or ``CONTROL`` write
     - ``resets``, an APB reset in each of the first twelve cycles of a read
       or a ``CONTROL`` write of 0 under traffic, with the core's results and
       registers unchanged, and the eight cut ``CONTROL`` clears
   * - both resets together during a read
     - ``resets``, three times
   * - transfer whose setup cycle falls inside an APB reset
     - ``resets``, the read after every APB reset, by the wait-state check
   * - snapshot read or ``CONTROL`` write right after another
     - ``edges``, the bursts at the rated clocks and with ``core_clk`` at half
       rate, by the wait-state check

Gate-level runs
---------------

A full sign-off run takes the same twelve runs through three models of the
design. The gate-level runs have no delays, take their cells from Liberty, and
start once from all ones and three times from random values, which also fill
the memories and the testbench's variables that have no initial value.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - model
     - source
     - runs
   * - RTL
     - the RTL files of the design description
     - every run once, and again for coverage and for each mutant
   * - synthesized netlist
     - ``build/flow/1_synth.v``
     - every run from four starts
   * - final netlist
     - written by the sign-off from the routed database
       ``build/flow/6_final.odb``, after fill and the ECO stage
     - every run from four starts

The acceptance case, exact scores under 30% random input gaps and output
backpressure with ``RUN_COUNT`` unchanged, is the second pass of the two
``stalls`` runs, so a full sign-off runs it eight times on the final netlist.
In run ``signoff-6``, the closing sign-off run, from a clean checkout of
fb3f990 (build ``closure-2``) with the present testbench, all twelve runs passed on the synthesized and on the
final netlist, each from three random starts and from all ones (24 gate-level
items), and the RTL runs passed with coverage and mutants. The acceptance case
therefore passed eight times on the routed netlist. The ``make signoff`` target adds the reset check
on the synthesized and final netlists and the scan shift on the final one
(see Own checks).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``cells_per_cycle``
     - ``workload`` cells over the core cycles from the first sequence beat
       accepted to the last result accepted.
   * - ``workload_start_ns``, ``workload_end_ns``
     - Simulated times of those two events, for a power window.
   * - ``cycles``
     - Core cycles of the whole run.

Run times
---------

The runs were built with Verilator 5.046 (``--binary --timing``, ``-O1``) and
a behavioural model of the ICGx1 clock-gate cell, and run on one thread. All
twelve pass on the current RTL. The times below are from the sign-off's bench
check of this testbench, on a machine shared with other jobs, and add up to
about 13 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - core cycles
     - wall time
   * - ``test=workload``
     - 173,877
     - 3.1 s
   * - ``test=stalls,seed=1``
     - 65,187
     - 1.4 s
   * - ``test=stalls,seed=2``
     - 66,781
     - 1.2 s
   * - ``test=hold_scope,seed=3``
     - 12,779
     - 0.5 s
   * - ``test=codes,seed=4``
     - 16,247
     - 0.5 s
   * - ``test=batches,seed=5``
     - 7,083
     - 0.3 s
   * - ``test=reload,seed=6``
     - 13,225
     - 0.5 s
   * - ``test=rescale``
     - 25,216
     - 0.5 s
   * - ``test=resets,seed=1``
     - 62,678
     - 1.2 s
   * - ``test=resets,seed=3``
     - 56,347
     - 1.5 s
   * - ``test=ring``
     - 51,133
     - 1.4 s
   * - ``test=edges,seed=9``
     - 69,036
     - 1.5 s

The ``workload`` run reaches 3.58 cells per cycle, and ``RUN_COUNT`` equals
the model's row-pair cycles in every case. Every snapshot read and ``CONTROL``
write at the rated clocks and away from a reset had four wait states, and
every other access none. The ``resets`` runs saw 4 to 9 wait states on
crossing accesses and 1 or 2 on the others after an APB reset, and the
``edges`` run 4 to 6 with ``core_clk`` at half rate, each as the expected
handshake gave.

Limits
------

A snapshot read that spans a core reset is checked for its wait states, for
completing without error and for a value no larger than the case's result
count. Whether the value comes from before or after the reset is free, as the
interface specification allows. Counters read while the engine runs are
checked against bounds from the words at the ports, because a result is
counted when it enters the output buffer, which the ports do not show. The
event discarded in the cycle of a ``CONTROL`` clear is seen only for the
un-held and held cycle counts. Counters are never run up to their wrap at
2^32. Scan shift mode is not exercised, and ``scan_out`` is not checked. The
runs start from registers at zero, and only gate-level simulation repeats
them from random values.

The expected handshake of the wait-state check applies the rules of the
interface specification, so it finds every departure of the engine from those
rules but not a fault in the rules themselves. It relies on the two clocks
never having an edge at the same time.

Revision 1.1 (ECO 1)
--------------------

Revision 1.1 is made as an ECO on the release 1.0 database, so the released
testbench, cases and model stay as they are and the 1.1 bench is a patch of
them (``eco/eco1-bench.patch``), applied with the RTL and model patch to a
copy by ``make eco1-src``. The ECO's sign-off configuration runs the patched
bench, coverage and mutants on the patched RTL, and the gate-level runs on
the resynthesized patched RTL and on the ECO database's netlist. The cases
are those of 1.0, since the model's registers at the end of every case are
the same in both revisions.

The patched bench reads ``ID`` as 0x46570101 wherever it reads ``ID``. At
every ``STATUS`` read it records ``m_axis_tvalid`` at each ``core_clk`` edge
from the setup cycle to the rise of ``s_apb_pready``, and bit 3 must equal
one of those values. Every other bit is checked as in 1.0. The runs add
these cases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - added checks
   * - ``stalls``
     - ``STATUS`` read while results flow, with no word waiting (bit 3 0),
       and three reads while ``m_axis_tready`` is held low with a word
       waiting (bit 3 1). The run fails if either kind of read is missing.
   * - ``resets``
     - The first ``STATUS`` read after an APB reset alone, with a word held
       at the output (bit 3 1), and after a core reset alone and both resets
       (bit 3 0). Eight ``STATUS`` reads across a core reset with a word held,
       each returning the value read before the reset or one with bit 3 0.
       Both outcomes occurred.
   * - every run
     - ``ID`` and bit 3 of every ``STATUS`` read, as above.

On the 1.0 RTL the patched bench fails in ``stalls``, ``resets`` and
``edges``, for example ``edges_b: ID after writes reads 46570100, expected
46570101``. The checks that 1.0 cannot trip, bit 3 at 0 after a reset or
with no word waiting, failed in all twelve runs on a copy of the bench that
forced bit 3 to 1. On the patched RTL, the bench, coverage (98.8% of lines,
98.9% of branches) and mutants (30 of 30, and 20 of 20 in control logic)
pass. No drawn mutant lies on the new bit. The bench does not model the exact
edge at which the core takes a request, so a bit 3 taken one edge early or
late within the access is not caught.

Revision 1.2 (ECO 2)
--------------------

Revision 1.2's bench is a patch too (``eco/eco2-bench.patch``), applied after
ECO 1's patches and the revision 1.2 RTL patch by ``make eco2-src``. It keeps
the twelve runs. The model gives ``profile_valid``, and the bench works the
bit's value out from the profile beats that it sends: a load starts after its
header is taken and no later than its first data beat, ends no earlier than
its last beat, has ended once busy reads 0, and ``W - 1`` changes at its
start. Each ``STATUS`` read is then classed as one that must read 0, one that
must read 1, or one that may read either (not checked), and read data and
``ID`` (0x46570102) are checked as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - added checks
   * - ``edges``
     - Reads aimed at the exact ``core_clk`` edge where a load starts (old
       ``W - 1`` with the old bit, then the new ``W - 1`` with 0) and where
       one ends (0 with busy 1, then 1 with busy 1, then 1 with busy 0), in
       five trials. Then short, long and header-only packets, opcode errors
       and ``CONTROL`` clears in turn, each against its exact ``STATUS``.
   * - ``batches``
     - The batches case again after a core reset, under 30% input gaps and
       30% output backpressure, with ``STATUS`` read back to back and scores
       bit-exact: reads before the first load, in loads, after them and
       while a reload waits behind sequences must all occur.
   * - ``resets``
     - Three core resets after complete loads, each with a read at the first
       edge that the core allows (0x00000000), and three APB resets alone
       while results flow, each first access waiting 8 or 7 states and
       reading the bit as 1.
   * - every run
     - ``ID`` and bit 4 of every ``STATUS`` read, as above.

The twelve runs take 9.2 s together, against 8.4 s for ECO 1's bench. Twelve
hand-made mutants of the new logic (``tests/eco2/mutants.py``: the reset
lost, each branch changed, the load mask removed, the bit moved to 3 or 5,
stuck at 0 or 1, cleared by ``CONTROL`` or an APB reset, the old ``ID``) were
each caught, both by ``tests/eco2/mutants.sh`` and as the sign-off's faults,
patches of the RTL in ``tests/eco2/faults`` that ``tests/eco2/make_faults.py``
writes. No mutant of the sign-off's drawn samples lies on the new logic
(``eco2-trial-1``). The exact end edge is aimed only for complete loads, the
exact start edge only on an idle engine, and reads that may read either value
are not checked.

Revision 1.3 (ECO 3)
--------------------

Revision 1.3's bench is ``eco/eco3-bench.patch``, applied after revision 1.2's
patches and before the revision 1.3 RTL patch by ``make eco3-src``. It keeps
the twelve runs and expects ``ID`` 0x46570103. Its handshake checker, which
predicts ``s_apb_pready`` edge by edge, applies the new rule: at any edge that
finds a waiting transfer without ``s_apb_psel`` and ``s_apb_penable``, the
expected request falls and the handshake is idle, and a completion needs the
access cycle.

The ``resets`` run adds the dropped-transfer case on an idle engine.
``presetn`` falls in the middle of each of the 16 quarter ``pclk`` cycles from
the setup end ``S`` of a crossing access to its expected ``s_apb_pready`` at
``S + 4``, for a ``HOLD_COUNT`` read and for a ``CONTROL`` clear, and the
master does one of four things at the fall: it drops the transfer with
``s_apb_psel`` and ``s_apb_penable`` and starts a read of another register at
the next edge, drops it by ``s_apb_psel`` alone with ``s_apb_penable``
lagging a cycle, starts the next read's setup cycle at the fall itself so that
no edge sees ``s_apb_psel`` low, or keeps the transfer. The expected wait
states come from the rules of APB wait states, and the values from the known
counter state (``SEQ_COUNT``, and ``HOLD_COUNT`` from the cycles since the
counters were zeroed less ``RUN_COUNT``).

.. list-table::
   :header-rows: 1

   * - master at the fall
     - quarters 0 to 3
     - 4 to 7
     - 8 to 11
     - 12 to 15
   * - drops, next read at the next edge (both ways)
     - 11
     - 11
     - 11
     - 11
   * - drops, next setup cycle at the fall
     - 12
     - 12
     - 12
     - 12
   * - keeps the transfer
     - 13
     - 14
     - 4
     - 4
   * - dropped ``CONTROL`` clear takes effect
     - no
     - yes
     - yes
     - yes

The table gives the wait states of the next read (or of the kept transfer),
counted from its own setup cycle, the same on seeds 1 and 3. A kept clear takes
effect in every quarter. Revision 1.2's RTL fails the case: a dropped read's
successor completes with 0 or 1 wait states and ``HOLD_COUNT``'s value, and a
clear dropped in quarters 0 to 3 takes effect. The ``resets`` runs grew by
about 2.6% in simulated cycles.

Thirteen hand-made mutants of the new logic (``tests/eco3/mutants.py``: the
abandon rule removed, acting on ``s_apb_psel`` alone, on ``s_apb_penable``
alone or only with both low, leaving the request up, not returning to idle,
acting in idle as well, acting only while waiting for the acknowledge or
only before the request rises, the completion without the access term, the
access cycle decoded from one of the two signals alone, and the old ``ID``) are each caught, by
``REVISION=eco3 tests/eco2/mutants.sh`` and as the sign-off's faults in
``tests/eco3/faults``, which ``tests/eco3/make_faults.py`` writes. The
abandon acting on ``s_apb_penable`` alone is caught only by the clear dropped
by ``s_apb_psel`` alone in quarters 2 and 3, because an abandon one edge late
is hidden by the reset that follows it. A master that drops a transfer without
a reset is not tested, because the interface specification does not allow it.

Own checks
----------

Beside the testbench, the project keeps the checks below. Each was run
once on a deliberately broken input and failed.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - broken input that made it fail
   * - ``model/check_model.py``
     - the model's operators against exact rounding, its lane-split
       recurrence against a plain Forward pass in exact arithmetic, and a
       worked stream for result order
     - ``fadd`` rounding ties up, the carry taken from the wrong lane, and Q
       formed after the tDD step (each exits 1)
   * - ``make -C tests/arith``
     - ``fwd_fmul`` and ``fwd_fadd`` against a C++ reference on all 2^32 pairs
     - ``FAULT=1``, a rounding tie sent to odd (13,995,555 mismatches)
   * - ``scripts/check_floorplan.tcl``
     - the placed or routed design and the flow settings against the floorplan
       and scan targets: the outline fixed at RTL freeze, its aspect,
       utilization without fill, SLVT share
       of at most 28% of cells, keep-out, pin sides, macro orientation, eight
       chains balanced to one flip-flop with a lockup latch at each change of
       clock, and signal routing up to M7
     - the keep-out moved by 10 um, a missing database, the clock tree
       database of run ``cts-1``, whose chains hold 45 to 1,009 flip-flops, and
       a placed database of another design, whose core is 7.506 x 7.290 um
       (each exits 1); a global placement checked without ``CHECK_GLOBAL=1``
       (74,223 cells off their sites) and one without scan chains (10 items
       failed)
   * - ``scripts/scan_shift.sh``
     - a shift of a pseudo-random sequence through all eight chains of a
       gate-level netlist in Icarus, with both clocks pulsed together and
       ``scan_en`` at 1; every scan flip-flop must lie on a chain, and each
       ``scan_out`` must deliver its input after the chain's length with no
       unknown bit
     - one SI link cut (33 of 7,102 flip-flops reach no output), and one
       flip-flop with its scan enable tied low (chain 7 delivers only unknown
       bits)
   * - ``scripts/reset_xcheck.sh``
     - a four-state Icarus run of a gate-level netlist from unknown registers,
       both resets held for four cycles of their clock, then ``ID``,
       ``STATUS`` and an unmapped APB read; ``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``s_apb_pready`` and
       ``s_apb_pslverr`` must be 0 or 1 at every sample after reset
     - a netlist whose ``m_axis_tvalid`` flip-flop holds its own output (1,694
       unknown samples), and a missing netlist

   * - ``tests/formal/score_depth.sby``
     - the sequencer and score unit together: at most two tags wait and no
       result waits a cycle (task ``prove``), and both tag entries fill
       (task ``cover``)
     - a credit the sequencer gets without a return, and a result that
       arrives unrequested (tasks ``extra_credit`` and ``free_result``, each
       kept as a task that must fail)
   * - ``scripts/check_views.tcl``
     - the abstract LEF's pins, supplies, obstructions and keep-out, and each
       Liberty model at SS and FF against the block's own timing at its ports,
       in a session of its own per corner, within 3 ps
     - the fast models in place of the slow ones (408 misses), the abstract
       and the models that the views stage wrote before its fix (9 and 798
       misses)
   * - the end of the ECO stage's cell path (``eco.tcl``)
     - no router marker and no slew or capacitance miss left
     - the DRC report of run ``eco-2`` (19 markers)
   * - ``flow/scripts/eco_route.tcl``
     - no router marker in the routed window or left in the input on an
       unrouted net, no open, no pin of a routed net under a held wire, no
       routed shape outside the window, and every copied wire equal to the
       routed one
     - the ``eco-2`` database with two of its marked nets listed (18 markers
       left in the input), and an M1 wire of another net laid on a new
       cell's pin (1 pin shorted), run ``eco-3``
   * - ``flow/scripts/eco1_check.tcl``
     - the ECO database on its extracted wires, in one mode at both
       corners: no negative setup or hold slack, no slew, capacitance or
       fanout miss, and a clean ``check_setup`` in ``func``
     - the routed database of run ``route-3`` on its extraction (hold -8.2 ps
       at SS and -4.4 ps at FF, 37 slew and 4 capacitance misses); the
       database of run ``eco-2`` passes it, since its 14 misses were counted
       on unextracted new nets
   * - ``flow/scripts/eco_route.tcl``, exit code
     - a failure ends the session with exit code 1
     - ECO 1's 40 nets routed with one router pass (5 markers left): exit 1
   * - ``flow/lp/cts_scan_leaves.tcl``
     - every scan flip-flop on exactly one chain, in leaf order, with the
       placement stage's chain lengths, every touched net driven and loaded,
       and the lockup latch placed
     - one flip-flop left out of the order, one dropped from a chain after
       the order check, and an input database with one SI pin disconnected
   * - ``flow/lp/recover_check.tcl``
     - the recovery stage's database on its extracted wires, in one mode at
       both corners: no negative slack, setup at SS in ``func`` at or over
       10 ps, no slew, capacitance or fanout miss, SLVT at most 28%
     - the first build of release 1.2's recovery stage, whose router took a
       path to -6.7 ps and whose repair round ended at +9.4 ps
       (``recovery-1``)
   * - ``scripts/hold_cells.tcl``
     - every cell named as a hold-fix cell is a buffer or delay cell
     - an unreadable database, and a name pattern that matches the APB
       unit's logic (1,648 cells that are no buffer)
   * - ``scripts/hold_cells.tcl`` with ``HOLD_LIMIT``
     - the hold-fix cells of a database at or under a target (3,000 for
       release 1.3, in ``make signoff-dense``)
     - release 1.2's final database against a target of 100 (1,079 cells,
       exit 1)
   * - ``scripts/check_floorplan.tcl`` with ``CHECK_OUTLINE=dense``
     - release 1.3's core, die area at most 28,350 um2, utilization 65% to
       75%, aspect 1.2 to 1.6 and the transition macros in the south corners,
       beside the checks of release 1.0's floorplan
     - release 1.2's placement (five misses: core, die area, utilization and
       both transition macros)
   * - the undated GDS header in the finish stage
     - a GDS whose library header carries no date
     - the GDS of release 1.0, whose headers are dated, and an empty file
   * - ``check_clock_pin_slew`` in the clock tree stage
     - the slew at every flip-flop, latch and clock gate clock pin at the slow
       corner against 55 ps, the typical limit of 60 ps carried over by the
       least slow-to-typical ratio of the last tree (1.07) less 15% for
       estimates
     - the clock tree database of run ``route-3``, whose memories hung on
       register leaves (113.4 ps at ``u_unpack.tr_addr[1]/CLK``)
   * - ``scripts/check_spares.tcl`` with ``CHECK_TAKEN``
     - after a fix, every spare not taken held to the plan, the taken ones to
       their places; the spares left and their reach listed
     - a spare taken but not listed, a listed spare still tied off, a tie
       net driving outside its group with its tie cell unlisted, a listed
       name that is no spare, an unreadable line and a missing list
       (``tests/spares/fix_faults.sh``)
   * - ``scripts/mask_list.py``
     - two GDS files compared by XOR, layer by layer; every layer named by
       the kit's map, none below M1 different
     - release 1.4's GDS against 1.5's (Gate, GCut, Active, LIG, LISD, V0,
       SDT, SLVT and LVT differ), a gate shape added, an unnamed layer, two
       top cells, renamed tops and a cut file (``tests/masks/faults.sh``)
   * - ``flow/eco2/terms.py`` and the fix stage's guards
     - the functions of the nets that ECO 2 taps and the patched next states
       on the base's netlist; the base's sha256 against release 1.5's; each
       patch line's old net; the taken list against the patch
     - the ``~setup`` inverter made a buffer, a base changed by one byte, a
       wrong old net and a short taken list (``tests/eco2/fix_faults.sh``)

Continuous integration runs ``make check`` on a clean checkout, and
``make signoff`` runs on a full build. The table gives where each check runs.
``make signoff-eco1`` runs the own checks of ``make signoff`` on the ECO
database, its netlist and views and the resynthesized patched RTL, with the
floorplan check on the final database alone, since the ECO has no placed
database of its own.
``make signoff-lp`` runs them on release 1.2 (``fwd_engine_lp``) in its own
build, and ``make signoff-dense`` on release 1.3 (``fwd_engine_dense``), with
the hold-fix cell target added. CI takes the flow of release 1.3, the
implementation under work, only to global placement (``make dense-gpl``),
whose cells are not yet on their sites. The floorplan check therefore runs there with
``CHECK_GLOBAL=1``, which skips three items and prints each of them: legal
placement, the cells' connection to the rails, and no cell inside the
keep-out. ``make signoff`` holds the placed database to all three.

.. list-table::
   :header-rows: 1

   * - check
     - ``make check`` (CI)
     - ``make signoff``
   * - ``model/check_model.py``
     - yes
     - no
   * - ``tests/formal/score_depth.sby``
     - yes
     - no
   * - sign-off lock, design, bench, coverage and mutants
     - yes, in the release 1.0 configuration
     - yes, in the whole sign-off run
   * - sign-off lock, design and bench of ECO 1
     - yes, on the sources that ``make eco1-src`` patches
     - in ``make signoff-eco1``
   * - sign-off lock and design of releases 1.2 and 1.3
     - yes; their bench is ECO 1's on the same sources, so it does not run twice
     - in ``make signoff-lp`` and ``make signoff-dense``, with the bench
   * - the flow's checks of constraints, macros and supplies
     - in global placement of release 1.3
     - in the placement stage of each build
   * - ``scripts/check_floorplan.tcl``
     - on release 1.3's global placement against the dense outline, with
       three items skipped
     - on the placed and the routed database, every item
   * - early sign-off (lock, SDC, constrained endpoints, exceptions, taps)
     - on release 1.3's global placement
     - the same checks within the whole sign-off run
   * - ``scripts/scan_shift.sh``, ``scripts/reset_xcheck.sh``,
       ``scripts/check_views.tcl``
     - no
     - yes
   * - ``make -C tests/arith``
     - no, run by hand
     - no
   * - the ECO's route and timing checks (``eco_route.tcl``, ``eco1_check.tcl``)
     - no
     - in ``make eco1``, within ``make signoff-eco1``

The scan shift has no delays, so it proves the connection of the chains but
not the lockup latch's phase or the shift-mode hold margins, which rest on the
sign-off's timing of the ``shift`` mode. Only the logic that feeds
``scan_out`` is simulated. A chain's inversion is measured, so an extra
inverter on a chain would change the reported parity without failing. The
reset check runs on gates because Icarus 13 cannot elaborate the RTL (an
enumeration assigned from a conditional in ``fwd_unpack`` and a select into a
packed array in ``fwd_seq``). It runs ``pclk`` at a fixed ratio to
``core_clk``, sends no stream traffic, and leaves out ``scan_out``, whose last
stage can be a data register without reset.
