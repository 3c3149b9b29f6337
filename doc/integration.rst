Clarion-FEC integration
=======================

Clarion-FEC decodes three Intelsat IDR carriers of up to 8.448 Mbit/s each.
The input is the tagged soft-decision bus of the demodulator, on a forwarded
symbol clock. The inner code of each carrier is decoded by a Fano sequential
decoder in a separate channel partition. One shared decoder corrects the outer
RS(126,112) code and sends the information bytes out on an 8-bit bus with a
forwarded clock. A register ring on a separate clock carries the configuration
in and the counters out.

The behaviour at the pins and registers is specified in the Clarion-FEC
interface specification, and the design and its budgets in the Clarion-FEC
specification.

Changes in release 1.1
----------------------

Release 1.1 changes the function of the channel partition by one ECO, made on
release 1.0's routed layouts. On each decoder overflow, the channel now flags
up to 32 decided bits ahead of the erased span as erased, as well as the span
itself (the specification, section Erasure ahead of the span). Pins, pads,
package, clocks, registers, resets and pin budgets are those of release 1.0,
and the chip's netlist and placement did not change.

What the board sees:

- After noise bursts, fewer codewords leave with wrong bytes and
  ``out_uncorr`` low. In the reference model, 17 codewords of 6,240 did so at
  7 dB with 40-branch bursts against 140 in release 1.0, and 37 against 180
  at 8 dB with 100-branch bursts.
- A codeword near an overflow can come out corrected where release 1.0
  passed it wrong, or flagged uncorrectable where release 1.0 corrected it.
  At rate 3/4 and 4 dB, 1.75% of the codewords went from right to wrong,
  uncorrectable or lost, and 0.7% the other way.
- Frame sync counts an erased bit as a mismatch, so a flagged range over a
  unique word can delay lock by a frame or count a miss. In the model three
  more frames of 1,560 were lost at rate 3/4 and 4 dB, and none at the other
  levels.
- The ring's counters of corrected bytes and uncorrectable codewords change
  with the outcomes above. The order, timing and count of bytes within a
  delivered codeword are unchanged.

Quad-channel derivative
-----------------------

The quad-channel derivative decodes four carriers with the function of
release 1.1. It comes in the same 64-pin QFN with the same leads, pins, pad
cells, clocks, register ring and pin budgets, so a board built for release
1.x takes it. What the board sees differently:

.. list-table:: Differences at four channels
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Release 1.x
     - Quad-channel derivative
   * - ``lock[3]`` (lead 60)
     - held low
     - frame lock of channel 3
   * - ``sym_tag`` = 3
     - transfer discarded
     - transfer for channel 3
   * - ``out_tag`` = 3
     - never sent
     - bytes of channel 3
   * - Channel 3's ring fields
     - read 0, ignored
     - enable, soft reset, configuration, flags and counters of channel 3
   * - Aggregate traffic
     - 25.344 Mbit/s
     - 33.792 Mbit/s (4 x 8.448)
   * - Input bus at rate 1/2
     - 28.84 M transfers/s, 58% of 50 MHz
     - 38.45 M transfers/s, 77% of 50 MHz
   * - Die
     - 2,698.92 um square
     - 2,971.08 um square, 8.827 mm2
   * - Pad pitch
     - 125 um, bond pads from 405 um to 2,280 um along each edge
     - 141 um, bond pads from 421 um to 2,536 um along each edge

The Four channels section of the Clarion-FEC interface specification gives
the ring words and bits of channel 3. The bonding order is release 1.x's, and
the Bonding document gives it for both dies, with each bond pad's position on
the quad die. The bond pads stand farther from the die's corners on the larger
die, so the bond wires differ in length from release 1.x's.

The scan pins are those of release 1.x, but chain 0 runs through two
partitions, channel 0 and then channel 3, and chains 1 and 2 take the
chip-level registers. Shift the length of the longest chain into all three.
The chain lengths, the power at full load and in idle, the IR drop and the
timing are measured on the derivative's own release run and are not given
here until that run has been made.

Release 2.1, spare cells and ECO 2
----------------------------------

