Clarion-FEC interface specification
===================================

This specification gives what you see at the pins of ``clarion_fec``, at the
pins of the partition ``fec_channel`` and in the register ring, fully enough
for you to verify the design from it. It also gives the outcome wherever two
requests can meet on one address or resource, and what every reset does on its
own. The code parameters, rates and budgets are in the Clarion-FEC
specification.

Chip pins
---------

Every pin passes through an IHP pad cell of ``fec_io_ring``. Timing is given at
the pins, against the clock named in the table.

.. list-table:: Chip pins
   :header-rows: 1
   :widths: 20 7 8 15 50

   * - Pin
     - Dir
     - Edge
     - Timed against
     - Meaning
   * - ``sym_clk``
     - in
     - west
     - 
     - forwarded symbol clock, up to 50 MHz, data captured on its rising edge
   * - ``sym_i[2:0]``, ``sym_q[2:0]``
     - in
     - west
     - ``sym_clk``
     - soft symbols, 3-bit offset binary
   * - ``sym_tag[1:0]``
     - in
     - west
     - ``sym_clk``
     - channel of the transfer, with tags of ``NUM_CHANNELS`` and above
       discarded
   * - ``sym_valid``
     - in
     - west
     - ``sym_clk``
     - transfer strobe
   * - ``sym_punct``
     - in
     - west
     - ``sym_clk``
     - marks transfer A of a rate 3/4 period, 0 at rate 1/2
   * - ``out_clk``
     - out
     - east
     - 
     - forwarded output clock, core/4, held low while idle
   * - ``out_data[7:0]``
     - out
     - east
     - ``out_clk``
     - information byte, corrected unless ``out_uncorr`` is set
   * - ``out_tag[1:0]``
     - out
     - east
     - ``out_clk``
     - channel of the byte
   * - ``out_strobe``
     - out
     - east
     - ``out_clk``
     - byte valid
   * - ``out_frame``
     - out
     - east
     - ``out_clk``
     - first byte (byte 0) of a codeword
   * - ``out_uncorr``
     - out
     - east
     - ``out_clk``
     - every byte of a codeword that could not be corrected, and every byte
       that follows a reset of its channel within the codeword
   * - ``core_clk``
     - in
     - north
     - 
     - 103 MHz core clock
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - north
     - 
     - 10 MHz ring clock
   * - ``ring_din``
     - in
     - north
     - ``ring_clk``
     - ring serial input
   * - ``ring_load``
     - in
     - north
     - ``ring_clk``
     - load, or ring reset when held for 16 clocks
   * - ``ring_dout``
     - out
     - north
     - ``ring_clk``
     - ring serial output
   * - ``lock[3:0]``
     - out
     - north
     - ``out_clk``
     - frame lock per channel, low in slots of ``NUM_CHANNELS`` and above
   * - ``alarm``
     - out
     - north
     - ``out_clk``
     - carrier or lock loss on any channel, stretched
   * - ``test_mode``
     - in
     - south
     - static
     - test mode
   * - ``scan_en``
     - in
     - south
     - ``core_clk``
     - scan enable
   * - ``scan_in[2:0]``
     - in
     - south
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[2:0]``
     - out
     - south
     - ``core_clk``
     - scan chain outputs, low while ``test_mode`` is low

The 20 supply pads are given in the Clarion-FEC specification, section Pads,
and in the bonding table.

.. list-table:: Pin timing
   :header-rows: 1

   * - Pins
     - Budget
     - Reference
   * - ``sym_*``
     - input delay 1 ns minimum, 9 ns maximum
     - rising edge of ``sym_clk`` at its pin
   * - ``out_*``, ``lock[3:0]``, ``alarm``
     - output delay -3 ns minimum, 17 ns maximum, 10 pF load
     - rising edge of ``out_clk`` at its pin
   * - ``ring_din``, ``ring_load``
     - input delay 0 ns minimum, 45 ns maximum
     - rising edge of ``ring_clk``
   * - ``ring_dout``
     - output delay 0 ns minimum, 45 ns maximum, 10 pF load
     - rising edge of ``ring_clk``

Input bus
---------

A transfer is taken on every rising edge of ``sym_clk`` at which ``sym_valid``
is high. It goes to the channel named by ``sym_tag``, and a tag of
``NUM_CHANNELS`` or above is discarded. The demodulator may send a transfer on
every edge, and the channels may be interleaved in any order. No flow control
exists, because the core side drains the FIFO faster than ``sym_clk`` can fill
it. A transfer that finds the FIFO full is dropped, which the rates of the
input bus never cause.

A transfer sampled at a rising edge of ``sym_clk`` is written into the FIFO at
the next rising edge of ``sym_clk``, and it waits in the capture register until
that edge comes. The channel partition's input register takes it at the fifth
or sixth core edge after the write edge. The sixth applies when the write
pointer's change reaches the first stage of its two-stage synchronizer too
close to a core edge to be taken there. With ``sym_clk`` at 50 MHz, a transfer
therefore reaches the partition's input register 7 to 9 core edges after the
edge that sampled it.

At rate 1/2 every transfer is one branch, with the systematic symbol on
``sym_i``, the parity on ``sym_q`` and ``sym_punct`` at 0. At rate 3/4 a period
of three branches takes two transfers of the same channel:

.. list-table:: Rate 3/4 transfers
   :header-rows: 1

   * - Transfer
     - ``sym_punct``
     - ``sym_i``
     - ``sym_q``
   * - A
     - 1
     - x[d0]
     - p[d0]
   * - B
     - 0
     - x[d1]
     - x[d2]

A B transfer that does not follow an A of its channel is dropped, and an A
followed by another A drops the first period. Each such event counts a slip
(``CH_FLAGS`` bit 3). A channel that is disabled, in reset or shutting down
ignores its transfers.

Output bus
----------

The RS decoder serves one frame of one channel at a time, codewords 0 to 3 in
order, and sends the 112 information bytes of each codeword in order, byte 0
first. ``out_frame`` is high with byte 0 of every codeword, ``out_tag`` gives
the channel, and ``out_uncorr`` is high with every byte of an uncorrectable
codeword, whose bytes leave as received. A channel reset while that
channel's codeword is leaving flags the rest of the codeword (see Where
requests meet). Parity bytes never leave. Bytes of one channel leave in stream
order, and bytes of different channels never interleave inside a codeword.

From release 1.1 on, the 32 decided bits ahead of each decoder overflow are
flagged erased as well (Path window). After noise bursts the board therefore
sees fewer codewords with wrong bytes and ``out_uncorr`` low, and a codeword
near an overflow can now come out corrected where release 1.0 passed it wrong,
or flagged uncorrectable where release 1.0 corrected it. Because frame sync
counts an erased bit as a mismatch, a lead over a unique word can also delay
lock or count a miss, so a frame that release 1.0 delivered can be dropped.
The order of bytes and their timing within a codeword are unchanged.

