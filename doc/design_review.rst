Clarion-FEC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added three
cases (S1 to S3). The change of release 1.1, erasure ahead of the span, was
reviewed in the same way from the requirements and the changed sections alone
(E1 to E7). Every finding below was fixed in the specification, and each
row names the test or run that you use to check it. Bench runs are those of the
top-level testbench ``clarion_fec_tb``. A row stays open until its run has
passed.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With every partition pin registered inside, the RS read from the
       decoder's address register to its input register already takes five
       edges, so the optional extra station of the plan made six. Both long
       wires also carry the skew between gated trees.
     - high
     - The read takes exactly five cycles with one register per step. The
       read-data register at the macro pins drives the ``rs_*`` data pins,
       and no spare station is added. Each long wire closes in one cycle at
       the farthest channel.
     - The RTL assertions ``read_latency`` and ``read_consume`` in
       ``fec_rs_decoder`` check in every bench run, on the RTL and the
       netlists, that input valid equals ``rs_rd_en[k]`` five edges earlier
       on each channel. The bus plan times each step of each channel at both
       corners, gate insertion delay included.
     - passes. The assertions hold in every bench run and in every
       gate-level run of both levels (release run 8, commit 71df06c).
       ``make buses`` in release run 8 counts five register edges on all
       three channels and finds every step met at the slow, typical and
       fast corners, gate insertion delay included, with at least +2.590 ns
       of setup (slow) and +0.146 ns of hold (fast) (Clarion-FEC bus plan,
       section RS read path)
   * - R2
     - A ring-only reset cleared the ring's toggle, so the core saw an edge
       and copied holding registers that the same reset was clearing, and
       every channel changed configuration in mid-traffic. On release the
       ring saw false acknowledge, lock and alarm events, and events during a
       long ring reset were lost.
     - high
     - Only ``rst_n`` clears crossing toggles, synchronizer stages and the
       holding registers. The ring reset clears the chain, the protocol state
       and the status capture.
     - bench run ``ring``, with an odd number of updates and then a ring
       reset in mid-traffic. The shadow configuration and the output stream stay
       unchanged, and the ring records no acknowledge, lock or alarm event.
       The same case in the ring unit testbench (``ring_control_tb``).
     - passes in the unit testbench and in bench run ``ring``
       (``clarion_fec.bench2``, and again in release run 8)
   * - R3
     - When a locked channel's transfers stopped, its output depth stopped
       too, frame sync never missed a unique word, the gate closed and
       ``lock[c]`` stayed high. On the next carrier 2,048 stale bits and a
       half-written frame left first.
     - high
     - The activity monitor's timeout is carrier loss. The channel drops
       lock, sends an alarm event and discards what it holds, as a channel
       reset does, before its gate closes.
     - bench run ``carrier``. The channel locks, the transfers stop
       mid-frame for longer than the timeout, and the run checks that
       ``lock[c]`` falls and ``alarm`` rises. After the restart it checks
       that no byte from before the gap leaves.
     - passes in bench run ``carrier`` (``clarion_fec.bench2``, and again in release run 8)
   * - R4
     - The plan had 15, 18, 15 and 16 pads on the west, east, north and south
       edges, and a 64-pin QFN has 16 leads a side, so two east pads had no
       lead.
     - high
     - 16 pads on every edge. One I/O pair on the east, five supply pads on
       each of the west and north (the sixth core pair split between them),
       and eight on the south.
     - The CI floorplan script checks the die pads on each edge against 16
       and against the bonding table.
     - passes. The bonding table exists, and ``make check-bonding`` holds
       the placed pads to it
   * - R5
     - 388,560 um2 of SRAM and about 174,000 um2 of cells in a 1.45 x 0.60 mm
       partition is 65% before the tree and repair, and the band under the
       backtrack buffer had to hold the depuncturer and the decoder at 75%.
     - high
     - The partition is sized from its measured contents, with logic regions
       at about 65% at most and every halo inside the outline. The decoder may
       reach east under the codeword buffer, and 52% is the chip's
       utilization over all levels. The partition is reshaped if three do not
       fit the core.
     - The CI floorplan script checks the utilization of each level and of
       the chip over all levels, and that the halos lie inside the outline.
       The flow runs produce the partition placement density map with the
       run record.
     - passes. The floorplan script passes at placement, and the density
       map of the rebuilt partition placement (``make density-map``, run
       record on channel placement density) puts both logic regions below 65%
       (61.1% and 61.6%), with one row north of the path memory's halo at
       85 to 89%
   * - R6
     - A decode delay written in mid-traffic stepped the output depth. From
       2,048 to 2,560 branches it repeated 64 bytes, and from 2,048 to 1,536
       it skipped 512 branches and forced a decoder 1,600 branches behind into
       overflow.
     - medium
     - Code rate and decode delay take effect only when the channel leaves
       reset. Threshold spacing and timeout take effect at the next node move.
     - bench run ``delay``, which writes the delay +512 and -512 in
       mid-traffic and checks that the output is unchanged against the model
       until the channel is reset, and that the new delay holds after it.
     - passes in bench run ``delay`` (``clarion_fec.bench2``, and again in release run 8)
   * - R7
     - With lock and alarm in the output stage, the decoder soft reset
       dropped every lock pin while frame sync was still locked. An
       asynchronous clear late in an ``out_clk`` period changed the outputs
       about 8.7 ns before the board's capturing edge, inside the 17 ns setup
       budget.
     - medium
     - The decoder reset acts on the output port registers synchronously at
       an ``out_phase`` edge, with ``out_strobe`` low first, and leaves the
       lock and alarm registers alone.
     - bench run ``decoder_reset``, which applies the decoder reset at each
       of the four core phases of ``out_clk`` in mid-traffic, with a board
       model that
       checks that ``lock[c]`` stays high and every strobed byte matches the
       model. The four phases in the output unit testbench (``output_tb``).
     - passes in the unit testbench and in bench run ``decoder_reset``
       (``clarion_fec.bench2``, and again in release run 8)
   * - R8
     - The rates left out the 96 kbit/s of IDR overhead. The branch rate is
       9.612 Mbit/s, not 9.504, so a workload built from the old table ran
       1.1% below full load, and the four-channel RS margin fell from 2,097 to
       1,606 cycles per frame period.
     - medium
     - Every rate is derived from the composite 8.544 Mbit/s, and the 112
       information bytes carry the overhead. The RS(194,178) of public modem
       documentation is not taken, because the requirements fix RS(126,112).
     - bench runs ``workload`` (rate 3/4) and ``rate_half`` (rate 1/2) at the
       full composite rate on three channels. No codeword buffer half may be
       overwritten before the decoder has finished it, and the throughput
       figure states what it counts.
     - passes in bench runs ``workload`` and ``rate_half``, 25.645 Mbit/s
       (``clarion_fec.bench2``, and again in release run 8)
   * - R9
     - The idle plan left ``fec_control``, the west-strip stations, the output
       FIFO and the reset synchronizers ungated (about 600 registers, 1.9 mW),
       and ``out_clk`` toggling into 10 pF (about 3.2 mW), against an idle
       allowance of about 4 mW.
     - medium
     - Gates for ``fec_control``, the stations and the output FIFO.
       ``out_clk`` is held low while the output is empty. The idle figure is
       reported for standard cells and with pads and macros included.
     - the idle power script on bench run ``idle`` against 15% of the
       ``workload`` run's standard-cell power, with and without pad and
       macro power.
     - passes. ``make idle-power`` in release run 8 (commit 71df06c, final
       netlists of both levels, activity from Verilator runs of ``idle`` and
       ``workload``) gives 6.181 mW of standard-cell power in idle against
       47.760 mW at full load, 12.94% against the 15% limit, and 12.59% with
       pads and SRAMs. Before the clock tree changes the figure was 15.75%
       (commit 31d60e2). The chip register tree (2.139 mW) and the
       partitions' branches up to their channel gates (0.659 mW) remain the
       largest idle loads
   * - S1
     - Second review. The board samples lock and alarm on ``out_clk``, but
       ``out_clk`` stopped 16 periods after the last byte. A carrier loss then
       changed ``lock[c]`` and ``alarm`` with no clock edge, and a returning
       carrier could raise lock before the first byte restarted the clock, so
       the board never saw the loss.
     - high
     - ``out_clk`` restarts on any change of lock or alarm and runs for 32 of
       its periods, and the alarm is stretched to 32 periods after the last
       event.
     - bench run ``carrier`` with a board model that samples ``lock`` and
       ``alarm`` only on ``out_clk`` edges, and run ``slip`` for a lock loss
       under traffic. Lock change and alarm cases in ``output_tb``.
     - passes in the unit testbench and in bench runs ``carrier`` and
       ``slip`` (``clarion_fec.bench2``, and again in release run 8)
   * - S2
     - Second review. A disable closed a locked channel's gate at once with a
       frame pending. The RS decoder then read one stale word for every
       address and could not hand back completion, so it stalled every
       channel or decoded the frozen frame again and again.
     - high
     - A disable runs the carrier-loss shutdown. Pending frames hold the gate
       open whatever the enable, and they are decoded and delivered before it
       closes.
     - bench run ``carrier``, which disables a locked channel with a frame
       pending and checks that the frame is delivered, ``lock[c]`` falls, the
       other channels keep their throughput, and the gate closes. The gate held
       by pending work in the clock unit testbench (``channel_clock_tb``).
     - passes in the unit testbench and in bench run ``carrier``
       (``clarion_fec.bench2``, and again in release run 8)
   * - S3
     - Second review. A host recovering from a half-shifted chain with a
       ring reset raised ``ring_load``, and a ring that committed on the first
       high sample wrote the misaligned chain into the holding registers and
       sent it to the core long before the 16th clock.
     - high
     - A load commits only when ``ring_load`` falls after 1 to 15 high
       samples. At 16 the ring resets, changes no holding register and sends
       no update.
     - bench run ``ring``, which aborts a half-shifted chain with a
       16-clock ring reset and checks that the shadow configuration and the
       output stream are unchanged, then commits loads of 1 and 15 clocks. The
       same case in ``ring_control_tb``, with a new chain shifted in before the
       reset.
     - passes in the unit testbench and in bench run ``ring``
       (``clarion_fec.bench2``, and again in release run 8)