Release 2.1 is the quad-channel derivative with spare cells and one change on
metal layers. Its package, leads, pins, pin timing, clocks and ring protocol
are release 2.0's. What you see differently:

.. list-table:: Differences in release 2.1
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``CH_CFG_B[c]`` bit 3
     - reads 0, ignored
     - ``AHEAD_OFF``, reads back as written, turns channel c's erasure ahead
       of the span off
   * - Partition pins
     - 96 on the south edge
     - one more, ``cfg_ahead_off``, among the ``cfg_*`` pins
   * - Standard cells
     - as placed
     - clusters of spare cells named ``spare_*``, tied, with open outputs
   * - Scan
     - every flip-flop on a chain
     - unused spare flip-flops and ECO 2's flip-flops off every chain

The register ring section of the interface specification gives the bit. A
host that never writes bit 3 sees release 2.0's behaviour. To find out whether
a chip has the ECO, probe it at start-up, while the channel's enable bit in
``CTRL`` is still 0. Write ``CH_CFG_B[c]`` with the threshold spacing and the
timeout that you intend and bit 3 set, and read it back at the next load. A
release 2.1 chip returns bit 3 set, an earlier chip returns it clear. Then
write bit 3 as you want it in the load that enables the channel. A probe on a
live channel would change its span rule until the next load.

The spare flip-flops have their clock pins tied low and their resets held
inactive, so they add leakage only and no load on the clock tree. A later
change on metal layers can use the spares that ECO 2 left, which the spare-cell
report of the release run lists by cluster.

Package and bonding
-------------------

The chip is bonded into a 64-pin QFN with 16 leads on each side. Each lead is
bonded to one pad of the I/O ring, 44 for signals and 20 for supplies. The die
is 2,698.92 um square. The core is 1,970.40 x 1,973.16 um and starts 362.88 um
from the west and south edges, which puts its east edge at x = 2,333.28 um.
Sign-off run ``clarion_fec_eco`` of release runs 10 and 11 (release 1.1) reported
7.284 mm2 of die. Leads are numbered counter-clockwise, seen from the top,
starting at the north end of the west edge. The bonding table in the Bonding
document gives the lead, pad instance and cell of each pad, and
``make check-bonding`` checks the placed pads against it.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 9 10 51 30

   * - Edge
     - Leads
     - Signal pins
     - Supply pads
   * - West
     - 1 to 16
     - ``sym_clk``, ``sym_i[2:0]``, ``sym_q[2:0]``, ``sym_tag[1:0]``,
       ``sym_valid``, ``sym_punct`` (11)
     - two VDD, one VSS, one I/O pair (5)
   * - South
     - 17 to 32
     - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]`` (8)
     - three core pairs, one I/O pair (8)
   * - East
     - 33 to 48
     - ``out_clk``, ``out_data[7:0]``, ``out_tag[1:0]``, ``out_strobe``,
       ``out_frame``, ``out_uncorr`` (14)
     - one I/O pair (2)
   * - North
     - 49 to 64
     - ``core_clk``, ``rst_n``, ``ring_clk``, ``ring_din``, ``ring_load``,
       ``ring_dout``, ``lock[3:0]``, ``alarm`` (11)
     - one VDD, two VSS, one I/O pair (5)

The edges follow the board, with the demodulator to the west and the output
bus leaving to the east. The inputs use the pad cell ``sg13g2_IOPadIn`` and
the outputs ``sg13g2_IOPadOut16mA``. The chip is built with three channels,
so ``lock[3]`` stays low and a transfer tagged 3 is discarded.

Supplies
--------

The core runs at 1.2 V and the I/O ring at 3.3 V. These are the nominal
voltages of the typical corner of the PDK. Sign-off also times the slow
corner (1.08 V core, 3.0 V I/O, 125 C) and the fast corner (1.32 V core,
3.6 V I/O, -40 C). Each edge has at least one I/O pair, and the south edge
holds the largest share of the supply pads (8 of 20).

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 14 20 14 12 40

   * - Net
     - Pad cell
     - Nominal
     - Pads
     - Leads
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1.2 V
     - 6
     - 5, 12 (west), 19, 23, 28 (south), 58 (north)
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 0 V
     - 6
     - 8 (west), 17, 21, 26 (south), 51, 56 (north)
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 3.3 V
     - 4
     - 1 (west), 32 (south), 41 (east), 49 (north)
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 0 V
     - 4
     - 16 (west), 30 (south), 39 (east), 64 (north)

