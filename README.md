# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the chip](runs/layout_clarion_fec.png)

The picture shows the chip's layout from release run 11 (release 1.1), with the three partitions stacked on the west side of the core
inside the pad ring and the chip's own units in the east strip, named in the
legend. The partition's picture from the same run, with its SRAMs named, is
`runs/layout_fec_channel.png`. The quad-channel derivative, release 2.0,
carries a fourth channel on a larger die, and its status, figures and
picture are under Status.

## Targets

The figures come from release run 11, one `make signoff RECORD=1` into an
empty build folder from a fresh clone at commit b91c7a6, started on
2026-12-24 at 13:59 UTC (release 1.1, see Status). Release 1.0's figures,
from release run 9 (commit 7bcbc96) and release run 8 (commit 71df06c) where
marked, stand beside them. The partition is signed off. The chip is not, since
its verdict is OPEN on one `tool:` row (see Status).
Release 1.2 (ECO 3 on release 1.1, verdict runs of 2026-12-27 in release
run 16's build, see Status) moves these rows: setup +0.2089 ns in the
partition and +0.0549 ns at the chip, hold +0.0578 and +0.0954 ns, flat
setup +0.055 ns and hold +0.058 ns; 12,766 cells synthesized per partition
and 1,022 added by the ECO (37 of them registers); partition power 12.405 mW
on the workload run; placed utilization 50.84% and routed 54.66% over all
levels, which misses 52% within 2.5 points. Release 2.2's partition is
signed off (setup +0.0994 ns, hold +0.0877 ns), and its chip is OPEN on
`tool:` rows alone (setup +1.0385 ns, hold +0.1379 ns, see Status).

| Target | Specification | Release 1.1 (run 11) | Release 1.0 (run 9, marked 1.0) | Source |
|---|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition +0.2055 ns, chip +0.055 ns; flat over both levels +0.055 ns | 1.0: partition +0.202 ns, chip +0.055 ns, flat +0.055 ns | sign-off runs `fec_channel_eco` and `clarion_fec_eco`, `make flat-timing` |
| Hold at every corner, both modes | slack >= 0 | partition +0.0609 ns, chip +0.095 ns; flat +0.061 ns (fast, function) | 1.0: partition +0.061 ns, chip +0.095 ns, flat +0.061 ns | as above |
| Clock arrival of port registers | within 0.5 ns of the mean (function) | the clocks check passes at both levels | 1.0: partition 0.142 ns (run 6) | sign-off `clocks` |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 23 unit cases) | 1.0: the same | `tests/unit/run_fano.sh` |
| RS read, address register to decoder input | 5 cycles, every channel | 5 register edges on all three channels; worst step slack +2.593 ns setup (slow), +0.147 ns hold (fast); assertions `read_latency` and `read_consume` in every bench run | 1.0: 5 register edges, +2.590 ns setup, +0.146 ns hold (run 8) | `make buses`, see `doc/bus_plan.rst` |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | 1.0: 25.645 Mbit/s | bench check of both levels |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords | 1.0: the same | RS unit testbench (`tests/unit/run_rs.sh`) |
| Wrong codewords passed unflagged on the ECO's burst run | at most the model's count (0) | 0 | 1.0 RTL: 2 | goal `bench_wrong_codewords`, `runs/erase_ahead_bench.rst` |
| Power on the workload run | reported | partition 12.015 mW, chip 43.284 mW | 1.0: partition 12.018 mW, chip 43.262 mW | sign-off `power` |
| Idle power against full-load standard-cell power | <= 15% | 12.95% (6.184 against 47.762 mW) | 1.0: 12.94% | `make idle-power` |
| Static IR drop per rail | <= 2% + 1% | VDD 0.429% and VSS 0.392% summed over both levels | 1.0: VDD 0.419%, VSS 0.392% | `make ir-levels` |
| Core utilization over all levels | 52% | 50.8% placed, 54.0% routed | 1.0: 50.8% placed, 53.8% routed (run 8) | `make ir-levels` |
| Cells, three channels | about 31,000 (estimate) | 12,445 per partition synthesized from the patched RTL, 14,280 placed with the ECO's 387 added and 127 removed | 1.0: 48,917 synthesized over all levels, 12,224 per partition and 12,245 at the chip level | sign-off `size`, `frozen` |
| Die | 2,698.92 um square, fixed at RTL freeze | 2,698.92 um square, 7.284 mm2 | 1.0: the same | sign-off |
| Pads per edge | 16 | 16 on every edge, held to the bonding table | 1.0: the same | `make check-floorplan`, `make bonding-gds` |

Power, split by kind at the typical corner (`make idle-power` in release runs
10 and 11, which agree). The activity comes from Verilator runs of the bench's `idle` and
`workload` runs on the final netlists of both levels, and OpenSTA reads it
per pin with the sign-off parasitics:

| Power (mW) | Idle | Full load |
|---|---|---|
| Standard cells | 6.184 | 47.762 |
| SRAMs | 0.003 | 0.234 |
| Pads | 0.022 | 1.285 |
| All | 6.209 | 49.278 |

The sign-off command's power figure comes from its own run of the workload
with the partitions counted by their own runs, so it differs from the table.

## Tools

You need these tools, installed where the project's scripts find them:

- `signoff`, the installed sign-off command, which judges every level
- OpenROAD and OpenSTA
- Yosys with its built-in `read_slang`
- Verilator and Icarus Verilog
- KLayout
- Python 3
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`

## Running

```
make model            # reference model self-test
make cases            # test inputs in tests/cases from the model
make bench            # top-level testbench through signoff, both levels
make check-floorplan  # placed design against the floorplan and scan targets
make ci               # the test command, called by .ci/run
```

`make ci` runs the model self-test, writes the ECO's patched sources, the
derivative's sources, ECO 2's sources and ECO 3's sources on release 1.1 and
on release 2.1, and then runs side by side the benches with coverage and
mutants on release 1.0's, the ECO's, the derivative's, ECO 2's and both ECO 3
configurations (three cores for each chip configuration and two for each
partition), the unit testbenches with the ECO's and ECO 2's path window and
ring testbenches, ECO 3's decoder, path window and clock unit testbenches on
both of its source trees, and the four-state check,
the mutant proofs, release 1.x's partition placement, chip synthesis, early
checks and floorplan check, and the same for the derivative (quad partition
to placement on four threads, quad chip synthesis, both early checks and the
partition's floorplan check). The continuous integration run of commit
75a497c, started first in the session of 2026-12-25 at 09:28 UTC on a clean
checkout with an empty HOME, passed in 1,875 s (31 minutes), with other work
held stopped from about its fourth minute (`runs/ci_profile.rst`). Its
critical path was the serial case generation (138 s) and the quad chip's
mutant run (1,727 s), and the mutant runs took about 14,000 of its 18,000
CPU-seconds. The cores per level and the shorter case generation of ECO 2's
sources followed from that profile. With them and ECO 2's two configurations
added, the run of commit 1b90a9c passed in 1,770 s (29.5 minutes) beside the
project checks of ECO 2's layouts, not on an idle machine. With ECO 3's four
configurations side by side with the others, `.ci/run` of f208ce9 ended with
exit 2 after 6,529 s beside two release runs: every bench, coverage and
mutant check passed, but the `ob_ready` mutant proof reached its 2,400 s
limit undecided. ECO 3's configurations now run after the other four of each
level, and in `.ci/run` of 6f3e6e0 on an otherwise idle machine the proof took 2,295 of its 2,400 s, so the mutant runs now yield to the proofs (nice 10). That run passed in 4,723 s (79 minutes). With nice, `.ci/run` of bfa3cc3 in a fresh clone with an empty HOME on an otherwise idle machine passed in 3,889 s (65 minutes, 2026-12-27), the `ob_ready` proof in 880 s. CI stays over the 20 minutes aimed at (`tb/pending`,
`ci-time`).

`make signoff-quad` builds the quad-channel derivative (release 2.0) from a
clean checkout: its sources (`make quad-sources`: release 1.1's sources with
`NUM_CHANNELS` = 4 and the derivative's bench and model patches in `quad/`),
the partition to GDS with two ECO rounds and its verdict run, the chip on the
partition's routed views with two ECO rounds, the views written again for
the last round's pin slews, the chip's verdict run, then `make quad-checks`
and, apart from the run, `make quad-pictures` for the pictures in `runs/`.

| Target | Builds | Last run from a fresh clone | Time |
|---|---|---|---|
| `make signoff-2.2 RECORD=1` | release 2.2: release 2.1's layouts as `make signoff-2.1` builds them, ECO 3 on its partition with the verdict run, ECO 2's chip streamed again with the verdict run, the project checks on ECO 3's layouts | not run as one command; release run 17's build took ECO 3's steps one at a time from 1e700f9 to 2b4bbac on 2026-12-27, to both verdicts (partition PASS, chip OPEN on `tool:` rows alone) and the project checks | not recorded |
| `make signoff-1.2 RECORD=1` | release 1.2: release 1.1's layouts, ECO 3 on the partition with its timing rounds and verdict run, the chip streamed again with its verdict run, the project checks and views on ECO 3's layouts | not run as one command; release run 16's build took ECO 3's steps one at a time from e079bcc and earlier commits on 2026-12-27, to both verdicts and the project checks | not recorded |
| `make signoff-2.1 RECORD=1` | release 2.1: release 2.0's layouts, the spare base and ECO 2 with their verdict runs, the project checks on ECO 2's layouts, spare reports and views | release run 15, commits 714c902 and 04afe34, 2026-12-25, in two parts | 2 h 13 min and 1 h 23 min (run 15); about 3 h 40 min uninterrupted (est.) |
| `make signoff-quad RECORD=1` | release 2.0 | release run 14, commit d4beb18, 2026-12-25 | 2 h 41 min |
| `make signoff RECORD=1` | release 1.1 | release run 11, commit b91c7a6, 2026-12-24; rebuilt without `RECORD` from c9088b5 on 2026-12-25 | 4 h 44 min; the rebuild 2 h 17 min at the lowest priority beside release run 12 |
| `make signoff-1.0` | release 1.0, as released | release run 9, commit 7bcbc96, 2026-12-23 (as `make signoff`) | not recorded as one figure |

`make signoff` builds release 1.1. It first rebuilds release 1.0's layouts of
both levels from the frozen RTL and scripts, to GDS, with their ECO rounds
(`make release-layouts`). It then applies ECO 1 (erasure ahead of the span)
to the partition's final routed database (`make eco-layouts`), signs off the
ECO'd partition with `signoff/fec_channel_eco.toml`, streams the chip again
with the new partition (`make chip-erase-ahead`), signs off the chip with
`signoff/clarion_fec_eco.toml`, and ends with the project's own checks below on
the ECO's layouts and the hand-off views. It runs outside CI. Release run 11
took 4 hours 44 minutes (release 1.0's layouts 1 hour 57 minutes, the ECO
to the partition's verdict 58 minutes, the chip's stream, verdict and own
checks 1 hour 49 minutes). With `RECORD=1` each verdict run writes its figures to
`runs/signoff.csv`, which the sign-off command's `record` check holds later
runs to. `make signoff-1.0` is release 1.0's recipe as it was released, with
its verdict runs and checks on release 1.0's layouts.

ECO 3's patches are in `eco/restart_alarm/` and its flow in
`flow/eco3.mk`. Its own targets:

| Command | Does |
|---|---|
| `make restart-alarm-sources`, `make restart-alarm-quad-sources` | ECO 3's sources on release 1.1's and release 2.1's, with the bench's `restart_span` cases |
| `make bench-restart-alarm`, `make mutants-restart-alarm`, `make unit-restart-alarm-run`, `make unit-restart-alarm-quad-run` | the bench, coverage and mutants on the four ECO 3 configurations, and the unit testbenches of the decoder, the path window and the clock unit |
| `make eco3-channel-rounds`, `make eco3-chip`, `make eco3-checks` | release 1.2: the functional ECO on release 1.1's routed partition and two timing rounds, the chip's stream, the project checks |
| `make eco3q-channel-rounds`, `make eco3q-chip`, `make eco3q-checks` | release 2.2: the same on ECO 2's partition and chip, with four timing rounds |

The cone rebuild (`flow/lib/eco_cones.py --match-function`) reuses a routed
net only where Yosys proves that it computes the patched net's function,
since the routed partitions come from an older synthesis run whose net
names and structure differ from the patched run's.

The ECO's RTL, model, unit testbench and bench changes are patches in
`eco/erase_ahead/`, which `make eco-sources` applies to a copy under
`build/eco/src`, since `rtl/` stays release 1.0's. The ECO's own targets:

| Command | Does |
|---|---|
| `make eco-sources` | the patched copy of the RTL, model and tests, with the ECO's bench cases |
| `make eco-study` | the model study of 1.0 against the ECO (`runs/erase_ahead_study.rst`) |
| `make unit-eco` | the ECO's unit testbench of the path window, against release 1.0's RTL on every other pin |
| `make mutants-eco` | the benches with coverage and mutants on the ECO's configurations |
| `make eco-layouts` | the partition's functional ECO and its timing rounds on release 1.0's layouts |
| `make chip-erase-ahead` | the chip's database with the partition's antenna figures, streamed with the new partition |

The project's own checks run on the final layouts of `make signoff`, and each
can be run alone. Run alone, a check reads release 1.0's layouts, and `make
signoff` points it at the ECO's with the variables in `ECO_CHECK_VARS` of the
Makefile. Each was seen to fail once with its break variable set.

| Command | Checks | Break variable |
|---|---|---|
| `make xcheck` | four-state simulation of the chip, no control output X or Z after reset | `XCHECK_BREAK=1` |
| `make scan-check` | a pattern shifted through the routed partition's chain | `SCAN_BREAK=1` |
| `make scan-check-chip` | patterns shifted through the chip's three chains, partitions included | `SCAN_BREAK=1` |
| `make flat-timing` | OpenSTA on every level's final netlist and SPEF, both modes, three corners, with the hold margin the levels leave each other and the insertion delay of port registers across levels, measured with OpenSTA's own arrivals | `FLAT_BREAK=1` |
| `make buses` | latency in register edges and slack of every RS read step per channel, and the routed length of each bus over partitions and SRAMs | `BUSES_BREAK=1` |
| `make ir-levels` | static IR drop per rail summed over the levels, read from the voltage files of each level's sign-off run, current density against the LEF's limits, utilization over all levels | `IR_BREAK=1` |
| `make idle-power` | idle against workload standard-cell power, per block and per clock tree, with pad and SRAM power beside | `IDLE_BREAK=1` |
| `make check-bonding` | placed pads against the bonding table | `BONDING_BREAK=1` |
| `make bonding-gds` | pad names and positions in the final DEF and the streamed GDS against the bonding table | `BONDING_BREAK=1`, `BONDING_BREAK=2` (a bond pad position, on a table that gives them) |
| `make top-layer` | no signal wire or via above TopMetal1 on the routed chip, and every other TopMetal2 shape a bond pad's own; stands in for the sign-off row `routing:top_layer` | `TOPLAYER_BREAK=1` |
| `make views` | the hand-off views below, each read back | `VIEWS_BREAK=1` |
| `make pictures` | the layout pictures of both levels in `runs/` | |
| `make density-map` | placement density map of the partition (`runs/density_fec_channel.png`) | |
| `make unit` | the unit testbenches | |
| `make early` | early sign-off checks of both levels | |
| `make mutants` | the benches with coverage and mutants, both levels | |
| `make mutant-proofs` | formal proofs that the mutants no bench run can tell apart change no output (`runs/mutant_survivors.rst`) | `PROOF_BREAK=1` |
| `make quad-checks` | the checks above on both quad levels' final layouts, with the flip-flops on the three chains against the netlist's total, the floorplan of both quad levels (orientations, pin edge, tracks, keep-outs, chains, layers) and the views within 20 ps of flat timing | `SCAN_BREAK=2`, `QUAD_FLOORPLAN_BREAK=1` and the variables above |
| `make bonding-table-quad` | writes the quad die's bonding table with each bond pad's position into `doc/bonding.rst` from the quad chip's DEF | |
| `make quad-pictures` | the layout pictures of both quad levels in `runs/` | |
| `make ahead-off-sources` | ECO 2's sources: the derivative's with the patches in `eco/ahead_off/` and the `AHEAD_OFF` case | |
| `make bench-ahead-off`, `make mutants-ahead-off`, `make unit-ahead-off-run` | ECO 2's bench, coverage and mutants on both ECO configurations, and its unit testbenches | |
| `make spare-channel`, `make spare-chip`, `make spare-signoff` | the spare base of both quad levels and its verdict runs | |
| `make eco2-channel`, `make eco2-channel-views`, `make eco2-chip` | ECO 2 on the spare base, with the checks of each ECO flip-flop's clock gate and reset | `ECO2_BREAK=clock`, `reset`, `rebuild`; `ECO2_CHANNEL_BREAK=1` |
| `make spare-reports`, `make eco2-reports` | the spare-cell reports and pictures of both steps, with the share of each kind that ECO 2 uses within 200 um, which fails above half | a used list over half |
| `make spare-checks`, `make eco2-checks` | the checks above on each step's layouts, with unused spare flip-flops counted apart, ECO flip-flops off the chains only as listed, and the new pin on its track in every orientation | `SCAN_BREAK=3`, `SCAN_BREAK=4`, `QUAD_FLOORPLAN_BREAK=2` and the variables above |

## Hand-off views

`make views` writes the views of both levels from the final databases that
`make signoff` left in `build/`, into `build/views/fec_channel/` and
`build/views/clarion_fec/`, and reads each one back. `make signoff` ends by
running it on release 1.1's layouts, and the views are never committed. There
the partition's timing views carry the derates in their setup and hold values
and are written for the slews that the chip drives into each pin
(`flow/views/liberty_flat.tcl`), and its abstract carries the gate and
diffusion areas behind each pin. The integration guide gives the remaining
difference between the views and flat timing.

| View | Files (LEVEL is `fec_channel` or `clarion_fec`) |
|---|---|
| Layout | `LEVEL.gds` |
| Abstract | `LEVEL.lef` |
| Timing, one session a corner | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| Netlist | `LEVEL.v` |
| Parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |

The documents are in `doc/`: the specification (`plan.rst`), the interface
specification (`interface.rst`), the integration guide (`integration.rst`),
the bonding table (`bonding.rst`), the bus plan (`bus_plan.rst`) and the design
review (`design_review.rst`). Runs that decided something are recorded in
`runs/`, and their table is `runs/README.rst`.

## Status

The RTL was frozen at 6b739e4 and revised once at 4a9814f for four findings,
each with a test that failed on the frozen RTL (`runs/rtl_revision.rst`,
findings K1 to K4 of the design review). `rtl/` holds release 1.0's RTL, and
release 1.1's change is the patch in `eco/erase_ahead/`.

### Releases 1.2 and 2.2 (ECO 3)

ECO 3 mends two faults of the channel partition in both release lines:
release 1.2 is release 1.1 with ECO 3, and release 2.2 is release 2.1 with
ECO 3. Its patches in `eco/restart_alarm/` apply after the earlier ECOs'
to a copy of each line's sources (`make restart-alarm-sources` and `make
restart-alarm-quad-sources`), and `rtl/` stays release 1.0's.

- Restart after a short span. After an overflow whose span is shorter than
  37 branches, the decoder rewinds to 37 branches below the arrival depth and
  walks from there with hard decisions, while the path memory keeps the
  decided bits below the span start. The walk's last step keeps the 36 bits
  below the new origin, and a move back within 37 branches of the origin
  takes its bit from them, so every node of the search after a restart has
  the restart's hard decisions below the origin (specification, Start and
  resynchronization; interface specification, section Fano decoder). Two
  bench runs replay slow-carrier streams of the reference model at rate 1/2,
  decode delay 3,000 and timeout field 2. `restart_span` failed on release
  1.1's RTL with 21, 11 and 52 overflows (runs of 2026-12-26) on streams
  where the model makes 4 on every channel, and with all four codewords of
  one frame flagged uncorrectable, and
  `restart_back` fails on ECO 3's first RTL (57e9b66, whose back look read
  the path memory) with 3, 5 and 5 against 4, 4 and 4. Both give the model's
  figures on ECO 3 at three and four channels (`runs/eco3.rst`).
- Alarm at a disabled channel's carrier loss. The carrier of a disabled
  channel now falls without an alarm event, whether or not pending frames
  hold the channel's gate open. The bench run `disabled_loss` failed on
  release 1.1's and 2.1's RTL with `CH_FLAGS[2]` bit 1 set (and bit 1 of
  `CH_FLAGS[3]` at four channels) and passes on ECO 3.

Nothing else at the pins changes.
ECO 3 rebuilds the fan-in cones of the register inputs whose function changes
on the routed partition of each line, adds the 37 registers of the kept
restart state with five clock leaf buffers of their own, and repairs timing in
two rounds on release 1.2's partition and four on release 2.2's (`make
eco3-channel-rounds`, `make eco3q-channel-rounds`); each chip
is streamed again with its new partition, its netlist, placement and wires
unchanged (`make eco3-chip`, `make eco3q-chip`).

Release 1.2's layouts were built in release run 16's build on 2026-12-27
(`runs/eco3.rst`). Its partition is signed off: "SIGNOFF PASS
fec_channel_eco3: 30 passed" (05:20 UTC, e079bcc), with setup +0.2089 ns and
hold +0.0578 ns (goals +0.1855 and +0.0409 ns, within 20 ps of release 1.1's),
1,022 cells added, 265 removed, 2 resized and 2,235 nets rerouted (goals
1,490, 398 and 2,585), DRC 0, and LVS, antenna, equivalence, RTL and 24
gate-level runs passing. The chip, streamed again with the new partition, reads "SIGNOFF
OPEN clarion_fec_eco3 (not signed off): 30 passed; open: routing" (06:55 UTC,
98a9c02), open only on the `tool:` row `routing:top_layer` (the same 44
bond-pad nets as release 1.1), with setup +0.0549 ns, hold +0.0954 ns, no cell
or net of the chip changed, DRC 0 and 44.454 mW on the workload run. The goal
on wrong codewords of the burst run is the partition's alone, since only its
bench has that run. The project's checks on release 1.2's
layouts (`make eco3-checks`, run in three parts, idle power against a copy of the
chip's first verdict folder): xcheck, both scan checks,
bonding, top layer, bonding GDS, flat timing (setup +0.055 ns on the chip,
+0.209 ns inside a partition; hold +0.058 ns), buses and views (22) pass;
`ir-levels` fails on the routed utilization over all levels, 54.66% against
52% within 2.5 points (placed 50.84%; IR drop VDD 0.4377% and VSS 0.3896% over
both levels pass); idle power passes at 12.63% of the workload's standard-cell power (limit
15%). The picture of the partition is
`runs/layout_fec_channel_eco3.png`.

Release 2.2's layouts were built in release run 17's build on 2026-12-27
(`runs/eco3.rst`), with 8 threads a flow step. Its partition is signed off:
"SIGNOFF PASS fec_channel_quad_eco3: 30 passed" (16:59 UTC, 5b93838), with
setup +0.0994 ns and hold +0.0877 ns (goals +0.0580 and +0.0669 ns; release
2.1 +0.0780 and +0.0869 ns), 993 cells added, 236 removed, 9 resized and
2,215 nets rerouted (goals 1,403, 356 and 2,423), DRC 0, and LVS, antenna,
equivalence, RTL, bench, coverage, mutants and 24 gate-level runs passing;
12.107 mW on the workload run. Its functional round places the new cells by
global placement with every frozen cell fixed, and four timing rounds follow
(`make eco3q-channel-rounds`); the fourth feeds the new registers' reset tap
from the reset tree's buffer `fanout2133` rather than from the port net
`rst_n`, so that the partition's fast view asks 0.192 ns of hold at `rst_n`
(ECO 2's view 0.100 ns). The picture is
`runs/layout_fec_channel_quad_eco3.png`.

Release 2.2's chip is ECO 2's chip streamed again with the new partition. It
reads "SIGNOFF OPEN clarion_fec_quad_eco3 (not signed off): 28 passed; open:
frozen, routing, goals" (verdict run of 2b4bbac, 17:18 to 18:02 UTC): setup
+1.0385 ns and hold +0.1379 ns (goals +1.0185 and +0.1179 ns), DRC 0, LVS, 24
gate-level runs and mutants pass, 56.378 mW on the workload run. All three
open checks are `tool:` rows of `tb/pending`: `routing:top_layer` (the same
44 bond-pad nets as release 2.1); the frozen check, which stops on
"frozen.start is the final layout itself", since the chip's database is
ECO 2's byte for byte by design; and the five goals that count changed cells
and nets, which have no figure without it. `make top-layer` and `make
eco3q-chip-same` stand in. Like release 2.1's chip (OPEN on
`routing:top_layer` alone), release 2.2's is not signed off only on rows that
the sign-off command cannot judge. The project's checks on
release 2.2's layouts (`make eco3q-checks`, 18:02 to 18:39 UTC on the
chip's verdict folder): xcheck, both scan checks, the quad floorplan (61
passed), flat timing (setup +0.099 ns, hold +0.088 ns, both inside a
partition), buses, top layer, bonding GDS, views (22) and idle power (8.40%,
limit 15%) pass; `ir-levels` passes on IR drop (VDD 0.511%, VSS 0.427% over
both levels) and fails on the routed utilization over all levels, 55.62%
against 52% within 2.5 points (placed 52.03%; release 2.1 54.92%,
`eco3q-routed-utilization`), so `make eco3q-checks` ends with exit 2.

ECO 3's weaknesses: the 37 new registers are plain flip-flops off the scan
chain, and the project's scan check counts scan flip-flops only, so it does
not see them; mutant draw 31 of `clarion_fec_eco3` (the depth at which the
kept restart state retires, moved by two branches) survives
(`runs/mutant_survivors.rst`).

### Release 2.1 (spare cells and ECO 2)

Release 2.1 gives the host `AHEAD_OFF`, bit 3 of `CH_CFG_B[c]`, which turns
channel c's erasure ahead of the span off, and shows that the quad base can
take such a change on metal masks alone (specification, section Spare cells
and metal-only ECO 2). Spare clusters are first placed into release 2.0's
routed layouts of both quad levels, which makes a new base
(`fec_channel_quad_spare`, `clarion_fec_quad_spare`), and ECO 2 then changes
only metal and via layers of that base (`fec_channel_quad_eco`,
`clarion_fec_quad_eco`).

![Quad partition with its spare clusters (red) and the spares that ECO 2 uses (green)](runs/layout_fec_channel_quad_eco.png)

Release 2.1 was built by release run 15 on 2026-12-25, `make signoff-2.1
RECORD=1` from a fresh clone of 714c902 into an empty build folder
(`runs/release_2_1.rst`). The run stopped at 18:01 at ECO 2's partition
stream, since ORFS took the parent make's job slots and ran two of its goals
side by side; 04afe34 gives every ORFS run one job, and the run was resumed
at 04afe34 in the same build from that step on, in the target's order. It
ended at 20:03 (3 h 36 min of running). Every final DEF and every verdict
figure equals the trial builds' that came before it on a copy of release run
14's build, and release 2.0's layouts equal run 14's. An uninterrupted run of
the target has not been made (`release-2.1-run`). The verdicts of run 15:

- `fec_channel_quad_spare`: "SIGNOFF PASS fec_channel_quad_spare: 30
  passed". 380 cells added (280 spares in 20 clusters and their 100 ties),
  none removed, resized or moved; 240 nets rerouted against a goal of 321.
- `clarion_fec_quad_spare`: "SIGNOFF OPEN clarion_fec_quad_spare (not signed
  off): 30 passed; open: routing", open only on the `tool:` row
  `routing:top_layer`. 931 cells added (686 spares in 49 clusters and 245
  ties), none removed, resized or moved; 394 nets rerouted against 828.
- `fec_channel_quad_eco`: "SIGNOFF PASS fec_channel_quad_eco: 30 passed"
  (`record` not applicable, since the run wrote its figures). 0
  cells added, removed, resized or moved; 17 nets rerouted against 24; five
  spares used; equivalence with the patched RTL's synthesis passes.
- `clarion_fec_quad_eco`: "SIGNOFF OPEN clarion_fec_quad_eco (not signed
  off): 30 passed; open: routing", open only on the `tool:` row
  `routing:top_layer`, on the partition views written for the ECO 2 chip's
  own pin slews. 0 cells added, removed, resized or moved; 103 nets rerouted
  against 170; 20 spares used; equivalence with the patched RTL's synthesis
  passes.
- Own checks on ECO 2's layouts (`make eco2-checks`): xcheck, scan (39 and 90
  unused spare flip-flops counted apart, the ECO's 1 and 8 flip-flops off the
  chains as its records list them), the floorplan of both levels with the new
  pin on its track in every orientation, flat timing, buses, IR drop, idle
  power and top-layer pass. Routed utilization over all levels fails at
  54.92% against 52% within 2.5 points (placed 52.03%).

| Target | Specification | Release 2.1 (run 15) | Release 2.0 (run 14) |
|---|---|---|---|
| Setup, slow corner | slack >= 0 | spare partition +0.0786 ns, spare chip +1.0385 ns; ECO partition +0.0780 ns, ECO chip +1.0385 ns; flat over both ECO levels +0.100 ns | partition +0.097 ns, chip +1.040 ns, flat +0.097 ns |
| Hold, every corner and mode | slack >= 0 | spare +0.0869 / +0.1475 ns; ECO +0.0869 / +0.1379 ns; flat +0.087 ns | +0.084 / +0.149 ns, flat +0.084 ns |
| Within 20 ps of the step before | at each level | worst change 18.6 ps (spare partition setup) | - |
| Wrong codewords, burst run | 0 with `AHEAD_OFF` 0; the model's with 1 | 0 and 6 (the model's 6) | 0 |
| Aggregate throughput | >= 33.792 Mbit/s | 34.193 Mbit/s | 34.193 Mbit/s |
| Idle power against full-load standard-cell power | <= 15% | 8.59% (ECO 2) | 8.59% |
| Static IR drop per rail, summed | <= 3% | VDD 0.499%, VSS 0.418% (ECO 2) | VDD 0.501%, VSS 0.418% |
| Core utilization over all levels | 52% | 52.03% placed, 54.92% routed (fails the check's 2.5 points) | 51.3% placed, 54.2% routed |
| Spare cells | about 2% of the partition's cells, about 4% of the chip's | 1.90% and 3.71% (2.58% and 5.04% with ties) | none |
| Farthest standard cell from a cluster | about 120 um | partition 120.0 um; chip 908.9 um for 45 cells in the core's edge rows | - |
| Share of a kind used within 200 um | at most half | partition 2 of 12 multiplexers; chip 8 of 26 flip-flops, 8 of 25 multiplexers, 4 of 12 delay cells | - |
| Power on the workload run | reported | spare 11.754 / 54.963 mW; ECO 11.764 / 55.004 mW | 11.752 / 54.957 mW |

What the host sees differently: `CH_CFG_B[c]` bit 3 reads back as written and
turns channel c's erasure ahead of the span off; a chip without the ECO reads
it as 0. Probe for the ECO at start-up with the channel disabled, as the
integration guide describes. Nothing else at the pins changes. The spare
flip-flops and ECO 2's flip-flops are off the scan chains, and the faults
that this leaves untested are listed in each ECO record.

Open items of release 2.1, each a row of `tb/pending`: an uninterrupted
release run (`release-2.1-run`), the chip's edge rows beyond the spare grid
(`spare-chip-edge-rows`), routed utilization (`spare-routed-utilization`),
clock nets that the router moved (`eco2-clock-nets`), the new pin's antenna
(`eco2-pin-antenna`), and the `tool:` rows `routing:top_layer` of both chip
levels.

### Release 2.0 (quad-channel derivative)

The derivative is the chip at `NUM_CHANNELS` = 4: twelve SRAMs, 4 x 8.448 =
33.792 Mbit/s, the same package, pad order, clocks, modes and targets, and
release 1.1's function (specification, section Quad-channel derivative). Its
levels are `fec_channel_quad` (the channel on a new outline, 1,043.04 x
876.96 um, every pin on the south edge) and `clarion_fec_quad` (four copies in
a 2 x 2 array at R0, MY, MX and R180 round a central strip, die 2,971.08 um
square).

![Layout of the quad-channel chip](runs/layout_clarion_fec_quad.png)

The picture shows the quad chip from release run 14, and the partition's
picture from the same run is `runs/layout_fec_channel_quad.png`.

Release 2.0 was built and judged by release run 14: `make signoff-quad
RECORD=1` into an empty build folder from a fresh clone of commit d4beb18 (8
flow threads, 12 sign-off jobs), started on 2026-12-25 at 05:58 UTC. It ended
at 08:39 with make's exit 0, after 2 hours 41 minutes, the first 49 of them
beside a continuous integration run (`runs/release_2_0.rst`).

- `fec_channel_quad`: "SIGNOFF PASS fec_channel_quad: 28 passed; not
  applicable: frozen, rebuilt, levels, goals, faults, record" at 06:39. The
  quad partition is signed off.
- `clarion_fec_quad`: "SIGNOFF OPEN clarion_fec_quad (not signed off): 29
  passed; open: routing; not applicable: frozen, rebuilt, faults, record" at
  08:20. DRC (with the chip's Metal5 fill), LVS, antenna, IR, clocks,
  gatesim (22 of 22), equivalence, mutants and the goals pass. The one open
  item is the `tool:` row `routing:top_layer`, of release 1.x's cause. The
  chip is not signed off, because only SIGNOFF PASS is.
- Own checks (`make quad-checks`, the last step of the run), all passing:
  xcheck, scan through the partition's chain and the chip's three chains,
  the floorplan check of both quad levels (55 passed), flat timing (24
  passed), buses, IR drop and current density, utilization, idle power,
  top-layer, the views (22 read-backs) and bonding-gds (64 bond pad centres
  as the table gives them).

Release runs 12 and 13 came before it. Run 12 signed off the partition and
failed the chip on one input station's clock pin (155.89 ps against 150) and
on Metal5 density in two windows over the strip (23.4% and 24.9% against
25%), and its views read one partition pin 20 ps optimistic. Run 13 was
stopped once those faults were known. The record gives their causes and
fixes.

| Target | Specification | Release 2.0 (run 14) | Release 1.1 (run 11) |
|---|---|---|---|
| Setup, slow corner | slack >= 0 | partition +0.097 ns, chip +1.040 ns, flat over both levels +0.097 ns | partition +0.2055 ns, chip +0.055 ns, flat +0.055 ns |
| Hold, every corner and mode | slack >= 0 | partition +0.084 ns, chip +0.149 ns, flat +0.084 ns | partition +0.0609 ns, chip +0.095 ns, flat +0.061 ns |
| Partition views against flat timing | within 20 ps, function mode | within 16 ps at every partition pin; `rst_n` in shift mode up to 1.639 ns optimistic, as the integration guide bounds it | up to 0.093 ns optimistic (hold at outputs) |
| RS read, every channel | 5 cycles | 5 register edges on all four channels at all three corners; farthest read port channel 2 at 1,043.4 um, worst step +2.903 ns setup, +0.173 ns hold | 5 register edges on three channels, +2.593 ns setup, +0.147 ns hold |
| Aggregate throughput | >= 33.792 Mbit/s (four channels), >= 25.344 (three) | 34.193 Mbit/s | 25.645 Mbit/s |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords, four channels at full rate | 1,408 |
| Idle power against full-load standard-cell power | <= 15% | 8.59% with four gated channels (8.40% with pads and SRAMs) | 12.95% |
| Static IR drop per rail, summed over the levels | <= 3% (2% + 1%) | VDD 0.501%, VSS 0.418% | VDD 0.429%, VSS 0.392% |
| Core utilization over all levels | 52% | 51.3% placed, 54.2% routed | 50.8% placed, 54.0% routed |
| Die | 8.55 to 9.00 mm2 (quad); 2,698.92 um square (1.1) | 2,971.08 um square, 8.827 mm2 | 2,698.92 um square, 7.284 mm2 |
| Cells synthesized | estimates | 12,445 per partition, 13,313 at the chip level | 12,445 per partition, 12,245 at the chip level |
| Scan chains | three, within 10% | partition 1,395; chip 2,791, 2,689 and 2,690, every scan flip-flop on a chain | partition 1,395; chip 2,166, 2,168 and 2,166 |
| Power on the workload run | reported | partition 11.752 mW, chip 54.957 mW | partition 12.015 mW, chip 43.284 mW |

What the board sees differently at four channels is given in the
integration guide, section Quad-channel derivative: `lock[3]` and tag 3
carry channel 3, the input bus runs at 77% of its 50 MHz at rate 1/2, and
the pads keep their order on the larger die at a pitch of 141 um. The
bonding document lists each bond pad's position on the quad die.

### Release 1.1

Release 1.1 was built and judged by release run 11: `make signoff RECORD=1`
into an empty build folder (8 flow threads, 12 sign-off jobs), started on
2026-12-24 at 13:59 UTC from a fresh clone of commit 71c5ef8 and
fast-forwarded at 14:39 to commit b91c7a6, before any stage had read a file
that differs between them (`runs/release_1_1.rst`). It ended at 18:43 with
make's exit 0.

- `fec_channel_eco`: "SIGNOFF PASS fec_channel_eco: 30 passed; not
  applicable: rebuilt, levels, faults, record" at 16:54. The ECO'd partition
  is signed off. The `record` check does not apply to a `--record` run, which
  writes the figures.
- `clarion_fec_eco`: "SIGNOFF OPEN clarion_fec_eco (not signed off): 30
  passed; open: routing; not applicable: rebuilt, faults, record" at 18:06.
  Setup +0.055 ns, hold +0.095 ns, 43.284 mW, DRC, LVS, antenna, IR, gatesim
  (24 of 24), levels, equivalence and mutants pass. The one open item is the
  `tool:` row `routing:top_layer` (see Open items). The chip is not signed
  off, because only SIGNOFF PASS is.
- Own checks on the ECO's layouts (`make eco-checks`, the last step of the
  run), all passing: xcheck, scan-check and scan-check-chip (chains of
  1,395, 2,166, 2,168 and 2,166 flip-flops, every pattern intact),
  check-bonding, flat-timing (12 passed; +0.055 ns setup, +0.061 ns hold),
  buses, ir-levels (VDD 0.429%, VSS 0.392% over both levels), idle-power
  (12.95%), top-layer ("0 shapes above the top signal layer outside pads and
  supplies"), bonding-gds and views (22 read-backs).

What changed in function: on each decoder overflow the channel now flags up
to 32 decided bits ahead of the erased span as erased, as well as the span
itself (the specification, section Erasure ahead of the span). In the
reference model on 6,240 codewords a level, codewords passed with wrong bytes
and `out_uncorr` low fell from 140 to 17 at r12-7dB-burst40 and from 180 to 37
at r12-8dB-burst100, and rose at no level. At rate 3/4 and 4 dB, 1.75% of the
codewords went from right to wrong, uncorrectable or lost
(`runs/erase_ahead_study.rst`). The bench's `erase_ahead` run passes 2
codewords with wrong bytes unflagged on release 1.0's RTL and none on the
ECO's (`runs/erase_ahead_bench.rst`). Pins, registers, clocks and pin budgets
are unchanged. The interface specification and the integration guide say
what the board sees differently.

In release run 11 the frozen check of `fec_channel_eco` counted 387 cells added (372 of the
ECO's logic and 15 from its first timing round), 127 removed, 1 resized and
0 moved, and 844 nets rerouted, against goals of at most 558, 190 and 973
written before the run. Ports, pins, pin order, outline, clock tree and
placement show no other change. The chip's frozen check counted 0 cells
added, removed, resized or moved and 0 nets rerouted, with netlist,
placement, base layers, pins and outline unchanged.

| Level and figure | Release 1.0 (run 9) | Release 1.1 (run 11) |
|---|---|---|
| Partition setup, slow corner | +0.202 ns | +0.2055 ns |
| Partition hold, fast corner | +0.061 ns | +0.0609 ns |
| Partition power, workload run | 12.018 mW | 12.015 mW |
| Chip setup, slow corner | +0.055 ns | +0.055 ns |
| Chip hold, fast corner | +0.095 ns | +0.095 ns |
| Chip power, workload run | 43.262 mW | 43.284 mW |

Release run 10 (commit a77fd06) gave the same timing and frozen figures to
the last digit. Its power differs in the third decimal, because the bench's
runs, which give the power check its activity, were shortened after it.

Both levels' margins are within the 20 ps that the release allows of release
1.0's.

### Release 1.0

Release 1.0 is commit 7bcbc96, from which release run 9 ran: `make signoff
RECORD=1` from a fresh clone into an empty build folder (8 flow threads, 12
sign-off jobs), started on 2026-12-23 at 17:46 UTC.

- `fec_channel`: "SIGNOFF PASS fec_channel: 28 passed" at 18:57 (setup
  +0.202 ns, hold +0.061 ns, 12.018 mW). The partition is signed off.
- `clarion_fec`: "SIGNOFF OPEN clarion_fec (not signed off): 29 passed; open:
  routing; not applicable: frozen, rebuilt, faults, record" at 20:57. Setup
  +0.055 ns and hold +0.095 ns at the worst corner, 43.262 mW on the workload
  run, 0 DRC violations, LVS, antenna (with the note under Antennas at the
  chip), IR, gatesim (24 of 24), equivalence, clocks and mutants pass. The
  chip is not signed off, because only SIGNOFF PASS is. The one open item is
  the `tool:` row `routing:top_layer`: the command counts the chip's 44 bond
  pads on TopMetal2 as signals above the top routing layer, and
  `make top-layer` stands in for it (see Open items).
- Own checks of run 9, all passing (make exit 0 at 21:23): xcheck, scan-check
  and scan-check-chip (chains of 2,166, 2,168 and 2,166 flip-flops),
  flat-timing (+0.055 ns setup, +0.061 ns hold), buses, ir-levels (VDD
  0.419%, VSS 0.392% over both levels), idle-power (12.94% of full-load
  standard-cell power), check-floorplan (27 checks), check-bonding,
  bonding-gds, top-layer and views (22 read-backs).

Release run 8 (commit 71df06c, 14:57 to 18:12 UTC) built the same partition
and the same chip up to its first ECO round. It ended "SIGNOFF FAIL
clarion_fec (not signed off): 25 passed; failed: gatesim, slack, electrical,
goals; open: routing": slack, gatesim and the outline goal had passed and
failed only on stale pending rows, and electrical failed on one reset net
that the first ECO round had buffered by estimate (509 fF against 300 fF,
3.277 ns of slew). Commit 7bcbc96 removed the rows, and its later ECO rounds
run `repair_design` on the sign-off parasitics. Run 8's own checks all passed,
and the figures in the targets table that name it come from those checks.
`runs/release_1_0.rst` records both runs.

### Antennas at the chip

The sign-off command's antenna check judges each wire against the gate area
that the LEF gives the pins it reaches. OpenROAD's abstract of the partition
holds no antenna figures, so in release 1.0 the chip's check passed with a
note that it could not check the inputs of `fec_channel`,
`sg13g2_IOPadOut16mA` and `bondpad_70x70`, and the chip's wires into the
partitions' inputs were not judged against the gates behind them.

In release 1.1, `make channel-eco-antenna-lef` writes the areas behind each
pin of the ECO'd partition into a copy of its abstract, as `ANTENNAGATEAREA`
and `ANTENNADIFFAREA` on the pin's layer (`flow/views/antenna_areas.py`). The
gate area is the sum over the cell and SRAM inputs on the pin's net inside the
partition, and the diffusion area that of the drivers and diodes on it, both
from the kit's LEFs in `$PDK_ROOT`. `make chip-erase-ahead` copies these
figures onto the partition's master in the chip's database
(`flow/clarion_fec/partition_antenna.py`), so that `clarion_fec_eco`'s antenna
check judges the chip's nets into the partitions. In release runs 10 and 11
it passed, with a note that names only the inputs of `sg13g2_IOPadOut16mA`
and `bondpad_70x70` as unchecked. On a rebuild of release 1.0 (commit deccc94),
`check_antennas -verbose` showed all 153 partition inputs judged, the worst
being channel 1's `scan_in` on Metal4 at a cumulative ratio of 2,044 against
the 96,852 that the chip's diode on the net allows (200 without it).

What stays unchecked, with what stands in:

- The chip's wires to the output pads' core-side input (`c2p`), for want of
  `ANTENNAGATEAREA` in the kit's pad LEF. Nothing stands in for them. These
  23 nets carry no diode, and only each net's driver connects diffusion to
  them (up to 982 um of wire on the rebuild).
- The bond pads. A bond pad holds no gate, and its net reaches only the `pad`
  terminal of its pad cell, which the kit's netlist ties to the cell's own
  ESD diodes.
- Inside the partition an `sg13g2_antennanp` sits beside each input pin
  (`flow/lib/port_diodes.tcl`), and the chip places another beside each
  partition input and beside each gate that a partition drives
  (`flow/clarion_fec/channel_diodes.tcl`). These diodes stood in for the
  check in release 1.0 and stay. At `scan_in` only the chip's diode remains,
  because the partition's ECO put a buffer at that pin.

### Open items

Open items are listed in `tb/pending`, each with its figure and cause:

- `routing:top_layer` (a `tool:` row, for `clarion_fec` and
  `clarion_fec_eco`): the sign-off command counts ports toward
  `routing.top_layer` and cannot tell a bond pad from a routed signal. The
  chip's signal ports are the kit's bond pads, whose terminals lie on
  TopMetal2. `make top-layer` stands in for the row on the routed chip.
  Release run 11 tried the row again: 44 nets above TopMetal1, all bond pads.
- `clarion_fec_quad:routing:top_layer` (a `tool:` row): the same cause on
  the quad chip, tried again by release runs 12 and 14 with signoff 1.6d
  (44 nets above TopMetal1, all bond pads). `make quad-checks` runs `make
  top-layer` on the quad chip in its place.
- `quad-eco-clock-nets`: the quad partition's ECO rounds change no cell on a
  clock net, but the detailed router routes 19 of its 306 clock nets again in
  round 1 and 9 in round 2, all of them nets with the tree's non-default
  rule. Of those, 7 and 6 get new shapes near their pins, and the rest are
  written again with the same shapes. Marking them special stops the router
  (DRT-0218).
- CI takes 36 minutes beside a release run and was not timed on an idle
  machine, against the 20 minutes aimed at.

Closed in release 1.1: the bench's check of the output pins' reset levels,
added after release run 10 started, had failed all 24 gate-level items of the
partition's configuration at seed 2. The output domain's reset synchronizer
came up low from its random start, so the simulation's edge-modelled clear of
the port registers never ran, and their clock, from the divider held in
reset, made no edge until the fourth `core_clk` edge after the release. The
bench now checks the power-up reset from the fifth edge, the integration
guide and the interface specification say that the pins are defined from
there, and release run 11's gate-level simulation passed 24 of 24 at both
levels (`runs/reset_gatesim.rst`). Still open:

- Mutant survivors of the sign-off command's draw: chip draws 27
  (`bottom_gap != 0` stuck at 1 in the path window) and 103 (`fill_pending`
  set in a flush), and partition draw 110 (`step_back` as the condition of
  `threshold_low`). No run of the top-level bench tells them apart. The Fano
  unit testbench now has checks that fail with each of them and pass on the
  RTL (`make unit`, `runs/mutant_survivors.rst`): draw 110 by a spacing change
  in the cycle after a lowered backward move, which gives wrong realignments
  and wrong output bits, and draws 27 and 103 by window reads that the
  interface specification does not allow. Those two checks look inside the
  decoder: no difference at the partition's pins has been shown or ruled out
  for draws 27 and 103. Partition draw 2 (`pm_enable` stuck at 1 for fill
  and spill) is proved to change no pin of the path window while `test_mode`
  holds one level, which the interface specification requires of that pin; a
  rise of `test_mode` in mid-run shows it (`make mutant-proofs`).

Known weaknesses:

- The ECO's router moved 171 nets whose pins did not change, 15 of them clock
  nets, while it routed the 522 that changed. No clock tree cell moved. A
  trial that held the other nets fixed left about 2,100 routing violations,
  because the held wires blocked the new pins.
- The bench's runs were shortened without dropping a check
  (`runs/bench_time.rst`), to 43 s at best as the sign-off command counts
  them for the partition's configuration on a loaded machine (57 s for the
  chip's), against the 40 s that the sign-off command's bench budget names.
  In release run 11, beside the flow, they took 70 s and 75 s. The heavy-noise checks depend on their
  noise seed.
- Release 1.0's chip ECO rounds, which `make signoff` still runs to rebuild
  release 1.0's chip, read setup at -0.41 ns in the last round where sign-off
  read +0.055 ns, because they load two corners in one session, so that a
  divided clock gets the other corner's latency (`runs/correlation.rst`). Sign-off alone judges each
  round. The ECO's partition rounds agree with sign-off within 1 ps, and the
  chip took no round in release 1.1.
- The partition's timing views are optimistic at its outputs for hold by up to
  0.093 ns at the slow corner, and in shift mode the views read the chip's
  `rst_n` bound 1.69 ns optimistic, since a Liberty arc cannot leave out
  clock latency. `make flat-timing` checks both, and the integration guide
  states the bound.
- The chip's own timing views come from `flow/views/liberty.tcl`, without the
  derates in their checks, and the views' SDC files are the flow's own
  constraint files.
- `make idle-power` sorts clock buffers into trees by name, so its per-tree
  figures are approximate.
- `make buses` measures a bus's length over partitions and SRAMs along the
  wires' centre lines.
- The architecture plans about 31,000 cells. The first synthesis gave about
  49,000 over all levels, and the function was kept.