Four later findings (K1 to K4) came from the project tests and from the
weaknesses that the documents listed after the RTL freeze. Each
failing test was written and seen to fail on the frozen RTL before the RTL
changed, as the run record on the RTL revision after freeze shows. None of them
changes a partition pin or the architecture's clocks.

.. list-table:: Findings after the RTL freeze
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The Fano decoder compared its 12-bit depth with the search origin. A
       search more than 4,096 branches past its origin without an overflow
       refused the back move into origin + 4,096, which the specification
       allows.
     - high
     - The origin is retired once the guard has passed it, and a back move is
       refused only at a live origin.
     - unit case ``model_half_origin_wrap`` (6,245 moves against the model's
       6,294 on the frozen RTL). Bench run ``search``, whose channel 2 case
       backs up past origin + 4,096 and needs the move to avoid an overflow
       (8 overflows against the model's 9 on the frozen RTL).
     - passes on the revised RTL (unit case 6,293 moves and 1 held against
       6,294, bench run ``search`` 9 overflows)
   * - K2
     - A channel reset during the RS decoder's second pass sent the rest of
       that codeword as zeros with ``out_uncorr`` low, so bytes that were not
       corrected bytes left unflagged.
     - high
     - Every byte taken after the channel's ``rs_ready`` falls within the
       codeword leaves with ``out_uncorr`` high, in either pass, and the
       codeword counts as uncorrectable.
     - bench run ``resets``. A channel reset lands about 24 bytes into a
       codeword's output, and every unflagged byte must be the corrected byte
       and no byte may leave unflagged after a flagged one. Phase 3 of the RS
       unit testbench with the same rule.
     - passes on the revised RTL. Both fail on the frozen RTL (``channel 0
       codeword 25 byte 45 leaves unflagged as 5d after the channel reset,
       the corrected byte is d1``)
   * - K3
     - The symbol erased flag was never set by the depuncturer, so its logic
       in the Fano decoder served nothing.
     - low
     - The model writes punctured parities as erased parities and scores
       them 0, and the depuncturer already set that flag. Only the systematic
       erased flag was never set, because no systematic symbol is punctured,
       so it and its logic were removed from the RTL and the plan.
     - the Fano unit testbench against the model at both rates (moves and
       bits equal), and bench runs ``workload`` (rate 3/4) and ``rate_half``
     - passes on the revised RTL
   * - K4
     - A wrong hard decision at a resynchronization start was said to leave
       about 100 wrong bits unerased.
     - low
     - None. The model study (run record on the erasure span after
       resynchronization) found about 6 wrong bits a wrong restart, and
       erasing 16 to 150 more bits after each restart never lowered the
       uncorrectable codeword rate at the bench's noise levels (6,240
       codewords a level). The span ends at the restart, as before.
     - ``python3 -m model.study_resync``
     - closed with the figure
   * - E1
     - Release 1.1's lead of 32 bits can cover a unique word: with the third
       match of a lock at depth D and a guard overflow at D + 20, the flagged
       range [D - 12, D + 20) erases all 16 bits, frame sync restarts its
       search, and three frames that release 1.0 delivers are dropped.
     - medium
     - Kept, since the model shows a net gain. The specification and the
       interface specification now say that a lead over a unique word can
       delay lock or count a miss, and the study counts every codeword of a
       frame that 1.1 loses and 1.0 kept as made worse.
     - the run record on erasing ahead of the span (lost and worse columns)
     - closed with the figure: at r34-4dB 1.1 loses 108 codewords to frame
       sync against 96, counted in worse (1.75% of 6,240), under the 2% bound
   * - E2
     - A lead that begins in the frame before its span adds a span to that
       frame's buffer half, and when four spans are open there it extends the
       fourth to the end of the frame, which can make a corrected frame
       uncorrectable.
     - medium
     - Kept and written into the specification (Erasure ahead of the span),
       which had said that the lead never adds a span to a half.
     - the run record on erasing ahead of the span (uncorrectable and worse
       columns)
     - closed with the figure: uncorrectable codewords rose by at most 85
       (r34-4dB) and made worse stays at or below 1.75% at every level
   * - E3
     - When a new span adjoins the newest queue entry ([300, 700) and then
       [700, e)), a queue that popped its oldest entry one cycle late would
       leave bit 700 unflagged between them.
     - medium
     - The interface specification now says that an entry leaves in the cycle
       in which its last bit leaves, so the next bit is tested against the
       next entry.
     - ``make unit-eco``, the path window unit testbench of the ECO (adjoining entries at depths 35, 36, L - 1 and L)
     - passes on the ECO's RTL (160 checks), and its lead checks fail on
       release 1.0's RTL (44 of 161)
   * - E4
     - A flush in the cycle of the overflow could be read to drop only the
       overflow, so that the registered span would enter the fresh queue
       [0, 36) one cycle later and erase hundreds of bits of the new stream.
     - medium
     - The specification now says that a reset or a flush in the cycle of the
       overflow or in the cycle after it drops the span.
     - ``make unit-eco``, the path window unit testbench of the ECO (flush one cycle before, in and after the span's cycle)
     - passes on the ECO's RTL (160 checks), and its lead checks fail on
       release 1.0's RTL (44 of 161)
   * - E5
     - "An overflow within the first 36 branches after a start" mixed the
       start span with the lead, where the rule flags from depth 36 for every
       overflow below depth 68.
     - low
     - Reworded.
     - ``make unit-eco``, the path window unit testbench of the ECO (overflows at 36, 67, 68 and 100 after a reset)
     - passes on the ECO's RTL (160 checks), and its lead checks fail on
       release 1.0's RTL (44 of 161)
   * - E6
     - The span filler's range "[span start, jump target)" could be read as
       starting at the lengthened span's first depth, which would overwrite the
       lead's decided bits with hard decisions.
     - low
     - The interface specification names ``span_start``, the decoder depth.
     - ``make unit-eco``, the path window unit testbench of the ECO (a jump span keeps the lead's decided bits, and the filler starts at ``span_start``)
     - passes on the ECO's RTL (160 checks), and its lead checks fail on
       release 1.0's RTL (44 of 161)
   * - E7
     - The 12-bit test of the lead against the origin assumes that the
       decoder depth never lies below the origin, which an overflow during the
       restart walk would break.
     - low
     - The specification now says that no overflow is declared between an
       overflow and the first search cycle after it.
     - reading of ``fec_fano``: an overflow is declared only while the decoder
       searches, the overflow clears the search, and only the walk's last
       step sets it again
     - closed by reading, no test

The quad-channel derivative (the specification, section Quad-channel
derivative) was reviewed in the same way, from the requirements and the plan
with its derivative section alone (Q1 to Q5). The changed sections were then
given, with the requirements alone, to one more reviewer, who worked the cases
through and reported the faults that it could show (Q6 to Q9). Each finding was checked
against the plan and the released specification before its fix was decided.
Three of them (Q2 to Q4) showed no fault in the design.

.. list-table:: Findings on the quad-channel derivative
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - A carrier that drops on a standby unit empties the output about
       0.1 ms later, and ``out_clk`` stops after 16 periods. If it stayed
       stopped, the fall of ``lock[c]`` at the carrier timeout would reach
       the board with no edge to capture it, and the board would show lock
       for months.
     - high
     - None needed in the design. ``out_clk`` already runs for 32 periods
       after every change of lock or alarm, and the alarm is stretched to
       match (S1). At four channels ``lock[3]`` and channel 3's alarm events
       must behave in the same way.
     - a quad bench case in which channel 3's carrier drops while every
       other channel is idle and the output is empty. ``lock[3]`` must fall
       and ``alarm`` pulse on ``out_clk`` edges that the board model
       captures. The same for lock gained from idle.
     - passes (bench run ``carrier`` of both quad configurations, sign-off runs ``fec_channel_quad`` and ``clarion_fec_quad`` of release run 14)
   * - Q2
     - Channel 3 was claimed to be on no scan chain, since the package has
       three. The RTL places it behind channel 0 on chain 0, so chain 0
       carries two partitions (about 2,790 flip-flops). The plan's text
       named other channels.
     - none
     - The plan's text follows the RTL. The chip-level registers go to chains 1 and
       2, and the balance is reported per chain.
     - the scan shift simulation through all three chains of the quad chip,
       with the flip-flops on chains compared against the netlist's total of
       scan flip-flops, so that a flip-flop left off every chain fails
     - passes (8,170 of 8,170 scan flip-flops on the three chains of 2,791, 2,689 and 2,690, release run 14's final chip; ``SCAN_BREAK=2`` fails)
   * - Q3
     - A partition outline in the partition's limits was claimed to fail a
       partition about 1 mm wide.
     - none
     - None needed. The partition's limits hold no outline or die goal, so
       ``fec_channel_quad`` includes them unchanged, and the floorplan check
       holds its outline.
     - ``signoff run --only lock`` on ``signoff/fec_channel_quad.toml``
     - passes (lock 1 of 1 at commit e24d202)
   * - Q4
     - The first estimate's 2.6 mm die round a 1.93 mm core gives a margin of
       335 um, and a 52% core with that margin was claimed to give a die
       below the goal.
     - none
     - The plan takes release 1.0's measured margin, 362.88 um on each side
       of a 2,698.92 um die. At 52% that gives about 2.96 mm (8.8 mm2),
       inside the goal of 8.55 to 9.00 mm2.
     - the floorplan check of the quad chip, which prints the margin, the
       core and the utilization over all levels
     - passes (margin 362.88 um, core 2,244.96 x 2,245.32 um, 51.3% over all levels, release run 14's placed quad chip)
   * - Q5
     - The plan allowed macros only at R0 and MX, so a check that follows it
       flags channels 1 (MY) and 3 (R180), whose SRAMs stand MY and R180 in
       the chip. A partition 1,000 um wide is 2,083.33 pitches of 0.48 um,
       so an MY copy puts its pins 0.16 um off the vertical tracks.
     - low
     - Orientations are stated per level: SRAMs R0 or MX inside the
       partition, and partitions in all four orientations in the quad chip,
       which the SRAM LEFs allow. The partition is a whole number of track
       pitches wide and of row pairs high (1,043.04 x 876.96 um).
     - the floorplan check of the quad chip, which reports each partition's
       orientation and the offset of its pins from the tracks, and fails on a
       pin off its track
     - passes (every pin on a track in each orientation; ``QUAD_FLOORPLAN_BREAK=1`` fails)
   * - Q6
     - The outlines are not fixed at RTL freeze. The partition's limits hold
       no outline, and the chip's hold only the die bound of 8.55 to
       9.00 mm2, while the plan derives the die from a first placement that
       itself needs a die.
     - medium
     - The limits are the specification's and are not changed. The chip's
       outline script derives the die from the placed partition's contents
       and the chip's synthesized cells with 15% growth, before the first
       placement (2,971.08 um, 8.827 mm2, at commit 9d015fe), and the die is
       then fixed in the chip's setup as release 1.0's was. The floorplan
       check holds both outlines.
     - the floorplan check of both quad levels, and the sign-off goal
       ``die_area_um2``
     - passes (goal ``die_area_um2`` 8.827 mm2 in release run 14's sign-off run ``clarion_fec_quad``)
   * - Q7
     - The path memory's halo ended 0.26 um outside the partition outline:
       its east edge stood at 1,003.30 um in a 1,043.04 um outline, because
       the macro placer rounds the origin up to align the macro's pins.
     - low
     - The floorplan script moves a macro west by whole sites until its halo
       is inside the outline. The path memory now ends at 1,002.82 um and its
       halo at 1,042.82 um.
     - the floorplan check of ``fec_channel_quad`` (every halo inside the
       outline)
     - passes (floorplan check of the placed quad partition, 20 checks)
   * - Q8
     - As worded, the partition's abstract blocks every routing layer, so
       the chip's TopMetal2 straps would stop at each partition edge and the
       partitions' supply pins would be left unconnected.
     - low
     - The wording was wrong: the abstract blocks Metal1 to TopMetal1 and
       leaves TopMetal2 open, as release 1.x's partition abstract does. The
       plan now says so.
     - the chip's grid check and LVS in the quad chip's sign-off
     - passes (grid 11 of 11 and LVS 23 of 23 in release run 14's sign-off run ``clarion_fec_quad``)
   * - Q9
     - The plan lists the partition's pin ranges in um (the clock at 517.5
       um), which are not on the 0.48 um tracks, so mirrored copies were
       claimed to land off track.
     - low
     - The ranges bound the pin placer's regions, and the pin placer puts
       each pin on a track. The outline is exactly 2,173 tracks wide, so a
       pin on a track stays on one in every orientation.
     - the floorplan check of the quad chip, which prints each pin's offset
       from the tracks and fails on a pin off its track
     - passes (as Q5)

Spare cells and metal-only ECO 2
--------------------------------

Release 2.1 (the specification, section Spare cells and metal-only ECO 2) was
reviewed from the requirements and the changed sections alone. The first
review gave M1 to M5. A second reviewer, who was given only the requirements
and the changed sections of the specification, the interface specification
and the integration guide, worked cases step by step and reported the faults
that it could show (M6 to M9). Each finding was checked against the plan, the
released specification and release 2.0's netlist before its fix was decided.

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The core shadow bit's nearest core leaf can belong to the RS
       decoder's gate, which is closed while no frame is pending, so the
       one-cycle copy from the ring's update is missed with every channel
       idle. A holding bit on the ring domain's reset is cleared by a ring
       reset, while the released holding registers are cleared by ``rst_n``
       alone, so bit 3 reads 0 while the channel still uses 1.
     - high
     - Each ECO flip-flop joins the same clock gate and the same reset net
       as the registers beside it (holding registers, shadow configuration,
       the partition's configuration registers), and the ECO scripts check
       both by query.
     - bench cases that write ``AHEAD_OFF`` with every channel idle and then
       start traffic, and that reset the ring alone after a write; the ECO
       scripts' clock-gate and reset queries
     - passes in release run 15 (bench run ``ahead_off`` on both ECO configurations and in their gate-level runs, and the ECO scripts' queries); ``ECO2_BREAK=clock`` and ``reset`` were seen to stop the chip's ECO in the trial builds
   * - M2
     - One row of clusters 170 um apart along a strip about 250 um high
       leaves a cell 151 um from the nearest cluster, and 20 clusters leave
       about seven within 200 um of ring and control, or 14 spare flip-flops,
       of which ECO 2 would use eight, more than half.
     - medium
     - The grid covers the strip's full height and the north and south
       channels, with about ten clusters within 200 um of ring and control.
     - the spare-cell report of each level (largest distance from a
       standard cell to its nearest cluster, share of each kind that ECO 2
       uses within 200 um of the logic it changes)
     - partly met: partition 120.0 um, 37 chip clusters within 200 um of ring and control; 45 chip cells in the core's edge rows up to 908.9 um from a cluster (``tb/pending``, ``spare-chip-edge-rows``)
   * - M3
     - Placing clusters into filler sites changes Activ, GatPoly, the
       implants, contacts and Metal1, so release 2.1 needs new base masks.
     - medium
     - The plan states that the spare base is a new base and that ECO 2's
       metal-only rule is measured against it.
     - the frozen check of the spare levels against release 2.0's databases,
       and of the ECO levels against the spare base with the base layers kept
     - passes in release run 15 and the trial builds (frozen check of all four levels)
   * - M4
     - Claimed: the partition's locked limits would hold release 1.0's
       outline. They hold no outline or die goal (as Q3 found).
     - no fault
     - None needed.
     - ``signoff run --only lock`` on the spare and ECO partition
       configurations
     - passes (``lock`` in the sign-off runs of ``fec_channel_quad_spare`` and ``fec_channel_quad_eco``)
   * - M5
     - About 32 spare flip-flops in each partition and about 70 in the chip
       sit on no chain, so the scan check that compares the flip-flops on
       chains with the netlist's total fails on the spare base.
     - low
     - The scan check counts the unused spares apart and prints their
       number. Every other flip-flop must be on a chain unless the ECO's
       record lists it as left off.
     - the scan check on the spare and ECO layouts, seen to fail on an
       unlisted flip-flop off every chain
     - passes on both steps' layouts; ``SCAN_BREAK=3`` and ``4`` fail
   * - M6
     - On the 170 um grid four to six clusters lie within 200 um of a point,
       so 8 to 12 multiplexers. A 12-bit select of the first depth built as
       the RTL writes it takes 12 multiplexers, or NAND2 triples, and breaks
       the half-use rule in the partition.
     - medium
     - The partition's change follows release 2.0's netlist cone (floor
       condition forced to 0, bit 5 read as 1 by the decrement, bit 5's own
       term through an XOR2), which takes two multiplexers and one XOR2
       besides the pin's buffer and the flip-flop. The ECO scripts count each
       kind's use within 200 um of the changed cells and stop above half.
     - the spare-cell report on the ECO layouts (share per kind within 200
       um), and the ECO scripts' half-use count, seen to stop on a limit one
       lower
     - passes (2 of 12 multiplexers in the partition, 8 of 26 flip-flops at the chip); a list taking 7 of 12 multiplexers fails the report
   * - M7
     - If each chip level took the partition under a new master, the chip's
       frozen check would count four cells removed and four added, and the
       ECO's goal of none would fail.
     - medium
     - The partition instances keep the master name ``fec_channel``, place
       and orientation in both steps. The partition's contents are judged at
       its own level, and the chip's ``levels`` check ties each chip level to
       a passing run of its partition level on the same GDS.
     - the frozen check of both chip levels (no cell added or removed) and
       their ``levels`` check
     - passes in release run 15 and the trial builds (frozen and ``levels`` of both chip levels)
   * - M8
     - A host that probes for the ECO by writing bit 3 on a live channel
       switches that channel to release 1.0's span rule until its next load,
       and a probe that writes 0x0008 also sets the threshold exponent and
       the timeout to 0.
     - low
     - The integration guide probes at start-up with the channel disabled,
       with the other fields as intended, and writes bit 3 as wanted in the
       load that enables the channel.
     - the bench's readback case of every channel's bit, on the ECO's RTL
       (reads 1) and on release 2.0's (reads 0)
     - passes on the ECO's RTL; the readback fails on release 2.0's RTL, as it should
   * - M9
     - The wrong-codeword goal did not say which setting of ``AHEAD_OFF`` it
       covers. With the bit at 1 a correct chip passes more wrong codewords
       in the burst run than release 2.0.
     - low
     - The goal is stated per setting. Channels with the bit at 0 pass none,
       as release 1.1's model, and the channel with the bit at 1 passes as
       many as the model with release 1.0's span rule, which the bench checks
       per channel. A case switches the bit during traffic.
     - the bench's burst run with the bit set on one channel, and its
       mid-traffic switch case, on the RTL and the ECO netlist (gate-level
       runs of sign-off)
     - passes (0 and 6 wrong codewords, the model's figures, on the RTL and in the gate-level runs of the ECO levels' sign-off)