The supply pads feed a core ring on TopMetal1 and TopMetal2, from which
TopMetal2 straps cross the whole core. Sign-off run ``clarion_fec`` of release
run 8 (commit 71df06c) reported 43.263 mW for the workload run of the
testbench, with each partition counted at the 12.02 mW of its own sign-off run.
``make ir-levels`` in the same run gave a static IR drop of 0.419% on VDD and
0.392% on VSS, summed over both levels, against the limit of 3% per rail in
the specification.

Clocks
------

The chip takes three clocks, all asynchronous to each other, and forwards a
fourth with the output bus.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 8 18 60

   * - Pin
     - Lead
     - Frequency
     - Use
   * - ``core_clk``
     - 50
     - 103 MHz (9.708 ns)
     - core clock of the channels, the RS decoder and the output stage
   * - ``sym_clk``
     - 9
     - up to 50 MHz
     - forwarded by the demodulator with the input bus, data captured on its
       rising edge
   * - ``ring_clk``
     - 55
     - 10 MHz (100 ns)
     - register ring, free-running
   * - ``out_clk``
     - 40
     - core/4, 25.75 MHz (38.832 ns)
     - forwarded with the output bus, lock and alarm

The input bus needs no flow control. The demodulator may send a transfer on
every rising edge of ``sym_clk``, with the channels interleaved in any order.
Three channels at rate 1/2 take 28.84 M transfers/s, 58% of a 50 MHz
``sym_clk``.

``out_clk`` is divided from ``core_clk`` and gated. Its high pulses last two
core periods, and it makes no short pulse. The output, lock and alarm pins
change one core period after a rising edge of ``out_clk``, and you capture them
on the next rising edge. At most one byte leaves per ``out_clk`` period, and it
is present for one period with ``out_strobe`` high. ``out_clk`` runs only while
there is something for the board to capture, and it starts and stops only in
its low phase:

.. list-table:: When ``out_clk`` runs
   :header-rows: 1
   :widths: 35 65

   * - Event
     - ``out_clk``
   * - A byte is queued
     - rises one core period before the byte is launched
   * - Last byte sent
     - gives 16 more rising edges after the edge that captures the last
       byte, then is held low
   * - ``lock`` or ``alarm`` changes
     - rises one core period before the change, then gives the capture edge
       and 32 more rising edges

A change of ``lock`` or ``alarm`` is therefore held over at least 33 rising
edges of ``out_clk``, unless the pin changes again. Your receiver must work
with a clock that stops.

Power-up and reset
------------------

``rst_n`` (lead 57) is the active-low chip reset, and it is asserted
asynchronously. Each clock domain has a two-stage reset synchronizer on its
clock and leaves reset two rising edges of that clock after ``rst_n`` rises. A
domain whose clock is stopped therefore stays in reset. For this reason
``core_clk`` and ``ring_clk`` must run when you release ``rst_n``, and the
symbol side of the input leaves reset only once ``sym_clk`` runs. No port
accepts a transfer while the logic behind it is in reset.

Every clock gate in front of flops with a reset is held open while its domain
is in reset. The flops are therefore also cleared on a clock edge when
``rst_n`` is already low at power-up. The output port registers are the
exception: their clock comes from the output divider, which is held in reset
with the core domain, so they see no clock edge during a reset and are held
by their asynchronous clear alone.

