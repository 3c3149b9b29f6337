Flow and sign-off correlation
=============================

The release scripts were run again from commit deccc94 into an empty build
folder, starting at 00:05 on 2026-12-24 (8 flow threads, 12 sign-off jobs).
Its rounds and sign-off runs repeated release run 9: the chip's verdict read
setup +0.0549 ns and hold +0.0954 ns, and ``make flat-timing`` passed. Both
traces below ran on copies of that build's layouts and sign-off runs. Each ECO
round's input layout was copied before the next round replaced it.

Chip ECO rounds against sign-off
--------------------------------

The chip's second and third rounds read setup at -0.42 and -0.41 ns. The
sign-off runs on the same layouts, whose parasitics the rounds read, gave
+0.053 and +0.055 ns:

.. code-block:: text

   6_1_eco_again.log (round 3)   worst slack max -0.41   worst slack min -1.95
   sign-off after round 2         setup_slack_func_slow_1p08V_125C_ns 0.054968

The two timers read the same files and agree on most of the set-up. The
round reads sign-off's SPEF of each corner, and sign-off extracts it from the
same layout. Both read the committed constraints, with the same derates
(5% early and late), uncertainty (0.3 ns setup, 0.05 ns hold) and propagated
clocks. They also read the same standard-cell Liberty files. The pad files
differ only in the kit's ``dont_use`` attributes and one analog pad. The
differences are in how the round loads them:

- The round loads the slow and the fast corner in one session. OpenSTA then
  gives each generated clock the other corner's source latency up to its
  divider. At the slow corner, ``out_phase`` captured
  ``u_output/out_data[3]`` 1.4 ns early, with the fast corner's delays from
  ``core_clk`` to ``divider_second`` and no reconvergence credit (-0.4233 ns
  against +0.441 ns with one corner). At the fast corner, the reverse made the
  ``out_clk`` gate's enable read a hold of -2.65 ns, where sign-off read
  -0.573 ns.
- The round leaves ``scan_en`` free, while sign-off holds it low. The enable's
  paths then set their own setup limit. The worst of them runs under the
  core-to-ring bound into ``u_control/g_sender[2].u_event_sync/stage_edge``
  (-0.159 ns).
- Both edits files put a hold false path on ``out_div``, to hide the first
  effect. It also hid the enable's real hold miss of -0.897 ns (slow), which
  the second round then mended with its own delay cells.

The mixed latencies also made the first round's hold repair overshoot. Before
the ECO, sign-off read hold from the output stage's ``next_*`` registers into
the ``out_phase`` registers at -1.838 ns (slow) and -0.961 ns (fast). The round
read -3.025 ns at the fast corner, and put 12 delay cells (8.2 ns at the slow
corner) on ``next_data[3]`` to ``out_data[3]``. That path then set the
-0.41 ns. The partition has no generated clock, and its rounds already agreed
with sign-off. On the first round's input, the round read +0.2021 and
-0.0074 ns, against +0.202114 and -0.007376 ns.

A multi-mode session, with one constraints mode for each corner
(``read_sdc -mode``, ``define_scene``), was tried as the fix and rejected,
because the first mode's clocks timed as ideal although they were set
propagated. Instead, a round now times one corner in each session when
``FEC_ECO_SIGNOFF_MODE`` names the mode. The option sets ``SIGNOFF_MODE``, so
that the constraints hold the test pins as in sign-off, and it drops the edits'
false path. It stops unless ``CORNERS`` holds exactly one corner, and it prints
the worst slack of the corner before and after the repair (``ECO timing:``
lines). Left unset, the round does what release 1.0 did.
``flow/lib/eco_report.tcl`` prints the same figures for any layout, mode and
corner. ``tests/timing/eco_table.py`` sets them against the sign-off run of the
same layout and fails any difference over 20 ps. Paired with the wrong sign-off
run, it failed with "7 failed".

In the table, the release 1.0 column repeats each round's own timing set-up
on a copy to four digits. The round logs print two (-0.10, -0.42 and -0.41 ns
for setup), and that column is the worst of both corners.