``out_data``, ``out_tag``, ``out_strobe``, ``out_frame``, ``out_uncorr``,
``lock`` and ``alarm`` change on the core edge one core period after the rising
edge of ``out_clk``, and the board captures them on the next rising edge of
``out_clk``. At most one byte leaves per ``out_clk`` period, and a byte is
present for exactly one period with ``out_strobe`` high.

``out_clk`` runs while bytes are queued or were sent within the last 16 of its
periods, and also for 32 periods after any change of ``lock`` or ``alarm``.
Otherwise it is held low. It is gated while ``out_div`` is low, so its high
pulses always last two core periods and it never makes a short pulse.

.. list-table:: ``out_clk`` rules
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``out_clk``
   * - A byte is queued
     - rises one core period before the byte is launched
   * - Last byte sent
     - exactly 16 more rising edges after the edge that captures the last
       byte, then held low
   * - ``lock`` or ``alarm`` changes
     - rises one core period before the change, then gives the capture edge
       and exactly 32 more rising edges

A change of ``lock`` or ``alarm`` at the pins is therefore held over at least
33 rising edges of ``out_clk``, unless the pin changes again. The four core
edges of one ``out_clk`` period are the rise of ``out_div`` (``out_clk``), the
rise of ``out_phase`` (the port registers load), the fall of ``out_div`` and
the fall of ``out_phase``. Every output control register updates only at the
fall of ``out_div``, so nothing that is read at a rising edge of ``out_div`` or
``out_phase`` changes at that edge.

``alarm`` goes high on an alarm event of any channel, which is a carrier loss
or a loss of frame lock. It rises at the ``out_phase`` edge after the first
output tick that sees the event and stays high for exactly 32 ``out_clk``
periods after the last such tick, with ``out_clk`` running all that time.
``lock[c]`` follows channel c's frame lock. A channel reset or a disable drops
``lock[c]``, and a disable of a locked channel is also an alarm event.

Register ring
-------------

The ring is a chain of 22 words of 16 bits (352 bits) in the ring domain. The
host shifts a configuration in while the last readback shifts out, and then
pulses ``ring_load``.

Shifting
~~~~~~~~

Every rising edge of ``ring_clk`` at which ``ring_load`` is sampled low shifts
the chain by one bit, ``chain <= {ring_din, chain[351:1]}``, except the edge
that commits a load or ends a ring reset. ``ring_dout`` is the register
``chain[0]`` and changes just after the rising edge. The host sends bit 0 of
word 0 first and receives bit 0 of word 0 first. At each shifting edge the
host's bit goes in, and the bit that ``ring_dout`` showed before the edge comes
out. ``ring_din`` and ``ring_load`` are sampled straight from their pads.

``ring_clk`` runs freely, so every low sample of ``ring_load`` shifts the
chain. Raise ``ring_load`` right after the 352nd shifting edge, because an idle
clock between the last shift and the load shifts the chain again. Read the
readback in the 352 shifting edges that directly follow the commit.

Load and ring reset
~~~~~~~~~~~~~~~~~~~

``ring_load`` is sampled on the rising edges of ``ring_clk``, and the length of
a high pulse decides what it does:

.. list-table:: ``ring_load`` pulses
   :header-rows: 1
   :widths: 25 75

   * - High samples
     - Effect
   * - 1 to 15
     - A load. Nothing happens while ``ring_load`` is high. The load commits at
       the first rising edge that samples it low again.
   * - 16 or more
     - A ring reset, taken at the 16th high sample. The chain, the load
       protocol, the status capture and the ring's sticky bits are cleared,
       except for an event that arrives at that edge. Further high samples do
       nothing. The holding registers, the crossing toggles, the synchronizer
       stages and the flag that an update awaits acknowledge are kept, and no
       update is sent. The edge that samples ``ring_load`` low again ends the
       reset, shifts nothing and commits nothing.

A load that commits while no update awaits acknowledge copies chain words 0 to
8 into the holding registers and sends one update event to the core. The same
edge loads the chain in parallel with the holding registers (the new values) in
words 0 to 8 and the status capture in words 9 to 21. A load that commits while
an update is still awaiting acknowledge is refused. The holding registers stay
unchanged, no event is sent, and the chain is loaded as above with ``GLOBAL``
bit 0 set.

On the update event the core copies the holding registers into its shadow
configuration, takes a snapshot (counters copied, then counters and core sticky
bits cleared) and returns one event, the acknowledge with the snapshot ready.
The ring then copies the snapshot into its status capture and clears awaiting
acknowledge. The status read out after load n is therefore the snapshot taken
at load n-1.

After an accepted commit at ring edge T, the update reaches the core at the
third core edge after T, the acknowledge leaves one core cycle later, and the
ring clears its wait at edge T + 3. A commit at T + 4 or later is accepted,
unless the acknowledge had to wait for the 64-cycle spacing of its
synchronizer, which delays it by at most about seven ring clocks. A load takes
the host 352 shifting edges, one or more high samples and the commit edge, at
least 35.4 us at 10 MHz, so a host that shifts a full chain between loads is
never refused. After a chip reset or a ring reset the status words read 0 until
the next acknowledge.

Registers
~~~~~~~~~

Words 0 to 8 are written by the host and read back as held. Reserved bits must
be written 0 and read 0. Words and ``CTRL`` bits for channel slots of
``NUM_CHANNELS`` and above read 0, and their configuration is ignored. The
reset values are those that ``rst_n`` sets, and a ring reset keeps words 0 to
8.

.. list-table:: Configuration words
   :header-rows: 1
   :widths: 10 16 10 64

   * - Word
     - Name
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - 0x0000
     - [3:0] channel enable. [7:4] channel soft reset. [8] input soft reset.
       [9] decoder soft reset. [15:10] reserved.
   * - 1 to 4
     - ``CH_CFG_A[c]``
     - 0x1800
     - [11:0] decode delay in branches (2,048). [12] rate, 0 for 1/2 and 1 for
       3/4 (1). [15:13] reserved.
   * - 5 to 8
     - ``CH_CFG_B[c]``
     - 0x0803
     - [2:0] threshold spacing exponent (3). [3] ``AHEAD_OFF`` from release
       2.1 (0), reserved before. [15:4] timeout in 16-cycle units (128).

Every set reset bit in an accepted update resets its domain once, for four
cycles, and is then released through the domain's synchronizer. The bits read
back as written, so the next load must write them 0, or the domain is reset
again. A channel soft reset and a new rate or delay in the same update take
effect together, because the channel leaves reset with the new shadow values.
Enable, threshold spacing and timeout take effect at once. Rate and decode
delay take effect only when the channel leaves reset. A decode delay outside
1,024 to 3,584 is clamped into that range at that moment. A threshold spacing
exponent of 6 or 7 acts as 5.