Before the first reset, ``out_clk`` can make a rising edge from the power-up
state of its divider and gate. Ignore the output pins until the fifth rising
edge of ``core_clk`` after ``rst_n`` is first released. An event simulation
that starts from a random register state models an asynchronous clear by its
falling edge: where the output domain's reset synchronizer comes up low, its
output never falls, and the pins keep their power-up values until the port
registers' first clock edge, the fourth ``core_clk`` edge after the release.
The bench's gate-level runs of the partition configuration at seed 2 showed
this (runs record on resets in gate-level simulation). Your own simulations
of the chip will show the same. Every output pin is 0 in reset. After every
later chip reset the pins are at these levels from the eighth ``core_clk``
edge of the reset on.

.. list-table:: First transfer after ``rst_n`` rises
   :header-rows: 1
   :widths: 28 72

   * - Port
     - First transfer accepted
   * - Core domains (channels, RS decoder, output stage)
     - At the third rising edge of ``core_clk``, the first edge after their
       release
   * - Register ring
     - A shift or a load at the third rising edge of ``ring_clk``, the first
       edge after the release
   * - Input bus
     - The symbol side is released two ``sym_clk`` edges after ``rst_n``
       rises. It then waits for the core side's ready level, which takes two
       ``sym_clk`` edges through its synchronizer, and takes the transfer
       sampled at the first ``sym_clk`` edge after it sees that level.
       Transfers before that are not taken.

After ``rst_n`` the configuration holds its reset values, with all channels
disabled (``CTRL`` = 0x0000). No channel takes input until you enable it
through the register ring. The status words read 0 until the first
acknowledge.

The soft reset bits of ``CTRL`` let the ring reset the input path, one
channel, or the RS decoder together with the output stage, while the rest of
the chip keeps running. Each soft reset is held for four core cycles and
released through the synchronizer of its domain. Counted in core edges from E0,
the third core edge after the commit edge, at which the update reaches the
control unit, the domain is released
at E7. A channel takes its first transfer at E8, and the output FIFO takes its
first byte at E9. The symbol side of the input is released two ``sym_clk``
edges after E5 and then waits for the ready level as above. The Resets section
of the Clarion-FEC interface specification gives what each reset clears and
keeps.

Register ring
-------------

The ring is a chain of 22 words of 16 bits (352 bits). Words 0 to 8 are the
configuration that you write, and words 9 to 21 the status that you read. The
ring shifts at each rising edge of ``ring_clk`` that samples ``ring_load``
low. The length of a high pulse on ``ring_load`` selects a load or a reset of
the ring.

.. list-table:: Configuration words after ``rst_n``
   :header-rows: 1
   :widths: 10 18 12 60

   * - Word
     - Name
     - Reset
     - Contents
   * - 0
     - ``CTRL``
     - 0x0000
     - channel enable [3:0], channel soft reset [7:4], input soft reset [8],
       decoder soft reset [9]
   * - 1 to 4
     - ``CH_CFG_A[c]``
     - 0x1800
     - decode delay [11:0] (2,048 branches), rate [12] (1 for 3/4)
   * - 5 to 8
     - ``CH_CFG_B[c]``
     - 0x0803
     - threshold spacing exponent [2:0] (3), timeout [15:4] in 16-cycle units
       (128)

To write a configuration and read the status:

#. Drive ``ring_load`` low and shift in the 352 bits on ``ring_din``, bit 0
   of word 0 first, with the reserved bits at 0. At each shifting edge your bit
   goes in and the bit that ``ring_dout`` showed before the edge comes out.
#. Raise ``ring_load`` right after the 352nd shifting edge, because an idle
   edge between the last shift and the load shifts the chain again.
#. Hold ``ring_load`` high for 1 to 15 rising edges. Nothing happens while it
   is high.
#. Drive it low. The first rising edge that samples it low commits the load
   and shifts nothing. An accepted load copies words 0 to 8 into the holding
   registers and sends one update to the core. The same edge loads the chain
   in parallel with the holding registers and the status capture.
#. Read the readback in the 352 shifting edges that directly follow the
   commit, while you shift in the next configuration. Bit 0 of word 0 comes
   out first.
#. Check ``GLOBAL`` bit 0 in the readback. It is set when the load was
   refused because the previous update was still awaiting its acknowledge. A
   refused load leaves the holding registers unchanged.
