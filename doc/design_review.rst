Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each row is a fault shown by a
worked case, with its fix and the test or run that covers it. Rows 1 to 7 come
from the review of the plan. Rows 8 to 10 come from a second review of the plan
against the requirements, made by reading only. Row 11 was found in the
shift-mode constraints after layout. Rows 12 to 19 come from the review of
release 1.3's dense floorplan, by a reviewer who read only the requirements
and the specification's clocking, floorplan and power grid sections and
measured the floorplan and grid databases, before the floorplan was settled.
Rows 20 to 29 come from the review of release 1.5's spare-cell plan
(specification, Spare cells), by a reviewer who had no part in it, read the
plan, its scripts and release 1.4's placement, and measured the planned sites
against that placement, before the first spare build. Rows 30 to 44 come
from the review of revision 1.2's function and ECO 2's plan (interface
specification, APB registers; specification, ECO 2), by a reviewer who had
no part in them, read the RTL, the plan and its scripts, and ran the term
proof, the scan shift check and the mask list on a trial of the fix, before
the fix was built for release. Rows 45 to 50 come from the review of revision
1.3's function and ECO 3's plan (interface specification, Requests that meet;
specification, ECO 3), by a reviewer who had no part in them, read the RTL,
the patch, the term proof and the documents, ran the term proof, the
connection script and timing of the connected database before routing, and
worked the drop cases by hand, before the fix was built for release.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The global hold reached every macro enable and clock gate. A slot
       waiting for its first residue word held the engine, which closed the
       enable of the emission macro that holds the ring, so the word was never
       written. A full score buffer froze the output, so it never drained. A
       beat offered while the registered ready was still 1 was lost in the
       gated input register.
     - high
     - The hold stops the compute side only. The input registers with their
       skid entry, the unpacker, packet queue, ring writes, flag registers and
       score buffer stay live. The emission enable is the compute read without
       the hold, or a ring access, and emission read data are captured in the
       cycle after each read.
     - bench runs ``stalls`` and ``hold_scope``; gatesim repeats them on the
       netlists
   * - 2
     - The end-of-batch word was accepted only with both slots empty. When one
       slot finished first and waited for a header under the hold, the other
       never emptied and the batch hung, as did every one-sequence batch. With
       both slots briefly empty the word could also overtake queued packets.
     - high
     - Headers and the end-of-batch word enter the packet queue in stream
       order. A free slot that finds the end-of-batch word or a profile header
       at the head stays empty without holding. Profile data wait until both
       slots are empty and the queue has drained up to them.
     - bench run ``batches``
   * - 3
     - A rescale decided after a sequence's last row either counted a step
       that C(L) never received, or scaled the first row of the next sequence
       while its total started at zero. Strong hits were off by 2^64.
     - high
     - No rescale is decided after the last row. A slot's special states,
       scale total and pending scale are cleared when it starts a sequence.
     - bench run ``rescale``
   * - 4
     - The registered ready outputs stayed high through the edge on which a
       reset cleared their logic, and APB could complete in the first cycle
       after ``presetn`` rose while the registers were still in reset.
     - high
     - The port handshake registers are cleared by the same synchronized
       reset as the logic behind them (see row 10).
     - bench run ``resets``
   * - 5
     - A residue code of 20 or more addressed emission words 160 and up, which
       hold the residue ring, so the score depended on other packets and on
       input timing. Codes of 32 and up wrapped to another residue's odds.
     - high
     - Codes of 20 or more score with an emission odds of one, never address
       a macro, and are counted in ``CODE_COUNT``.
     - bench run ``codes``
   * - 6
     - The lane products P(l) had no field in the transition words, which are
       full at M = 256.
     - low
     - P(0) to P(2) are held in registers of the row unit, loaded by the
       profile loader.
     - bench run ``workload`` (non-trivial tDD at M = 256)
   * - 7
     - The macro columns were 33 um wide for 33.25 um macros, with no halo and
       no room for the hold buffers that the macros' 50 ps hold needs at about
       1,300 inputs.
     - low
     - A macro column is the macro width plus a 2 um halo and a 5 um buffer
       strip at its pin edge, derived by query in the floorplan script.
     - CI floorplan check and the placed run's area report
   * - 8
     - With the ring freed in packet order and each packet starting a new
       word, a 3,072-residue sequence in slot A followed by 8-residue packets
       for slot B fills the ring after about 1,024 rows. B then holds the
       engine for a word that cannot be written, which freezes A, the only
       slot that can free space.
     - high
     - Residues are packed contiguously across packets, and space is freed in
       ring order behind the oldest live sequence. The live span then stays
       within one maximum-length sequence.
     - bench run ``ring``
   * - 9
     - A profile load could start once both slots counted as free, before
       their final results had reached the score buffer. A full buffer then
       raised the hold during the load, and the P registers and any write
       gated by the compute-side enables lost data, so the next batch was
       scored with a mixture of two profiles.
     - high
     - A load starts only when both slots are free and every earlier result
       has entered the score buffer, buffer entries are reserved when a
       sequence finishes, and the loader writes the macros and P registers
       from the live side.
     - bench run ``reload``
   * - 10
     - An asynchronously asserted reset that gated the handshake outputs
       changed them in mid-cycle, inside the neighbours' setup window, and
       could clear the engine on an edge on which the neighbour still saw a
       transfer. Timing did not check it.
     - high
     - Each reset is synchronized for assertion as well as release, and the
       synchronized reset clears the port handshake registers with the logic
       behind them, timed as ordinary paths. The minimum reset length includes
       the synchronizer's latency.
     - bench run ``resets``; port timing of ``s_axis_tready``,
       ``m_axis_tvalid`` and ``s_apb_pready`` from registers
   * - 11
     - In ``shift`` the constraints took ``core_clk`` and ``pclk`` as clocks
       of no fixed phase and cut hold between them, so nothing timed the
       handover of chain 0 from its ``pclk`` flip-flops through the lockup
       latch ``scan_lockup_0`` to its ``core_clk`` flip-flops, and the shift
       simulation has no delays. A lockup latch works only when both clocks
       come from one source in phase, which the specification did not ask of
       the tester.
     - high
     - The specification has the tester drive both clocks from one source in
       phase, with at most 500 ps between like edges at the block's pins. The
       shift constraints give both clocks the same period and waveform, time
       every path between them at setup and hold with the 500 ps added to the
       capturing clock's uncertainty, and cut hold only on the named
       ``u_apb`` crossings that end on deselected D inputs or on a
       synchronizer's first stage.
     - sign-off checks ``slack``, ``sdc``, ``constrained`` and
       ``exceptions`` of run ``signoff-4``, in ``shift`` at SS, TT and FF:
       the handover from ``scan_lockup_0/Q`` to ``u_lane1.t_ii1[10]/SI`` has
       4.55 ns setup and 4.30 ns hold slack at SS, and 4.53 ns and 4.36 ns at
       FF. In run ``signoff-6`` (build ``closure-2``) the same checks
       pass, and the handover has 4.54 ns setup slack at SS and 4.53 ns at
       FF. This follows a partial
       run of those checks on the ``route-3`` build, where the handover to
       ``u_lane1.t_mm1[0]/SI`` had 4.55 ns setup and 4.29 ns hold slack at SS.
       The shift simulation still runs without delays.
   * - 12
     - The requirements ask for 53% starting utilization. The dense core of
       27,612 um2 starts at 69.5% (9,656 um2 of cells, 9,541 um2 of
       macros), and at 53% the same logic needs a core of 36,220 um2, more
       than the whole die of at most 28,350 um2 that the specification's
       limit for this outline allows.
     - high
     - None within the limit. The specification states the conflict, and it
       stands in ``signoff/pending`` as an open item of release 1.3.
     - specification, Dense derivative (Outline); ``signoff/pending``
   * - 13
     - The bump array over the dense die holds 12 VDD and only 6 VSS bumps,
       17.6 mA on each VSS bump. On release 1.0's M8 and M9 mesh the first
       dense placement drops 11.59 mV on VSS at ``u_trans1``, over the
       10.5 mV that the grid may take before the reserve. The count depends
       on where the array falls on the die, and 6 VSS bumps is the least it
       can give.
     - high
     - M8 and M9 straps on a 6.0 um pitch for each rail with 1.0 um between
       rails, the densest that 2.0 um straps allow. The feed points are
       generated from the new grid at the array's worst position, and the
       budget is derived again.
     - run ``grid-2`` (7.86 mV on VSS, 6.80 mV on VDD, estimated on the
       placement); the sign-off's ir check of release 1.3
   * - 14
     - The region table put the unpacker and the sequencer in the input
       column north of ``u_trans0``, 1,651 um2 of rows for 1,491 um2 of
       cells, and the row unit (1,084 um2) in the 552 um2 of rows beside the
       register-file stack. A global placement did not keep to it.
     - medium
     - The table now gives where the placer put each unit, with no fence:
       the sequencer and row unit north of the keep-out around the stack,
       the unpacker in the input column.
     - run ``dense-1``, placement picture and unit spans
   * - 15
     - The text sent the first half of ``u_emit0``'s read north of the
       keep-out to lane 0, but bits 0 to 127, lane 0's, leave the lower half
       of its read pins, so 225 read nets would cross around the keep-out.
     - medium
     - The text follows the pins: lanes 0 and 2 south of lanes 1 and 3. The
       placer put them so.
     - run ``dense-1``; the route stage's markers and the DRC deck
   * - 16
     - A 5 um pin strip includes the 2 um halo, so it holds 2.95 um of rows,
       and nothing reserves it; a transition macro's 256 write-data pins
       have 36.6 um2 of rows in front of them.
     - low
     - The text states the rows. Hold repair places its cells on free rows
       near the pins; no reservation.
     - hold repair at the tree, route and ECO stages, and the sign-off's hold
       slack at FF
   * - 17
     - The transition reads to lanes 1 and 3 run 83 to 198 um, not about
       50 um.
     - low
     - Text corrected, about 100 ps of wire at SS, timed by the flow.
     - the sign-off's setup slack at SS
   * - 18
     - Four south M5 ports lie under the core's M5 straps, and must leave
       their track by a via within 1.24 um.
     - low
     - None. Release 1.0's south ports, placed by the tool, have six such
       ports and routed with no marker. Moving the ports by whole strap
       pitches gives six here too.
     - the route stage's markers and the DRC deck
   * - 19
     - The arrangement table gave the emission macros' boxes 0.048 um higher
       than the database, past the core's north edge.
     - low
     - Table corrected; the floorplan steps them down one M4 pitch to keep
       their pins on the tracks.
     - floorplan check (macros inside the core)
   * - 20
     - The planned sites ignored release 1.4's ordinary cells: 612 of 868
       planned spares overlapped a placed cell, and the tree stage's
       legalization moved them away.
     - high
     - The plan takes only sites that no placed cell, macro clearance or
       blockage covers.
     - ``spare-plan-1``; the tree stage's legalization displacement beside
       release 1.4's
   * - 21
     - The reach was judged against the root clock only; against a spare on
       a flip-flop's own gated branch, 1,953 flip-flops had none within 50 um,
       and no branch but the main ones has spares.
     - high
     - The reach is stated per clock of the constraints, and a state bit on
       another gated branch is a main-branch spare with an AO22 as its
       enable, exact from a free-running spare. The check lists the
       flip-flops with no spare on their own branch.
     - the spare check's report; listed as open in the release notes
   * - 22
     - The count argument gave 23 gates a group (20) and did not follow ECO
       1's ratio of spare cells to library cells; 306 flip-flops had fewer
       than three groups in reach.
     - high
     - AND2, OR2, AO21 and OA21 added (24 gates a group), two groups added in
       the east column, and the argument restated on measured groups in reach.
     - the spare check's groups-in-reach figures
   * - 23
     - A spare flip-flop stitched by SI alone never shifts with SE on the low
       tie, a spare on another clock needs a lockup latch, and the chains stay
       balanced only if it joins a shortest one.
     - high
     - The text gives SE, SI and the next SI, a shortest chain and a place
       between flip-flops of its own clock.
     - ``spare-stitch-1``: a copy of the final database with a spare
       stitched so passes both chain checks, and one with a spare taken and
       not stitched fails both; no routed fix was tried
   * - 24
     - The mix had no AND, OR, AO21 or OA21, the block's commonest gates.
     - medium
     - Added to both mixes.
     - ``spare-plan-1``
   * - 25
     - The scan shift check counted spares by name, so a stitched spare would
       fail it and a used, unstitched one would pass.
     - medium
     - It exempts only spare flip-flops whose QN is unconnected.
     - the scan shift check at sign-off
   * - 26
     - The spare check did not fail on a lost dont_touch, a tie net, a macro
       clearance or a far leaf, and no bad input had been run.
     - medium
     - Those items added. Faulty copies (no spares, an input cut, a cell
       moved by one site, an output with a load, a cell resized, dont_touch
       cleared) each fail it.
     - ``tests/spares/faults.sh``, in continuous integration and
       ``spare-plan-1``
   * - 27
     - A tap loads the tapped net by up to 9 fF, about 45 ps behind a drive-1
       gate, which the reach does not count.
     - low
     - The text says to tap a net with that slack or through a spare buffer.
     - the first fix's sign-off timing
   * - 28
     - The power estimate for the spare flip-flops' clock pins was not
       measured.
     - low
     - None.
     - the sign-off's power figure against release 1.4's
   * - 29
     - The spare check's make target read the tree database, the plan cited
       a run with no record, group 12's place was misnamed and the tie text
       contradicted the OAI22's level.
     - low
     - Corrected.
     - ``runs/spare-plan-1.rst``
   * - 30
     - Nothing tied the fix to release 1.5 as released. A rebuilt base that
       differed would still pass the frozen check and the mask list, and
       the patch named generated nets without saying which net each moved pin
       left.
     - high
     - The fix stage and the sign-off check the base's database, netlist and
       GDS against release 1.5's sha256, the fix stage runs the term proof
       on the base's netlist, and each patch line names the pin's old net,
       which the connection script checks.
     - ``tests/eco2/fix_faults.sh`` (a changed base, a wrong old net and
       release 1.4's netlist each fail), the fix stage and ``make
       signoff-eco2``
   * - 31
     - The interface specification put the end of a load where busy falls,
       but busy falls one edge after ``PROFILE_VALID`` rises, so a read can
       return busy 1 with the bit already 1.
     - high
     - The text gives the end of the load as the edge at which the loader
       leaves it, and says that busy falls one edge later.
     - the bench's load-edge checks
   * - 32
     - "Scores of sequences sent while the bit reads 1 are defined" is false
       for sequences sent behind a queued profile header, which are scored
       with the new profile while the bit still reads 1 for the old one.
     - medium
     - The text bounds the defined scores by the next profile header in the
       stream.
     - the bench's queued-header check
   * - 33
     - The plan said that the term proof proves ``load_start``, but its
       check of ``net3901`` is structural.
     - medium
     - The plan says so, and that the equivalence check proves the rest.
     - the sign-off's equivalence check
   * - 34
     - The plan miscounted the new and tapped nets and the moved pins, and
       the long net's length, which is beyond the 50 um reach.
     - medium
     - Corrected, and the plan says why the long net needs no spare buffer.
     - the release run's count from the fix's net list
   * - 35
     - Chain 1 changes from inverting to non-inverting, which the documents
       did not say.
     - medium
     - The integration notes give release 1.6's chains and polarity.
     - the scan shift check in ``make signoff-eco2``
   * - 36
     - The fix ran the final stage at six threads and loaded at eight.
     - medium
     - The fix's settings pin four threads throughout.
     - the fix stage's log
   * - 37
     - The plan did not say which masks change.
     - low
     - It does, and the mask list gives them for the release.
     - the mask list in ``make signoff-eco2``
   * - 38
     - The per-spare slack report printed slack in units of 1e-12 ps.
     - low
     - Corrected.
     - the fix stage's report
   * - 39
     - The fix stage's checksum left out the placement and route settings
       that the router reads.
     - low
     - Added.
     - the Makefile
   * - 40
     - The connection script's comment said that a net left with one pin
       loses its wire, but the script stops, which the spare plan's stub rule
       does not ask for.
     - low
     - The comment says that such a net stops the stage. ECO 2 leaves none.
     - none
   * - 41
     - Nothing asserted that a profile error comes while the load is busy,
       on which the bit's never reading 1 after a bad load rests.
     - low
     - Revision 1.2's RTL asserts it.
     - every bench run
   * - 42
     - The spare check's fix mode holds a taken spare to its place alone, so
       a taken flip-flop on another clock leaf would pass it.
     - low
     - None in the check. The frozen ``clock_tree`` key holds every sink.
     - the sign-off's frozen check
   * - 43
     - The specification cited a design review section that did not exist
       and said "releases 1.0".
     - low
     - Corrected.
     - none
   * - 44
     - The trial of the fix was older than some of its scripts, and its
       sign-off ran four checks.
     - low
     - The release build runs the fix and every check from an empty build
       folder.
     - the release run
   * - 45
     - An ``ID`` read whose setup cycle ends at the edge that abandons a
       crossing is taken up one edge later and has one wait state, which the
       wait-state table and rule 1 did not give.
     - low
     - Rule 1 says that an abandoning edge takes nothing up and that such a
       transfer has one more wait state.
     - the bench's checker, which follows the RTL edge by edge
   * - 46
     - The text said that a crossing is abandoned at any edge that sees
       ``s_apb_penable`` low, which includes its own setup edge.
     - low
     - It says any edge after its take-up.
     - none
   * - 47
     - The ``ID`` paragraph said that 1.3 differs from 1.2 only at an APB
       reset, but a master that drops a waiting transfer without a reset
       meets the new rule too.
     - low
     - It says a crossing access that the master leaves before it completes.
     - none
   * - 48
     - The patch adds loads to ``u_apb._2365_`` and ``_2366_``, which also
       drive the scan path (``apb_state[0]`` SI and the lockup latch).
     - low
     - None needed. The fix stage times ``shift`` at both corners and fails
       on a miss.
     - the fix stage's ``shift`` timing and the scan shift check in
       ``make signoff-eco3``
   * - 49
     - Release 1.6's final files were rebuilt while the review read them, and
       one read of its parasitics failed part-way.
     - medium
     - None in the flow. The ECO 3 stage checks release 1.6's sha256 before
       it reads anything, and the release build runs from an empty build
       folder.
     - the fix stage's first step
   * - 50
     - The penable waiver moved into a file that the seven earlier
       configurations now include, so their text differs from that of their
       release runs.
     - low
     - None. Their checks are the same, and the structure check passed on
       release 1.5's final netlist with the new files.
     - the structure runs of ``structure-1``