.. list-table:: Status words
   :header-rows: 1
   :widths: 10 16 10 64

   * - Word
     - Name
     - Reset
     - Fields
   * - 9
     - ``GLOBAL``
     - 0x0000
     - [0] this load was refused. [3:1] 0. [7:4] lock of channels 3 to 0 at
       the snapshot. [15:8] snapshot sequence number (snapshots mod 256).
   * - 10 to 13
     - ``CH_FLAGS[c]``
     - 0x0000
     - [0] lock at the snapshot. [1] alarm event seen. [2] lock change seen.
       [3] slip seen. [4] overflow seen. [5] overrun seen. [6] carrier
       present at the snapshot. [7] 0. [15:8] overflows since the last
       snapshot, saturating at 255.
   * - 14 to 17
     - ``CH_CORR[c]``
     - 0x0000
     - bytes corrected in correctable codewords since the last snapshot,
       saturating at 65,535. A codeword cut by a channel reset adds nothing
   * - 18 to 21
     - ``CH_UNCORR[c]``
     - 0x0000
     - uncorrectable codewords, and codewords cut by a channel reset, since
       the last snapshot, saturating at 65,535

The snapshot sequence number of the first snapshot after a chip reset is 1.
Codeword events of a tag of ``NUM_CHANNELS`` or above are not counted. Bits 1
and 2 of ``CH_FLAGS`` are sticky in the ring domain. They are set by the alarm
and lock change events from the core. At each acknowledge they move into the
status capture beside the snapshot and start again, and an event in the
acknowledge cycle goes into that capture. Every status word of one readback
therefore covers the same interval, and the readback after load n shows the
events up to the acknowledge of load n-1. A refused load reads the same capture
as the load before it. Bits 3 to 5 and the counters are core sticky bits and
counters, which the snapshot copies and then clears.

Partition pins
--------------

Every pin of ``fec_channel`` is registered inside the partition. The static
configuration is sampled continuously.

.. list-table:: ``fec_channel`` pins
   :header-rows: 1
   :widths: 18 7 7 9 59

   * - Pin
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - east
     - core clock, ungated, gated inside by ``fec_channel_clock``
   * - ``rst_n``
     - in
     - 1
     - east
     - channel reset, chip reset or channel soft reset, synchronized to core
       outside
   * - ``in_valid``
     - in
     - 1
     - west
     - transfer for this channel from its input station
   * - ``in_i``, ``in_q``
     - in
     - 3, 3
     - west
     - soft symbols
   * - ``in_punct``
     - in
     - 1
     - west
     - puncture flag
   * - ``cfg_enable``
     - in
     - 1
     - east
     - channel enable
   * - ``cfg_rate``
     - in
     - 1
     - east
     - 0 for rate 1/2, 1 for rate 3/4, taken when the channel leaves reset
   * - ``cfg_delay``
     - in
     - 12
     - east
     - decode delay, taken when the channel leaves reset
   * - ``cfg_thr_log2``
     - in
     - 3
     - east
     - threshold spacing exponent, taken at the next node move
   * - ``cfg_timeout``
     - in
     - 12
     - east
     - timeout in 16-cycle units, taken at once
   * - ``cfg_ahead_off``
     - in
     - 1
     - south
     - from release 2.1, ``AHEAD_OFF``, taken at once for spans queued after it
   * - ``stat_lock``
     - out
     - 1
     - east
     - frame lock, level
   * - ``stat_alarm``
     - out
     - 1
     - east
     - one-cycle pulse on a carrier loss or a lock loss
   * - ``stat_carrier``
     - out
     - 1
     - east
     - carrier present (a transfer within the carrier timeout), level
   * - ``stat_overflow``
     - out
     - 1
     - east
     - one-cycle pulse per decoder overflow
   * - ``stat_slip``
     - out
     - 1
     - east
     - one-cycle pulse per puncture slip
   * - ``stat_overrun``
     - out
     - 1
     - east
     - one-cycle pulse when a frame is dropped because both halves are pending
   * - ``rs_ready``
     - out
     - 1
     - east
     - a complete frame is pending, and the oldest pending half is served
   * - ``rs_rd_en``
     - in
     - 1
     - east
     - read request, registered at the edge with ``rs_addr``
   * - ``rs_addr``
     - in
     - 7
     - east
     - byte position j (0 to 125) in the served frame
   * - ``rs_rd_data``
     - out
     - 32
     - east
     - word j of the served half, lane c (bits 8c+7 to 8c) for codeword c
   * - ``rs_rd_erase``
     - out
     - 4
     - east
     - erasure flag per lane, aligned with ``rs_rd_data``
   * - ``rs_rd_valid``
     - out
     - 1
     - east
     - the read-data register was loaded by a read (``rs_rd_en`` two edges
       earlier)
   * - ``rs_done``
     - in
     - 1
     - east
     - one-cycle pulse, the decoder has finished the served frame and its half
       is freed
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 1
     - east
     - scan, stitched by the flow
   * - ``scan_out``
     - out
     - 1
     - east
     - scan output, tied 0 in the RTL until the flow stitches the chain

RS read port
~~~~~~~~~~~~

The read from the decoder takes exactly five edges, with one register at each
step:

.. list-table:: RS read timing
   :header-rows: 1

   * - Edge
     - Register that changes
   * - 0
     - decoder's ``rs_addr`` and ``rs_rd_en[k]`` in ``fec_rs_decoder``
   * - 1
     - partition's address input register
   * - 2
     - codeword buffer's address latch
   * - 3
     - read-data register at the macro's pins, driving ``rs_rd_data``,
       ``rs_rd_erase`` and ``rs_rd_valid``
   * - 4
     - return station ``fec_rs_return`` outside the partition
   * - 5
     - decoder's input register behind the channel select

The decoder's input valid for channel k equals its ``rs_rd_en[k]`` of five
edges before, for every channel. ``rs_rd_valid`` is high after edge 3 exactly
when ``rs_rd_en`` was high at the pin before edge 1. ``rs_rd_erase[c]`` of word
j is 1 when stream byte 4j + c lies in one of the served half's spans, and
words 126 and 127 read with ``rs_rd_erase`` = 4'b1111.

Between reads the read-data register holds ``rs_rd_data`` = 0 and
``rs_rd_erase`` = 4'b1111, and it returns there one edge after the last read. A
read while no half is pending still gives ``rs_rd_valid``, with the same idle
values. While the channel is in reset, or its clock is gated because it is
disabled and idle, ``rs_ready`` is 0 and the pins show the idle values.

``rs_done`` is registered at the pin at edge 1, and at edge 2 the served half
is freed and ``rs_ready`` is updated. ``rs_ready`` therefore falls two edges
after the decoder raises ``rs_done``, unless the other half is pending too. An
``rs_done`` with nothing pending is ignored.