#. Write each soft reset bit that you set back to 0 in the next load, or the
   domain is reset again.

The status read after load n is the snapshot taken at load n-1. After an
accepted commit at ring edge T, a commit at T + 4 or later is accepted. When
the acknowledge has to wait for the 64-cycle spacing of its synchronizer, it is
delayed by at most about seven ring clocks. A full load takes at least 35.4 us
at 10 MHz, and a host that shifts the whole chain between loads is therefore
not refused. Rate and decode delay take effect only when a channel leaves
reset. Set the soft reset bit of the channel in the same update as a new rate
or delay.

To reset the ring alone, hold ``ring_load`` high for 16 or more rising edges of
``ring_clk``. The reset is taken at the 16th high sample and clears the chain,
the load protocol, the status capture and the sticky bits of the ring. It
keeps the holding registers, the flag that an update awaits acknowledge and the
crossing synchronizers. It sends no update, so the core keeps its
configuration.
The edge that samples ``ring_load`` low again ends the reset and neither shifts
nor commits. The next rising edge is the first shift.

Pin timing
----------

The budgets are given at the pins against the clock named in the table.
Sign-off assumes a ``sg13g2_buf_4`` driving each input and 10 pF on each
output, in both modes.

.. list-table:: Pin budgets
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pins
     - Reference
     - Input or output delay
     - Board
   * - ``sym_i``, ``sym_q``, ``sym_tag``, ``sym_valid``, ``sym_punct``
     - rising edge of ``sym_clk``
     - input, 1 ns min, 9 ns max
     - ``sg13g2_buf_4`` driver
   * - ``out_data``, ``out_tag``, ``out_strobe``, ``out_frame``,
       ``out_uncorr``, ``lock[3:0]``, ``alarm``
     - rising edge of ``out_clk``
     - output, -3 ns min, 17 ns max
     - 10 pF load
   * - ``ring_din``, ``ring_load``
     - rising edge of ``ring_clk``
     - input, 0 ns min, 45 ns max
     - ``sg13g2_buf_4`` driver
   * - ``ring_dout``
     - rising edge of ``ring_clk``
     - output, 0 ns min, 45 ns max
     - 10 pF load
   * - ``scan_in``, ``scan_en``, ``test_mode`` (function)
     - rising edge of ``core_clk``
     - input, 0.194 ns min, 3.883 ns max (2% and 40% of the period)
     - ``sg13g2_buf_4`` driver
   * - ``scan_out`` (function)
     - rising edge of ``core_clk``
     - output, 0 ns min, 3.883 ns max
     - 10 pF load
   * - all data pins (shift)
     - rising edge of ``core_clk`` at 25 MHz
     - input 0.2 ns min and 16 ns max, output 0 ns min and 16 ns max
     - as above

The output budget leaves 3 x 9.708 - 17 = 12.1 ns of setup and
9.708 - 3 = 6.7 ns of hold inside the chip. ``out_clk`` leaves through the same
pad cell into the same load as its data. ``lock`` and ``alarm`` leave on the
north edge but are timed against ``out_clk`` on the east edge. Because the
budgets apply at the pins, any difference in board trace delay between
``out_clk`` and these two pins comes out of the board margin. The ring pins are
sampled directly from their pads.

Sign-off run ``clarion_fec_eco`` of release runs 10 and 11 (release 1.1) found no
timing miss in either mode at the three corners, these budgets included, with
a worst setup slack of +0.055 ns and a worst hold slack of +0.095 ns.

Idle behaviour
--------------

The activity monitor of each channel runs on the ungated core clock and
watches the transfers of that channel. The carrier counts as present for 16,384
core cycles (about 159 us) after the last transfer and then falls. When the
carrier is lost or the channel is disabled, the channel shuts down as follows:

#. It stops taking input and drops ``lock[c]``.
#. At a carrier loss, and when a locked channel is disabled, it raises
   ``alarm``. ``alarm`` stays high for 32 ``out_clk`` periods after the last
   alarm event, and ``out_clk`` runs for that whole time. On a locked channel,
   the carrier loss and the lock loss give one alarm event. The carrier of a
   disabled channel falls without an alarm event.
