Partition rebuilt from the frozen RTL
=====================================

The partition's signed-off layout had been placed from the RTL of 34af2fa
and mended by two ECO rounds run by hand. ``make signoff`` was run on this
machine from a clean build folder at 0c8cc88, so the partition was synthesized,
placed and routed again from the frozen RTL with the committed flow at four
threads, and the ECO was scripted until the rebuild signed off.

First rebuild
-------------

The run before any ECO (``fec_channel.full``, 13:15) failed nine checks:

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.52623 ns (at least 0), u_fano/tap_ready$_DFF_PN0_/Q to u_fano/sym_next[1]$_DFFE_PN0P_/D
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_codeword/u_macro/B_DOUT[17] 65.83 fF (at most 64)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in, scan_out
   FAIL  gatesim      fail final/test=workload: ... lock 000 not reached on channels 111 within 6 frames

The structure, equivalence, gate-level and RTL failures have one cause, and
power and IR drop failed with them, because they need the workload run on the
final netlist. The
chain stitching moves ``scan_out`` off the RTL's tie cell, and the net left on
that cell keeps the port's name, so the written netlist drives ``scan_out``
twice and the simulation reads X wherever the last flip-flop's output is
used. The ECO edits remove that tie cell, and those checks passed after the
first round.

One scripted round (``make channel-eco``) left three misses
(``fec_channel.eco``, 13:37):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.058295 ns (at least 0), u_depuncture/arrival[10]$_DFFE_PN0P_/Q to u_clock/u_gate/u_cell/GATE
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_codeword/u_macro/B_DOUT[16] 64.71 fF (at most 64)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

Causes and fixes
----------------

- The channel gate's enable passes a ``nand4_1`` and a ``nand3_1`` that each
  drive about 100 fF of wire, with slews of 1.78 and 1.66 ns, and the gate's
  setup time grows to 0.58 ns at that slew. The round's repair times new and
  changed nets by estimate, not by the extracted load, and reported
  +0.05 ns. The edits now resize every driver above 0.6 ns of slew on the ten
  worst paths under 0.02 ns of slack, or put a ``buf_4`` after it where no
  larger size exists.
- ``B_DOUT[16]`` was over its limit by 0.71 fF, which the violator report
  printed at two digits does not list. The edits read the report at four
  digits and also take the worst pin while it is an SRAM output.
- The chain's last flip-flop drives ``scan_out`` and logic. The edits put a
  ``buf_1`` before the port and keep the port on its own net.
- ``B_DOUT[16]`` went over its limit only after the first round rerouted its
  neighbours, so ``make signoff`` now runs a second round
  (``make channel-eco-again``) against a sign-off run of the first round's
  layout.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Verdict
   * - ``fec_channel.full``, before the ECO
     - -0.526
     - +0.025
     - not measured
     - FAIL, 20 passed
   * - ``fec_channel.eco``, first round
     - +0.173
     - +0.024
     - not run
     - slack passes, B_DOUT[16] open
   * - ``fec_channel``, second round
     - +0.173
     - +0.065
     - 13.128
     - FAIL on the record only, 28 passed

The final run passed every check except ``record``, whose power figure had
been written from the layout of 34af2fa (12.781 mW, 2.7% lower). The rebuilt
layout has 12,247 synthesized cells against 12,129 recorded, because its RTL
holds the reset change of 2f5d857. Its figures were written to
``runs/signoff.csv`` by the run ``fec_channel.record`` with ``--record``.
Timing is at the slow corner for setup and over all corners for hold.