Codeword buffer halves
~~~~~~~~~~~~~~~~~~~~~~

Stream byte k of a frame in half h goes to word 128h + (k div 4), lane k mod 4,
through the bit mask of port A. Written frames alternate halves, because the
half to fill changes only when a frame completes. A dropped, aborted or flushed
frame leaves it unchanged, and a new byte 0 while a frame is partial restarts
in the same half. When byte 503 is written the half becomes pending, the oldest
pending half is served with ``rs_ready`` high, and ``rs_done`` frees it.

A frame that would start into a half that is still pending is not written at
all, even if a half is freed during it, and ``stat_overrun`` pulses once in the
cycle after its byte 0. A pending half is therefore never overwritten.

Each half keeps up to four spans of erased stream bytes. At byte 0 of a written
frame the spans are cleared. An erased byte after an erased byte extends the
open span, and an erased byte after a clean one opens a new span. When four
spans are open, a new erased byte extends the fourth, so the fourth span covers
everything from its first byte to the last erased byte of the frame, clean
bytes between included.

Channel shutdown
~~~~~~~~~~~~~~~~

The carrier is present for exactly 16,384 core cycles after the last cycle with
``in_valid`` and falls at the next edge. The input station passes transfers
only to enabled channels, so the carrier of a disabled channel is not tracked.
It falls at the latest 16,384 cycles after the last transfer before the
disable and stays low until the channel is enabled and sees a transfer again,
so ``CH_FLAGS`` bit 6 of a disabled channel reads 0 once that time has passed.
On a carrier loss, and on a disable (``cfg_enable`` falling), the
channel runs one shutdown:

#. It stops taking input. A disabled channel ignores ``in_valid``.
#. It drops lock. A carrier loss pulses ``stat_alarm``. A lock loss pulses it
   too, but only if lock was set. The carrier-loss pulse comes two edges after
   the carrier falls, in the same cycle as the lock loss, so a carrier loss of
   a locked channel gives one pulse, and so does a disable of a locked
   channel. The carrier of a disabled channel falls without an alarm event.
#. It discards the bits in its pipeline and its partial frame, as a channel
   reset does.
#. It keeps its complete pending frames, which the decoder still decodes and
   delivers, until ``rs_done`` frees the last one.
#. It closes its clock gate.

The flush rises one edge after the carrier or the enable falls, lasts at least
one cycle and ends at the first edge at which no pipeline work is left. A
carrier or an enable that returns does not end it early. Pending work holds the
gate open whatever the enable, so the decoder never waits on a channel without
a clock. The gate closes on the edge after ``rs_ready`` falls for the last
pending frame, and not earlier than two edges after the flush ends. The next
carrier starts from an empty channel, and no byte of the discarded pipeline or
partial frame leaves. A transfer is accepted again only with the channel
enabled and no flush running.

RS decoder interface
--------------------

``fec_rs_decoder`` is in the core domain at chip level, behind a separate
clock gate, which is open while any channel is ready or the decoder is not idle.

.. list-table:: ``fec_rs_decoder`` ports
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, decoder reset (chip reset or decoder soft reset)
   * - ``test_enable``
     - in
     - opens the clock gate in test
   * - ``ch_ready[NUM_CHANNELS-1:0]``
     - in
     - ``rs_ready`` of each channel
   * - ``ch_done[NUM_CHANNELS-1:0]``
     - out
     - one-cycle pulse to ``rs_done`` of the served channel
   * - ``rs_rd_en[NUM_CHANNELS-1:0]``
     - out
     - read request per channel
   * - ``rs_addr[6:0]``
     - out
     - one address register, fanned out to every channel
   * - ``ret_data[k]``, ``ret_erase[k]``, ``ret_valid[k]``
     - in
     - 32, 4 and 1 bits per channel from its return station
   * - ``ob_valid``, ``ob_data[7:0]``, ``ob_tag[1:0]``, ``ob_first``,
       ``ob_uncorr``
     - out
     - one byte to ``fec_output``
   * - ``ob_ready``
     - in
     - ``fec_output`` can take a byte
   * - ``ev_codeword``, ``ev_tag[1:0]``, ``ev_uncorr``, ``ev_corrected[3:0]``
     - out
     - one pulse per codeword to ``fec_control``, with its channel, its
       verdict and the number of its information bytes that the correction
       changed. A codeword cut by a channel reset gives ``ev_uncorr`` high
       and ``ev_corrected`` 0
   * - ``busy``
     - out
     - the decoder's gate is open

The scheduler takes the next ready channel in round-robin order after the
channel served last, starting with channel 0 after a reset, and decodes its
frame one codeword at a time, codewords 0 to 3. Before each codeword it checks
that the channel is still ready. If it is not, the rest of the frame is skipped
without ``ch_done``. After codeword 3 it pulses ``ch_done`` and waits three
cycles before its next choice, because the partition's ``rs_done`` input
register and its ``rs_ready`` register keep ``rs_ready`` stale for two.

For each codeword the decoder reads j = 0 to 125 of lane c, one read per cycle,
for the syndromes and the erasure list. A byte that returns without its valid
counts as erased. With more than 14 erasures the codeword is uncorrectable at
once. Otherwise the decoder solves the key equation for errors and erasures and
runs the Chien search over positions 0 to 125. The codeword is uncorrectable
when the number of roots differs from the locator's degree or when 2 x errors +
erasures > 14. It then reads j = 0 to 111 again, with at most four reads
outstanding, applies the Forney error values and queues the bytes for
``fec_output``, which takes one byte per ``out_clk`` period. An uncorrectable
codeword leaves its bytes as read, with ``ob_uncorr`` high on every byte. A
byte taken from a channel after its ``ch_ready`` fell within the codeword is
queued with ``ob_uncorr`` high.

Every codeword must finish within 2,600 core cycles, waiting on the output
included. The unit testbench of the decoder (``tests/unit/run_rs.sh``) measures
at most 1,407 cycles from a codeword's first read to its event, and 1,408
cycles between events.

Where requests meet
-------------------