#. It discards its pipeline and its partial frame. The RS decoder still
   decodes and sends the complete frames of the channel that are pending.
#. It closes its clock gate once no work is left.

In idle (no carrier on any channel, ring clock running) only the core clock
trunk up to the gates, the activity monitors, the input FIFO's read side, the
ring domain, the output divider and the lock and alarm registers toggle.
``out_clk`` is held low once its 16 or 32 periods have passed. ``sym_clk`` may
keep running with ``sym_valid`` low, as it does in the idle run. The next
carrier starts from an empty channel, and no byte of the discarded pipeline or
partial frame leaves.
``lock[c]`` rises again when frame sync has seen three unique words.

``make idle-power`` in release runs 10 and 11 (release 1.1) compared the idle run
of the testbench with its workload run at the typical corner, on the final
netlists and sign-off parasitics of both levels. Idle standard-cell power is
12.95% of full-load standard-cell power, within the limit of 15% in the
specification, and 12.60% with the pads and SRAMs included.

.. list-table:: Idle and full-load power, typical corner, mW
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Idle
     - Full load
   * - Standard cells
     - 6.184
     - 47.762
   * - SRAMs
     - 0.003
     - 0.234
   * - Pads
     - 0.022
     - 1.285
   * - All
     - 6.209
     - 49.278

Most of the idle standard-cell power is taken by the chip's clock tree and top
(3.792 mW) and by the partitions' clock trees and tops (0.887 mW).

Test mode and scan
------------------

``test_mode`` is a static pin. With it high, test clock multiplexers replace
the symbol, ring and output divider clocks by ``core_clk``, the clock gates are
transparent, all resets follow ``rst_n`` straight from its pad and the soft
resets are ignored. ``out_clk`` then carries ``core_clk``. With ``test_mode``
low the ``scan_out`` pins are held low.

There are three chains of almost equal length. Chain k runs from
``scan_in[k]`` through a third of the chip-level registers and then through
the chain of partition ``u_channel[k]`` to ``scan_out[k]``. The chip-level
registers are ordered by clock (ring, core, symbol, core, out_phase), with a
lockup latch at each change of clock and before the partition. Each chain
also starts with a scan register and a lockup latch on a separate clock
branch. That branch is timed to the mean arrival of the core registers, which
lets the first register of the chain lie anywhere on the tree. ``scan_in`` is
applied 0.005 to 0.4 of the period after the rising edge of ``core_clk``,
which is the window that sign-off times. No chain ends on the first stage of a
synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 10 16 16 20 18 20

   * - Chain
     - Input (lead)
     - Output (lead)
     - Chip-level flops
     - Partition flops
     - Length
   * - 0
     - ``scan_in[0]`` (18)
     - ``scan_out[0]`` (27)
     - 771
     - 1,395
     - 2,166
   * - 1
     - ``scan_in[1]`` (20)
     - ``scan_out[1]`` (29)
     - 773
     - 1,395
     - 2,168
   * - 2
     - ``scan_in[2]`` (22)
     - ``scan_out[2]`` (31)
     - 771
     - 1,395
     - 2,166

The lengths were measured by ``make scan-check-chip`` on the final layout of
release runs 10 and 11 (release 1.1), and ``make check-floorplan`` counted the same
registers on each chain in release run 8 (commit 71df06c). The partition's 1,395 flops were measured by
``make scan-check`` on the partition in the same run, and the chip-level count
is the rest of each chain. The check shifted alternating and random patterns
through all three chains at 25 MHz and got all bits back intact and not
inverted.

To apply a pattern:

#. Set ``test_mode`` to 1 and hold ``rst_n`` high.
#. Set ``scan_en`` to 1 and shift 2,168 bits, the length of the longest
   chain, into all three chains at once with ``core_clk`` at 25 MHz (about
   87 us).
#. Set ``scan_en`` to 0 and give the capture edges on ``core_clk``.
#. Set ``scan_en`` to 1 and shift the result out on ``scan_out`` while the
   next pattern shifts in.

