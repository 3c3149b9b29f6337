Resets in gate-level simulation
===============================

The sign-off gate-level simulation runs each of the 11 bench runs on the
synthesized and the routed netlist of the partition, starting every flop from
three random seeds and from all ones. The RTL bench starts from known values
and passed throughout, so these runs were the first to show what a flop holds
when the reset makes no edge.

Faults
------

Every gate-level run of the partition stopped at the first clock edge (5 ns)
on an assertion of the chip's RS decoder (``read_consume``, then
``select_ahead`` from b6c940d), for every test, seed and start value of both
netlists. The decoder's assertions are disabled while its synchronized reset
is low, and that reset still held its random start value at the first edge.
The bench's ``rst_n`` held low from time 0 made no edge on any asynchronous
reset, so from 3be512a it starts high and falls at 1 ns. The runs of 04:09
still failed 0 of 22, and two faults in the RTL remained:

- The soft-reset stretcher gated the asynchronous pin of the reset
  synchronizers. A stretcher that started active held that pin low, so the
  chip reset made no edge there and the decoder kept its random state.
- The flops behind a clock gate that stays shut during reset kept random
  values. This held for the decoder, the ring's holding registers and status
  capture, and the control snapshot, whose gates open only on traffic or
  events. The input stations' gate was changed for the same reason.

Change
------

In 2f5d857 the reset synchronizers take the chip reset on their asynchronous
pin and the soft resets as a synchronous clear, with the release counts of
the interface specification unchanged. The input's symbol side keeps the soft
request on its asynchronous pin, because that request comes from the core
domain. Every clock gate in front of flops with a reset is held open while
its domain is in reset, so every flop is cleared on a clock edge also when the
reset was already low at power-up.

Results
-------

.. list-table:: Gate-level simulation of the partition
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Passed
     - Result
   * - ``fec_channel.gatesim``, 04:09, before 2f5d857
     - 0 of 22
     - every run stops at 5 ns on ``select_ahead``
   * - ``fec_channel.gatesim``, 04:31, with the change of 2f5d857
     - 22 of 22
     - every test passes from seed 1, 2, 3 and all ones
   * - ``fec_channel.final``, 04:57, 2f5d857
     - 22 of 22
     - as above, within the full sign-off run

The chip's gate-level run (``clarion_fec.gatesim``, 04:41) passes 21 of 22 on
its netlists of the older RTL. Seed 1 of the routed netlist keeps ``out_clk``
running in run ``idle``, and that miss is listed as open.

Output port registers after the power-up reset (release 1.1)
-------------------------------------------------------------

The bench's check of the output pins' reset levels, added after release run
10 started, failed all 24 gate-level items of ``fec_channel_eco`` (sign-off at
da55780, on release run 10's ECO layout): at seed 2 the pins held ``data c3``,
``lock 0011`` and ``alarm 1`` just after the release of the power-up reset.

Trace, on the same layout, with the sign-off's own compile line for the routed
netlist and a probe module added to a copy of the bench (not committed):

- At 0.5 ns the output domain's reset synchronizer held ``stage_second`` 0
  from its random start, so ``output_rst_n`` was 0 from time 0. The chip reset
  made no falling edge on it, and the port registers' clear, modelled by its
  falling edge, never ran.
- The port registers' clock ``clk_out_phase`` comes from the output divider,
  which ``core_rst_n`` holds during the reset; it made one edge at 5.4 ns and
  none until after the release. So the registers, unlike the flops behind the
  clock gates above, see no clock edge during a reset.
- After ``rst_n`` rose at 198.3 ns, the pins held their power-up values at the
  first three ``core_clk`` edges and were at their reset levels from the
  fourth (228.6 ns), the registers' first clock edge, with ``output_rst_n``
  still low.

In the chip the asynchronous clear holds the registers at their reset levels
for as long as ``output_rst_n`` is low, which it is throughout a reset; the
miss is one of the event simulation's model, seen where the random start
leaves the synchronizer low. The RTL runs and the chip configuration's
gate-level runs started from other random values and passed.

The bench now checks the power-up reset from the fifth ``core_clk`` edge after
its release (and every later reset, as before, from its eighth core edge
until the pin checks start). The integration guide (Power-up and reset) and
the interface specification say that the pins are defined from that edge, and
name the port registers as the flops that no clock edge clears during a reset.

.. list-table:: The check on release run 10's ECO layout, 14:20 to 14:35
   :header-rows: 1
   :widths: 40 15 45

   * - Run
     - Passed
     - Result
   * - partition configuration, routed netlist, 12 tests from seed 1, 2, 3
       and all ones, new bench
     - 48 of 48
     - the sign-off's compiled runs repeated with the changed bench
   * - partition configuration, synthesized netlist, as above
     - 48 of 48
     - as above
   * - chip configuration, routed netlist, as above
     - 48 of 48
     - as above
   * - ``resets`` at seed 2, new bench, out_data forced to 5a at 250 ns
     - 0 of 1
     - "output pins not at their reset levels just after the chip reset",
       at 0.26 us: the check fails on a bad pin level after the window
   * - RTL bench of ``clarion_fec`` and of ``fec_channel_eco``
     - 17 of 17 each
     - ``signoff run --only lock,design,bench``

These are own runs of the compiled bench, not sign-off verdicts. The
verdict on the partition with the new bench is that of the release run that
follows this change.