.. list-table:: Meeting points and their outcome
   :header-rows: 1
   :widths: 24 34 42

   * - Resource
     - Requests
     - Outcome
   * - Backtrack buffer, one word
     - depuncturer write on port A, window read on port B
     - Never meet. Port B reads only words below the arrival word, so it
       reaches the macro at least one edge after that word was written, and
       the write is at least 512 branches away from every word in use. The
       assertion ``backtrack_no_collision`` in ``fec_channel`` checks it.
   * - Backtrack buffer, port B
     - top refill, bottom refill, span filler
     - One read per cycle, in that order of priority. A refill waits at most
       one cycle behind the other, and the window margins cover it.
   * - Path memory (one port)
     - bit window fill, bit window spill, span filler write, output reader
     - One access per cycle, in that order of priority. A fill is granted in
       the cycle after its request, unless a spill of the same word is still
       pending, which then goes first so that the fill reads the spilled
       bits. A spill waits at most one cycle, and two evictions are at least
       10 cycles apart (assertion ``spill_in_time``). The span filler and the
       output reader use the cycles left. The reader needs one word per about
       170 cycles, and the filler finishes a 3,328-branch span in about 1,100
       cycles, long before the output depth reaches it (assertion
       ``output_after_span_fill``).
   * - Path memory, jumped span
     - bit window fills and the span filler
     - Fills never go below the word of the last jump target while the
       output depth is below it, because those words belong to the filler.
   * - Fano decoder
     - an overflow while the span filler is still busy
     - A jump waits until the filler is idle, with the decoder held in
       resynchronization. A walk without a jump does not wait.
   * - Codeword buffer, one half
     - deinterleaver writes, RS reads
     - Never meet. Writes go only to a free half, and reads only to the
       served pending half. A frame that would start into a pending half is
       dropped with ``stat_overrun``.
   * - Codeword buffer, freed half
     - ``rs_done`` and the start of the next frame
     - The half is freed at the second edge after ``rs_done``, and the first
       write to it comes at a later edge. A read latched at the freeing edge
       still belongs to the old frame, so an ``rs_done`` sent with or before
       the last address still reads the old half and spans. An assertion in
       ``fec_deinterleave`` checks that the two ports never address one half
       in the same cycle.
   * - RS decoder
     - two or more channels ready in the same cycle
     - Round robin, starting after the channel served last. A whole frame is
       decoded before the next channel is taken.
   * - RS decoder
     - a channel's ``rs_ready`` falls during its frame
     - The decoder looks at ``ch_ready`` before each codeword. A codeword in
       progress completes, and the rest of the frame is skipped without
       ``ch_done``. A reset channel returns 0 with every lane erased. From
       the first cycle in which the decoder sees ``rs_ready`` low, every byte
       that it takes for that codeword, in either pass, leaves with
       ``out_uncorr`` high. If the reset falls before the second pass, every
       byte of the codeword is flagged. If it falls in the second pass, the
       bytes taken before it leave as corrected, and from the first flagged
       byte to byte 111 every byte is flagged, whatever the verdict of the
       first pass. The values of the flagged bytes are free. The codeword
       still sends its 112 bytes with ``out_frame``
       on byte 0, its event counts it in ``CH_UNCORR``, and no codeword of
       that channel is started after it.
   * - Output FIFO
     - decoder byte while the FIFO is full
     - The decoder holds the byte until ``ob_ready``. Nothing is lost.
   * - Holding registers
     - ring load against the core copying them
     - Never meet. The holding registers change only at an accepted load, and
       a load is refused while the last update awaits acknowledge.
   * - Ring load
     - load while an update is unacknowledged
     - Refused. Holding registers unchanged, no event, ``GLOBAL`` bit 0 set
       in the readback.
   * - Ring load
     - commit in the same ring cycle as the acknowledge
     - Refused, with the readback of the older snapshot. The acknowledge's
       snapshot is captured at that edge and is read by the next load.
   * - ``ring_load``
     - 1 to 15 high samples against 16
     - 1 to 15 commit at the falling sample. At 16 the ring resets, changes
       no holding register, sends no update and commits nothing when the
       pulse ends.
   * - Core-to-ring synchronizer
     - an event sooner than 64 core cycles after the last one
     - Held and sent when the 64 cycles have passed. Further events of the
       same kind and channel while one is held merge into it.
   * - Ring sticky bit
     - an event in the same ring cycle as the acknowledge that captures it
     - The event goes into that capture, and none is lost.
   * - Counters
     - a counter event in the cycle of a snapshot
     - The event counts towards the next snapshot, and none is lost.
   * - Shadow configuration
     - soft reset bit and new configuration in one update
     - The shadow configuration is loaded first, and the domain leaves reset
       with the new values.
   * - Channel
     - carrier loss and disable together, or a re-enable during a shutdown
     - One shutdown runs to its end. The channel takes input again only after
       it, if it is enabled.
   * - Output pins
     - a byte and a change of lock or alarm at one ``out_phase`` edge
     - Independent registers. Both change at that edge.

Resets
------

Every domain's reset comes from a two-stage reset synchronizer on the clock of
that domain. The chip reset drives the synchronizer's asynchronous pin, so it
is asserted at once and released two edges after ``rst_n`` rises. A soft reset
is a synchronous clear of the synchronizer's stages, taken at a clock edge, so
it cannot hide the edge of a chip reset that arrives during it. The input's
symbol side is the exception, because its request comes from the core domain.
That request drives the symbol synchronizer's asynchronous pin together with
``rst_n``.

Every clock gate in front of flops with a reset is held open while its domain
is in reset. Every such flop is therefore cleared on a clock edge, also when
``rst_n`` was already low at power-up and made no edge. The output port
registers are the exception: their clock comes from the output divider, which
is held in reset with the core domain, so they see no clock edge during a
reset and are held by their asynchronous clear alone. Their first clock edge
comes at the fourth rising edge of ``core_clk`` after ``rst_n`` rises, and the
pins are defined from the fifth (Power-up in the integration guide). No port accepts a
transfer while the logic behind it is in reset. In test mode every reset
follows ``rst_n`` from its pad, and the soft resets are ignored.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - Clears
     - Keeps
     - Other domains see
     - First transfer after release
   * - Chip (``rst_n``)
     - everything, the toggles and synchronizer stages of every crossing,
       and the holding registers and the shadow configuration to their reset
       values
     - nothing
     - each domain leaves reset two edges of its own clock after ``rst_n``
       rises
     - see the release counts below
   * - Input (``CTRL`` bit 8)
     - capture registers, FIFO write and read sides, both pointer
       synchronizers and the ready level, input stations
     - channels, decoder, ring, shadow configuration
     - no transfer reaches the channels. A rate 3/4 period cut in half is a
       slip
     - the write side takes no transfer until it sees the read side ready.
       Transfers during the reset are dropped
   * - Channel c (``CTRL`` bit 4 + c)
     - the whole channel, its pending frames included, so ``rs_ready`` falls
       at once
     - other channels, the counters in ``fec_control``, the ring
     - ``lock[c]`` falls without an alarm event, and the ring records a lock
       change. The decoder skips the rest of a frame that it was serving,
       and the codeword that was leaving ends with its remaining bytes
       flagged by ``out_uncorr``
     - the partition's input and ``rs_*`` registers at the first edge after
       the release
   * - Decoder (``CTRL`` bit 9)
     - RS decoder, return stations, output FIFO pointers. The byte fields of
       the output port registers are cleared at ``out_phase`` edges,
       ``out_strobe`` first
     - lock and alarm registers, the ``out_clk`` rules, the channels and their
       pending frames
     - bytes queued in the output FIFO are dropped, and a codeword that is
       leaving is cut short. The frame in progress is decoded again from
       codeword 0 when it is served, so codewords already delivered from it
       may repeat. A codeword is counted when the decoder finishes it, which
       can be before its last bytes leave, so a cut codeword can be counted,
       and a repeat of it counts again. A frame whose codeword 3 the decoder
       has finished is not decoded again, and its bytes still queued at the
       reset are lost
     - ``ob_ready`` rises at the first edge after the release, and the first
       byte is written at the next edge
   * - Ring (``ring_load`` for 16 clocks)
     - shift chain, load protocol, status capture, ring sticky bits
     - holding registers, awaiting acknowledge, crossing toggles,
       synchronizer stages, everything in the core
     - nothing. No update, acknowledge, lock or alarm event is created or lost
     - the first shifting edge after the edge that ends the reset