Change ``scan_en`` no sooner than 2.9 ns (30% of the functional period) after
a rising edge of ``core_clk`` at its pin, and at least 5.8 ns before the next
one. The flow closes the paths from the enable to every register with that
budget. Sign-off holds ``scan_en`` constant in each of its modes. The change
between shift and capture is therefore timed by the flow alone and is not
signed off.

Sign-off times two modes, function (``test_mode`` low) and shift
(``test_mode`` and ``scan_en`` both high at 25 MHz). A capture with
``test_mode`` high and ``scan_en`` low is timed by neither. No test pattern set
comes with the design, and the scan check only shifts patterns through the
chains.

Hand-off views
--------------

The views are built from the final layouts of both levels and are not kept in
the repository. ``make signoff`` rebuilds every level from a clean checkout to
GDS, runs the ECO rounds, the sign-off command and the project's own checks on
each, and ends by writing the views. It takes several hours. ``make views``
writes the views again from the final layouts that ``make signoff`` left in
``build/``, reads each one back and checks the bond pads of the final DEF and
the streamed GDS against the bonding table.

.. list-table:: Views in ``build/views/LEVEL/`` (LEVEL is ``clarion_fec`` or ``fec_channel``)
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - streamed layout, with pad ring, seal ring and fill for the chip
   * - ``LEVEL.lef``
     - abstract of the final layout
   * - ``LEVEL.v``
     - final netlist without fill, taps and I/O fillers, antenna diodes kept
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model per corner, from the final layout with its sign-off
       parasitics
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics that the level's sign-off run extracted and timed with
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the shift mode

The views cover the three corners given under Supplies, with the typical
corner at 1.20 V and 25 C. The timing views of the chip read the new views of
the partition. In release runs 10 and 11 (release 1.1), ``make views`` read back the
views of both levels with 22 checks passed, and the bond pads of the final DEF
and GDS matched the bonding table. A rebuild from another commit can give a
different layout.

Timing views against flat timing
--------------------------------

The partition's timing views are timing models, so the chip's sign-off and
your own timing of the partitions rest on them. Write them as flat timing of
the chip reads them. First, ``make partition-slews`` measures the slew that the
chip drives at each partition pin. Then ``make views
CHANNEL_VIEW_LIBERTY=flow/views/liberty_flat.tcl VIEW_SLEWS=FILE`` writes them
with the partition's sign-off parasitics, and with the 5% derates counted into
every setup and hold value. Setup is counted at the slowest slew over the three
partitions, and hold at the fastest. The table gives flat slack less the
views' slack over all partition pins, in function mode, on the final layouts of
release runs 10 and 11 (release 1.1), as ``make flat-timing`` printed it. A negative
figure is margin that the views claim and the flat design does not have.

.. list-table:: Flat less views slack at the partition pins, ns
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - Slow
     - -0.012 to +0.285
     - -0.009 to +0.288
     - +0.083 to +0.104
     - -0.093 to -0.073
   * - Typical
     - -0.006 to +0.121
     - -0.006 to +0.183
     - +0.052 to +0.068
     - -0.062 to -0.047
   * - Fast
     - -0.005 to +0.083
     - -0.005 to +0.116
     - +0.037 to +0.045
     - -0.040 to -0.033

At the inputs, the views are within 12 ps of flat timing on the optimistic
side. Where your chip drives a pin faster than the slowest of the three
partitions, they are pessimistic, because the three share one model. At the
outputs, clock-to-output reads up to 0.104 ns long, because the model holds
each output buffer against a lumped load. The routed wire behind the pin
shields part of that load. Keep at least 0.1 ns of hold margin on paths that
start at a partition output.

The setup and hold of ``rst_n`` are the recovery and removal checks of the
partition's reset tree, and they count the partition's clock latency. A
maximum delay through ``rst_n`` that ignores clock latency, such as the chip's
reset bound in shift mode, therefore reads up to 1.69 ns optimistic through the
views (slow corner, release runs 10 and 11). ``make flat-timing`` checks that bound.