.. list-table:: Chip, worst slack of the function mode at the start of each round against sign-off on the same layout (ns)
   :header-rows: 1

   * - Round input
     - Release 1.0 round, both corners
     - One corner, as sign-off (slow / fast)
     - Sign-off (slow / fast)
   * - Before the ECO, setup
     - -0.1045
     - -0.1045 / +3.4574
     - -0.1045 / +3.4574
   * - Before the ECO, hold
     - -3.0252
     - -1.8385 / -0.9612
     - -1.8385 / -0.9612
   * - After round 1, setup
     - -0.4233
     - +0.0533 / +3.4524
     - +0.0533 / +3.4524
   * - After round 1, hold
     - -2.6533
     - -0.8967 / -0.5729
     - -0.8967 / -0.5729
   * - After round 2, setup
     - -0.4078
     - +0.0550 / +3.4525
     - +0.0550 / +3.4525
   * - After round 2, hold
     - -1.9531
     - +0.4306 / +0.1272
     - +0.4306 / +0.1272
   * - After round 3 (verdict), setup
     - -0.41 (round log)
     - +0.0549 / +3.4524
     - +0.0549 / +3.4524

The shift mode agrees in the same way. All 24 figures of the three inputs, and
8 of 8 on the verdict layout, are within 0.1 ps. So do the partition's 24, on
the inputs of its two rounds and on its result. The option reads the
parasitics ahead of the constraints too, as sign-off does, because the
partition's port budgets take their reference register from the clock
arrivals. Read only after the constraints, the parasitics left some port paths
up to 6 ps off sign-off.

A trial round on a copy of the layout after round 1 used the new option. It
ran a slow pass with the second round's edits and the setup and hold repair,
then a fast pass of hold repair alone, each with one corner loaded and the
sign-off run after round 1. The sign-off run on its result passed parasitics,
slack, clocks and electrical (setup +0.053111 ns, hold +0.095407 ns), as
release rounds 2 and 3 together did. It rerouted 13 nets in the slow pass and
put 9 hold cells in the fast one, where round 2 rerouted 40. The round's
own view of its result, on the parasitics that it read, agreed with that run:

.. list-table:: Trial round, flow on its own parasitics against sign-off on its result (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
   * - function, slow
     - +0.0533 / +0.0531
     - +0.4306 / +0.4306
   * - function, fast
     - +3.4524 / +3.4526
     - +0.1503 / +0.1500
   * - shift, slow
     - +12.6879 / +12.6940
     - +0.4305 / +0.4306
   * - shift, fast
     - +17.7030 / +17.7011
     - +0.0913 / +0.0954

Partition timing views against flat timing
------------------------------------------

On the verdict layout, flat timing of the chip less its timing by the
partition views read -0.758 ns for setup at ``rst_n`` and -0.152 ns for hold
at ``in_i[2]`` (function, slow corner). The views come from
``flow/lib/views.tcl``, and three things in its session make them optimistic:

- ``write_timing_model`` leaves the timing derates out. The chip derates the
  model's delay arcs again, but not its setup and hold values, so these miss
  5% of the partition's internal data and clock paths. On the partition's
  layout before its ECO rounds, this was 0.316 ns of ``rst_n``'s setup, whose
  reset tree reaches every register, and 0.097 ns of ``in_i[2]``'s hold.
- The session extracts its own parasitics at nominal capacitance, without cut
  resistance. Sign-off adds 20 ohms a via and scales capacitance by 1.12 at the
  slow corner (0.88 at the fast one). This gave another 0.280 ns of ``rst_n``'s
  setup and 0.057 ns of ``in_i[2]``'s hold, and 0.12 ns of clock-to-output.
- Every input, the clock too, switches in zero time in the session. The
  driving cells stay out, since the model would count their delay, and the
  model's setup and hold values are fixed numbers that the chip does not scale
  with the slew it drives. At the slow corner, the chip drives ``rst_n`` with
  0.10 to 0.86 ns and ``rs_rd_en`` with 0.19 to 1.04 ns. It drives the clock
  pins with 0.065 to 0.073 ns, which adds 0.04 ns to the partition's clock
  latency.

``rst_n``'s arcs are the reset tree's recovery and removal checks, which the
model writes as setup and hold on a rising ``rst_n``. In function mode the chip
launches ``rst_n`` from a clocked synchronizer, so these arcs are right once
derated. In shift mode the chip bounds the path from its ``rst_n`` pad with
``set_max_delay -ignore_clock_latency``. The model's arc counts the partition's
clock latency, which flat timing leaves out, so that bound reads 1.71 ns
optimistic through the views (slow corner, +14.171 against +12.465 ns flat).

``flow/lib/routed_views.tcl`` writes the views anew (``make
channel-routed-views CHANNEL_VIEWS_SCRIPT=...``). It reads the partition's
sign-off parasitics of the corner, or extracts them as sign-off does, and
``flow/lib/write_view.tcl`` then sets every setup and hold value as the chip
times it. Each input is timed from a clock edge at its pin, with the derates,
at the slowest slew that the chip drives it with for setup and at the fastest
for hold. Each value of the model then moves by the difference to the slack
of the session that writes it. ``make partition-slews`` measures the slews in
a chip sign-off run. The extraction route gave a SPEF equal to sign-off's and
the same Liberty file. With ``CHANNEL_VIEW_LIBERTY`` set, ``make views``
writes the hand-off views in the same way (``flow/views/liberty_flat.tcl``).

.. list-table:: Flat less views slack over the partition pins of the verdict layout, function mode (ns), least to most
   :header-rows: 1

   * - Corner, pins, side
     - Release 1.0 views
     - New views
   * - slow, into, setup
     - -0.758 to +0.056
     - -0.013 to +0.226
   * - slow, into, hold
     - -0.152 to +0.199
     - -0.008 to +0.289
   * - slow, out of, setup
     - -0.094 to -0.063
     - +0.088 to +0.105
   * - slow, out of, hold
     - +0.056 to +0.115
     - -0.094 to -0.075
   * - typical, into, setup and hold
     - -0.277 to +0.117
     - -0.007 to +0.184
   * - fast, into, setup and hold
     - -0.128 to +0.085
     - -0.006 to +0.116
   * - fast, out of, setup and hold
     - -0.011 to +0.013
     - -0.040 to +0.045

The hand-off views of ``make views`` read the sign-off parasitics, but leave
the derates and the slews out. At the slow corner, they read -0.480 ns at
``rst_n`` (setup) and -0.174 ns at ``in_i[2]`` (hold).
``flow/views/liberty_flat.tcl`` writes them with the same correction, and on
this partition it gave the same Liberty values as the new routed views at all
three corners.

At the inputs, the new views are at most 13 ps optimistic. Where a partition's
pin is driven faster than the slowest of the three, they are pessimistic by up
to 0.29 ns, because the three partitions share one model. At the outputs,
clock-to-output reads 0.08 to 0.10 ns long at the slow corner (0.03 to 0.05 ns
at the fast one). So setup from the partition's outputs is pessimistic and hold
is optimistic by that much. The model's delay tables hold each output buffer
against a lumped load. In the chip, the routed wire behind the pin shields
part of that load, and flat timing sees the smaller delay. The chip's worst
flat hold at a partition output is +0.356 ns (fast corner), well clear of that
bound. The views keep the release 1.0 abstract, whose LEF is unchanged.

Not done
--------

- No release ECO round ran with ``FEC_ECO_SIGNOFF_MODE``. The trial round was
  not streamed or signed off in full. It checked only parasitics, slack,
  clocks and electrical rules. Its fast pass printed "ECO: 0 nets rerouted"
  after placing 9 hold cells. Their nets are routed in the result, and every
  loaded net was annotated, but without DRC and LVS the trial does not show
  that the split nets lost their old wires.
- With the option, a round holds ``scan_en`` low, as sign-off does, and so no
  longer times the enable's changes against the tester's budget. The flow still
  closes that budget up to routing.
- The chip's own timing views (``clarion_fec_*.lib``) still come from
  ``flow/views/liberty.tcl``, without the derates in their checks. Its pins are
  pads, timed by the pad budgets, which this trace did not compare.
- The shift mode's ``rst_n`` bound through the views stays 1.71 ns optimistic
  (above), since a Liberty arc cannot leave out clock latency. Only
  ``make flat-timing`` checks that bound.
- The output arcs' remaining error was not corrected in the model.