At a decoder reset, the first output tick that sees the reset schedules
``out_strobe`` low, and the next tick schedules ``out_data``, ``out_tag``,
``out_frame`` and ``out_uncorr`` to 0. Each takes effect at the next
``out_phase`` edge, so ``out_strobe`` is low for at least one ``out_clk``
period before the byte fields change, and no pin changes away from an
``out_phase`` edge.

Release counts
~~~~~~~~~~~~~~

A soft reset is counted in core edges from the update event. At E0, the third
core edge after the commit edge T, at which the update event reaches
``fec_control``, the shadow configuration is loaded and the reset pulse is
registered. The
synchronizer clears its stages at E1, so the domain reset is asserted just
after E1. It is held for four cycles of the stretcher, which ends at E5, and
the synchronizer releases it at E7.

.. list-table:: First transfer after each reset
   :header-rows: 1
   :widths: 24 76

   * - Port
     - First transfer accepted
   * - Channel c, ``in_*`` and ``rs_*``
     - taken into the partition's input registers at E8, the first core edge
       after the release
   * - Output FIFO
     - ``ob_ready`` is 0 from E1 and rises at E8, and the first byte is
       written at E9
   * - Input, core side
     - read side ready at E8
   * - Input, symbol side
     - the symbol side is released two ``sym_clk`` edges after E5. The ready
       level then takes two ``sym_clk`` edges through its synchronizer, and
       the first transfer taken is the one sampled at the first ``sym_clk``
       edge after it is seen
   * - Ring after ``rst_n``
     - a load or a shift from the first ``ring_clk`` edge after the release
   * - Any domain after ``rst_n``
     - the first edge of its clock after its release, two edges after
       ``rst_n`` rises. The input write side waits for the ready level as
       above

Four channels
-------------

The quad-channel derivative (``clarion_fec_quad``, the Clarion-FEC
specification, section Quad-channel derivative) is built with
``NUM_CHANNELS`` = 4. Every slot that the pins and the ring keep for a fourth
channel then carries channel 3, and the rules above apply to it as to the
other three.

.. list-table:: What changes at four channels
   :header-rows: 1
   :widths: 30 35 35

   * - Pin, field or word
     - Three channels
     - Four channels
   * - ``sym_tag`` = 3
     - transfer discarded
     - transfer for channel 3
   * - ``out_tag`` = 3
     - never sent
     - byte of channel 3
   * - ``lock[3]``
     - low
     - frame lock of channel 3
   * - ``alarm``
     - events of channels 0 to 2
     - events of channels 0 to 3
   * - ``CTRL`` bits 3 and 7
     - read 0, ignored
     - enable and soft reset of channel 3
   * - ``CH_CFG_A[3]`` (word 4), ``CH_CFG_B[3]`` (word 8)
     - read 0, ignored
     - configuration of channel 3
   * - ``GLOBAL`` bit 7
     - 0
     - lock of channel 3 at the snapshot
   * - ``CH_FLAGS[3]``, ``CH_CORR[3]``, ``CH_UNCORR[3]`` (words 13, 17, 21)
     - read 0
     - flags and counters of channel 3
   * - RS decoder round robin
     - channels 0 to 2
     - channels 0 to 3

Nothing else changes. The pins, their timing, the ring's length and protocol,
the reset values, the resets and their release counts, the partition's pins
and the meeting points are those given above. The partition ``fec_channel`` is
the same, except that in the derivative every one of its pins lies on its
south edge.

Erasure ahead of the span, release 2.1
--------------------------------------

Release 2.1 (``clarion_fec_quad_eco``) adds ``AHEAD_OFF``, bit 3 of
``CH_CFG_B[c]``. While it is 1, channel c erases only the span of an overflow
itself, as release 1.0 did. While it is 0, the channel erases up to 32 decided
bits ahead of the span as well, as release 1.1 and release 2.0 do. Which
setting passes fewer wrong codewords depends on the link. At rate 3/4 and
4 dB the erasure ahead passed fewer wrong codewords in the model study but
made more codewords uncorrectable, while at the burst levels it passed far
fewer, so you choose per channel.

.. list-table:: ``AHEAD_OFF``
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Reset value
     - 0, so ``CH_CFG_B`` still resets to 0x0803 and a host that never writes
       the bit sees no change
   * - Readback
     - as written, like every other configuration bit
   * - ``rst_n``
     - clears it
   * - Ring reset, channel soft reset
     - keep it
   * - Effect
     - at once, like the threshold spacing and the timeout. A span keeps the
       start that it got when it was queued, so a new value applies to spans
       queued after the update reaches the channel.

A chip without the ECO (release 2.0 and earlier) reads bit 3 as 0 whatever
is written. To tell the two apart, write ``CH_CFG_B[c]`` with bit 3 set in a
load while channel c is disabled, keeping the other fields as intended, and
read it back at the next one. Release 2.1 returns the bit set, and an earlier
chip returns it clear and keeps erasing ahead of the span. The integration
guide gives the start-up sequence. The
partition of release 2.1 has one more pin, ``cfg_ahead_off``, on its south
edge among the ``cfg_*`` pins. The chip's pins and their timing do not change.

Channel interfaces
------------------

The units inside ``fec_channel`` run on the channel's gated clock, except the
pin registers and the activity monitor, which run on the ungated clock.

Data path and latency
~~~~~~~~~~~~~~~~~~~~~

The partition registers ``in_valid``, ``in_i``, ``in_q`` and ``in_punct`` on
the ungated clock. The depuncturer takes that register when the clock unit
accepts input (enabled and no flush), packs four branches into a backtrack word
and writes it on port A. The arrival depth moves on by 4 at the edge at which
the macro takes the word. The path window reads backtrack words on port B into
its symbol window. The Fano decoder takes its taps from that window and writes
one decided bit per forward move into the bit window, which spills whole words
to the path memory. The output reader reads the path memory at the output depth
and drives frame sync.