Views written by plain ``make views`` leave the derates and the input slews out.
On release 1.0's partition at the slow corner, they read up to 0.480 ns optimistic for setup at ``rst_n``
and 0.174 ns for hold at ``in_i[2]``. The flow's own views, which also use
their own extraction, read 0.758 and 0.152 ns optimistic there.

Timing views of the quad partition
----------------------------------

The quad partition's views are written by ``flow/lib/routed_views_exact.tcl``
(``make quad-channel-routed-views``), and its hand-off views by
``flow/views/liberty_flat_exact.tcl``. They read the partition's sign-off
parasitics, count the 5% derates into every setup and hold value and take the
slews that the quad chip drives at the partition pins (``make
quad-partition-slews``). Each clock-to-output arc is then set to the arrival
and slew that the partition's own timing gives at each load of its table, and
the output pins carry no capacitance of their own, since the wire inside the
partition is already part of the arc (``runs/partition_views.rst``).

``make quad-flat-timing`` times the quad chip flat and through the views, in
both modes at the three corners, and fails when any partition pin reads more
than 20 ps optimistic in function mode. Written this way on release run 11's
layouts, the views were within 12 ps at every pin in function mode, where
release 1.1's own views read output hold up to 0.093 ns optimistic. The quad
levels' figures come from the derivative's release run.

In shift mode every pin but ``rst_n`` is within the same bound. The setup of
``rst_n`` is the recovery check of the partition's reset tree, which counts the
partition's clock latency, while the chip's reset bound in shift mode leaves
that latency out. Through the views that bound therefore reads optimistic by
up to 0.95 times the view's ``max_clock_tree_path``: 1.91, 1.20 and 0.83 ns at
the slow, typical and fast corners on release 1.1's partition, where it read
1.689, 1.105 and 0.764 ns optimistic. Time the shift-mode reset bound flat, as
``make flat-timing`` does, or add the partition's clock insertion delay to it.

Open items
----------

No chip level is signed off. Every partition level that has had its verdict
run passes sign-off, and every such chip level ends SIGNOFF OPEN on
``routing:top_layer`` alone, except release 2.2's. Releases 1.2 and 2.2
carry ECO 3 (the restart state after a short span and no alarm event at a
disabled channel's carrier loss): release 1.2's partition is signed off and
its chip is OPEN on ``routing:top_layer`` alone; release 2.2's partition is
signed off, and its chip is OPEN on ``routing:top_layer`` and on the frozen
check with its change counts, which sign-off cannot run on a chip database
that is ECO 2's byte for byte. The README gives the figures. Release 1.1's
chip, ``clarion_fec_eco`` in release run 11, passes its other 30 checks, gate-level
simulation with 24 of 24 included. The other open items, listed in
``tb/pending`` and in the README's Open items, concern the flow and the
release 2.x layouts and change nothing at the pins: uninterrupted release
runs of releases 2.1, 1.2 and 2.2, the spare grid at the chip's edge rows,
routed utilization of the spare base and of both lines after ECO 3, ECO 3's
37 registers a partition off the scan chain, clock nets that the ECO router
moved, the antenna of the pin ``cfg_ahead_off``, and CI time.

.. list-table:: Open items
   :header-rows: 1
   :widths: 16 30 24 30

   * - Item
     - Figure
     - Run
     - Cause
   * - ``routing:top_layer``
     - 44 port nets on TopMetal2 at the bond pads (``alarm`` at 1030, 2593
       um on the three-channel chip and at 1126, 2866 um on the quad chip,
       and 43 more)
     - sign-off runs ``clarion_fec_eco`` (release run 11),
       ``clarion_fec_quad`` (release run 14), ``clarion_fec_quad_spare`` and
       ``clarion_fec_quad_eco`` (release run 15)
     - The I/O pads and bond pads of the PDK join on TopMetal2, which the
       specification reserves for power, and the sign-off command cannot
       tell a bond pad from a routed signal. It is listed in ``tb/pending``
       as a ``tool:`` row. ``make top-layer`` stands in for it and found no
       signal wire or via above TopMetal1 on the same layout.
