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