.. list-table:: Latency of a new backtrack word
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - transfer in the partition's input register
   * - 1
     - backtrack write register
   * - 2
     - macro write, arrival depth updated
   * - 3
     - port B read register
   * - 4
     - macro read
   * - 5
     - read-data register at the macro's pins
   * - 6
     - symbol window slot
   * - 7
     - decoder tap
   * - 8
     - first forward move into the new word completes

Rate and decode delay are taken at the first gated edge after the channel's
reset, and held. A flush does not take them again, and only a channel reset
does. A transfer in the first cycle after the release is taken with the new
rate. The decode delay is clamped to 1,024 to 3,584 as it is taken, and the
threshold spacing exponent is clamped to 5.

Depuncturer
~~~~~~~~~~~

.. list-table:: ``fec_depuncture`` ports
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``cfg_rate``
     - in
     - rate pin, 1 for rate 3/4
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_punct``
     - in
     - transfer from the partition's register, valid already qualified by
       accept
   * - ``bt_write``, ``bt_write_address[9:0]``, ``bt_write_data[31:0]``
     - out
     - registered port A request, whole words, lane l in bits 8l+7 to 8l
   * - ``arrival[11:0]``
     - out
     - arrival depth, a multiple of 4, circular over 4,096
   * - ``rate``
     - out
     - the rate taken at reset exit, which selects the metric table
   * - ``slip``
     - out
     - one-cycle pulse per dropped transfer or dropped period
   * - ``busy``
     - out
     - open period, part word, write in flight or arrival above 0

At rate 3/4 a transfer A opens a period and is held. A transfer B on an open
period writes three branches at once, d0 = {00, I of A, Q of A}, d1 = {01, I of
B, 000} and d2 = {01, Q of B, 000}, with the lane byte {0, parity erased,
systematic, parity}. Bit 7 is never read. Up to three branches enter per
cycle, and at most one word completes per cycle.

Fano decoder
~~~~~~~~~~~~

.. list-table:: ``fec_fano`` ports
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``rate``
     - in
     - metric table select
   * - ``cfg_thr_log2``, ``cfg_timeout``
     - in
     - from the configuration registers
   * - ``arrival``, ``target_next`` [11:0]
     - in
     - arrival depth, and the output target of the next cycle (arrival less
       the clamped decode delay)
   * - ``sym_ahead`` [7:0]
     - in
     - window lane at depth + 2 while ``tap_ready`` is high, else at depth + 1
   * - ``ahead_ready``
     - in
     - the word of that lane has landed and is resident
   * - ``sym_behind3`` [7:0]
     - in
     - window lane at depth - 3
   * - ``hard_here``
     - in
     - hard decision of the lane at depth
   * - ``bit_back``
     - in
     - decided bit at depth - 38
   * - ``depth[11:0]``
     - out
     - decoder depth, registered
   * - ``write_enable``, ``write_bit``
     - out
     - decided bit for depth in this cycle, on a forward move or a
       resynchronization step
   * - ``move_back``
     - out
     - the decoder moves back in this cycle
   * - ``tap_ready``
     - out
     - the decoder's tap ahead holds the landed lane of depth + 1 (registered)
   * - ``span_valid``, ``span_start``, ``span_end``
     - out
     - registered pulse per overflow with the span [start, end)
   * - ``jump``, ``jump_depth``
     - out
     - registered pulse with ``span_valid`` when the restart jumps, and its
       target
   * - ``jump_done``
     - in
     - registered pulse one cycle after the windows are emptied, when they are
       recentred at the target

The decoder keeps the distance D = M - T (16 bits, never negative) and the low
five bits of M and T, which are enough for every test of the search. D is taken
to stay below 32,768, which would need thousands of branches without a
tightening. The cycles that are not moves are waiting, realignment, overflow
and resynchronization:

- A forward move into a depth whose symbol has not landed is held, and the
  unchanged decision is repeated. The decoder therefore waits one branch
  short of the arrival depth with that move pending, and at the end of a
  stream it has made one move fewer than the reference model. The sequence of
  moves is otherwise the same.
- When the threshold spacing changes, one cycle realigns the threshold before
  the search goes on.
- The guard is computed one cycle ahead for every possible move and selected
  by the move, so it compares the decoder depth exactly with the output depth
  of the cycle in which it is used. The timeout overflow comes on the cycle
  after the count reaches ``cfg_timeout`` x 16.
- The search origin refuses a back move only while it lies more than the
  guard above ``target_next``. The depth is compared in 12 bits, and the
  output target only rises, so once the guard has reached the origin, a move
  into it ends in an overflow. The origin is then retired, and the decoder
  can move back through the depth that equals it 4,096 branches later.
- On an overflow the span [depth, arrival) is recorded. If the span is at
  least 53 branches long and the jump target, the arrival depth less 37
  rounded down to a multiple of 16, lies above the decoder depth, the windows
  are emptied and recentred there, and the span
  filler writes the hard decisions from the span start to the target.
  A span of 37 to 52 branches is walked from the decoder depth. A span
  shorter than 37 branches is rewound first: the decoder moves back one
  branch per cycle, as a back move of the search does but without reading its
  metrics, to the arrival depth less 37, and walks from there. While the walk
  is below the span start, the bit window keeps the decided bits and takes no
  fill, so those bits leave as they were decided. In every case the decoder
  walks to the new origin at one branch per cycle with hard decisions (37 to
  52 steps, after at most 36 back moves), sets M = T = 0 and starts the
  search once the symbol of the origin has landed, so its state is the hard
  decisions of the 37 branches before the origin. The start after a reset
  or a flush is the same walk from depth 0 to 36.
- The walk's last step also keeps the 36 bits below the new origin, the
  restart state. A back move shifts the bit 38 branches below its depth into
  the history, and within 37 branches of the origin it takes that bit from
  the kept restart state, not from the bit window, which below the start of
  a short span holds the decided bits. Every node of the search after a
  restart therefore has the restart's hard decisions below the origin, and a
  back move subtracts exactly the metric that the forward move over its
  branch added. The kept state serves until the guard covers the depth 36
  branches above the origin, after which no move reaches those depths
  without an overflow.

Path window
~~~~~~~~~~~

``fec_path_window`` holds the symbol window, the bit window, the span queue,
the span filler and the output reader. Its ports towards the decoder mirror
those of ``fec_fano``. It issues registered requests to port B of the backtrack
buffer (``bt_read``, ``bt_read_address``) and to the path memory
(``pm_enable``, ``pm_write``, ``pm_address``, ``pm_write_data``), and takes
``cfg_delay``, clamped once as the channel leaves reset. The window follows the
decoder with separate copies of depth, depth + 1 and depth + 2, moved by
``write_enable`` and ``move_back``, so its read multiplexers never load the
decoder's depth register. A decided bit is written into the bit window one
cycle after its move. That is safe because the decoder reads its bits 38
branches back and a spill takes a word three below the decoder's word.

.. list-table:: Windows
   :header-rows: 1
   :widths: 22 26 52

   * - Structure
     - Size
     - Rule
   * - Decoder taps
     - 4 branches, depth - 2 to depth + 1
     - shift with the move, and the tap ahead is read again while it is
       not ready
   * - Symbol window
     - 8 backtrack words (32 branches)
     - words two below to two above the decoder's word stay resident, and a
       top word only once it has arrived
   * - Bit window
     - 4 path words (64 bits), ending at the decoder's word
     - the lowest word is spilled on entering a new word when the window is
       full, and the word below is filled when fewer than three lie below
       and depth[3:0] is 11 or less
   * - Span queue
     - 4 spans [first, last)
     - a fifth span extends the newest entry, and from release 1.1 on a span
       starts up to 32 branches below its decoder depth
   * - Span filler
     - one span at a time
     - hard decisions over [``span_start``, jump target)

A top word is requested when the decoder enters the word two below it and is
needed at least seven moves later, and a bottom word is requested on entering a
word and needed at least six moves later. A read lands four cycles after its
request, or five if it waited one cycle behind the other side, so a move in
either direction never waits. Words move in and out only at the far ends, with
three words of hysteresis, so a reversal never waits either. A fill of the bit
window is requested at least six moves before its bits are read and lands four
cycles later, and its slot cannot be evicted for at least five forward moves.

The output depth starts at 0 when the arrival depth first reaches the decode
delay. It steps by one bit per cycle while it is below the arrival depth less
the delay, so bits leave in bursts of four cycles. A path memory word is read
once its first bit is due. ``bit_erased`` is set for the depths in the oldest
span of the queue, and after a reset or a flush the queue holds [0, 36).
Merging a fifth span into the newest entry erases the decided bits between
them.

From release 1.1 on, a span enters the queue as [f, ``span_end``), where f
lies up to 32 branches below ``span_start`` (the specification, section
Erasure ahead of the span). Let L be the end of the newest entry in the queue
in the cycle of ``span_valid``. If the queue is not empty and ``span_start`` -
L (in 12 bits) is less than 32, f = L, and otherwise f = ``span_start`` - 32.
A pop of the oldest entry in the same cycle does not change L, and whether a
span merges into the newest entry as the fifth is decided on the count before
that pop. The bits in [f,
``span_start``) keep their decided values and leave with ``bit_erased`` set.
An entry leaves the queue in the cycle in which its last bit leaves, so the
next bit is tested against the next entry, and adjoining entries flag a run
without a gap. A flush in the cycle of ``span_valid`` drops the span. The span
filler still writes [``span_start``, jump target), and the path memory and the
decoder see the same requests as in release 1.0, so every pin of
``fec_path_window`` other than ``bit_erased`` behaves as before.

.. list-table:: Lead of the erased span, examples
   :header-rows: 1

   * - Case
     - ``span_start``
     - Newest entry
     - Entry written
   * - Overflow far from the last restart
     - 1,000
     - [300, 700)
     - [968, ``span_end``)
   * - Overflow 20 branches above the last restart
     - 720
     - [300, 700)
     - [700, ``span_end``)
   * - Overflow at the first search depth after a start
     - 36
     - [0, 36)
     - [36, ``span_end``)
   * - Queue empty
     - 3,000
     - none
     - [2,968, ``span_end``)
   * - Depths wrapping over 4,096
     - 10
     - [4,000, 4,088)
     - [4,088, ``span_end``)

Frame sync
~~~~~~~~~~

.. list-table:: ``fec_path_window`` to ``fec_frame_sync``
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bit_valid``
     - one-cycle pulse per step of the output depth, in depth order
   * - ``bit_value``
     - decided bit
   * - ``bit_erased``
     - the bit lies in an erased span

.. list-table:: ``fec_frame_sync`` outputs
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``lock``
     - frame lock, level
   * - ``lock_lost``
     - one-cycle pulse when lock drops
   * - ``byte_valid``
     - one-cycle pulse per byte
   * - ``byte_data[7:0]``
     - byte, first bit in the MSB
   * - ``byte_erased``
     - any of its bits is erased
   * - ``byte_index[8:0]``
     - stream byte 0 to 503 of the frame
   * - ``frame_abort``
     - one-cycle pulse, the frame in progress is dropped

Frame sync takes at most one bit per ``bit_valid`` cycle and matches the last
16 bits against 0x1ACF, the first bit received in the MSB. A hit needs all 16
bits clean. The unique word is frame bits 0 to 15, so it is checked at frame
bit 15 (the slot). While a candidate or lock is held, matches away from the
slot are ignored. ``lock`` rises at the edge that takes frame bit 15 of the
third unique word, and that frame is handed on from byte 0. Its bytes 0 and 1
are sent from the constant in the next two cycles, because they matched
exactly. Afterwards a byte is handed on at every frame bit 8k + 7, with
``byte_valid`` in the cycle after the edge that took the bit.

While locked, a frame with one to three consecutive slot misses is handed on
normally, its bytes 0 and 1 as received with their erasure flags. The fourth
consecutive miss drops ``lock`` at the edge that takes that frame's bit 15.
``lock_lost`` and ``frame_abort`` then pulse together, byte 1 of that frame is
not sent, and the deinterleaver drops the frame. While flush is high, frame
sync ignores its bits and clears lock, the candidate and the pending bytes. The
next 16 bits count as erased, so no stale bit can take part in a hit.
``lock_lost`` pulses once if lock was set, and ``frame_abort`` does not pulse,
because the deinterleaver sees the flush itself.

Deinterleaver and channel clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fec_deinterleave`` takes these bytes and writes them on port A of the
codeword buffer. It drives port B from the partition's address input register
and holds the read-data register. Its outputs are ``rs_ready``,
``stat_overrun``, a busy level for a partial frame, which a flush clears, and a
pending level for complete frames and for a read or ``rs_done`` in flight.

``fec_channel_clock`` takes the ungated clock, the test enable (``scan_en`` or
``test_mode``), ``cfg_enable``, the registered ``in_valid``, busy and pending.
It registers the enable. Its outputs are the gated clock, ``stat_carrier``, the
carrier-loss pulse, the flush level and an accept level (enabled and not
flushing), which admits transfers.

The gate is open during a reset and for the first three edges after it, for
traffic, work, pending frames and a flush, and for two edges after a flush. The
``stat_*`` pulses and ``stat_lock`` are registered on the gated clock, and
``stat_carrier`` on the ungated one. A status pin that is still high, or a lock
pin that differs from the lock of frame sync, also holds the gate open. The
edge that returns a pulse to 0 therefore always comes, and a disabled, idle
channel shows every status pin low.
