# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the chip](runs/layout_clarion_fec.png)

The picture shows the chip's layout from release run 8 (commit 71df06c), with
the three partitions stacked on the west side of the core inside the pad ring
and the chip's own units in the east strip, named in the legend. The
partition's picture from the same run, with its SRAMs named, is
`runs/layout_fec_channel.png`.

## Targets

The figures come from the release runs, each one `make signoff RECORD=1`
from a fresh clone into an empty build folder: release run 9 (commit 7bcbc96,
Release 1.0, started on 2026-12-23 at 17:46 UTC) for the sign-off figures, and
release run 8 (commit 71df06c, 14:57 UTC) where a row names it. The two runs
built the same partition, and the same chip up to its first ECO round. The
chip is not signed off (see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition +0.202 ns, chip +0.055 ns; flat over both levels +0.053 ns (release run 8) | release run 9, 7bcbc96 (`make flat-timing` in release run 8 for flat) |
| Hold at every corner, both modes | slack >= 0 | partition +0.061 ns, chip +0.095 ns; flat +0.061 ns (fast, function, release run 8) | release run 9 |
| Clock arrival of port registers | within 0.5 ns of the mean (function) | partition 0.142 ns (release run 6, same partition layout); the clocks check passes at both levels | release runs 6 and 8 |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 23 unit cases) | `tests/unit/run_fano.sh` on the revised RTL, 4a9814f |
| RS read, address register to decoder input | 5 cycles, every channel | 5 register edges on all three channels; worst step slack +2.590 ns setup (slow), +0.146 ns hold (fast); assertions `read_latency` and `read_consume` in every bench run | `make buses` in release run 8, see `doc/bus_plan.rst` |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | release run 9 (bench check of both levels) |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords | RS unit testbench (`tests/unit/run_rs.sh`) |
| Power on the workload run | reported | partition 12.018 mW, chip 43.262 mW with each partition at 12.02 mW | release run 9 |
| Idle power against full-load standard-cell power | <= 15% | 12.94% (6.181 against 47.760 mW) | `make idle-power` in release run 8 |
| Static IR drop per rail | <= 2% + 1% | VDD 0.419% and VSS 0.392% summed over both levels | `make ir-levels` in release run 8 |
| Core utilization over all levels | 52% | 50.8% placed, 53.8% routed | `make ir-levels` in release run 8 |
| Cells, three channels | about 31,000 (estimate) | 48,917 synthesized over all levels: 12,224 per partition and 12,245 at the chip level | release run 9 |
| Die | 2,698.92 um square, fixed at RTL freeze | 2,698.92 um square, 7.284 mm2 | release run 9 |
| Pads per edge | 16 | 16 on every edge, held to the bonding table | `make check-floorplan`, `make bonding-gds` in release run 8 |

Power, split by kind at the typical corner (`make idle-power` in release run
8). The activity comes from Verilator runs of the bench's `idle` and
`workload` runs on the final netlists of both levels, and OpenSTA reads it
per pin with the sign-off parasitics:

| Power (mW) | Idle | Full load |
|---|---|---|
| Standard cells | 6.181 | 47.760 |
| SRAMs | 0.003 | 0.234 |
| Pads | 0.022 | 1.285 |
| All | 6.206 | 49.277 |

The sign-off command's power figure (43.263 mW) comes from its own run of the
workload with the partitions counted by their own runs, so it differs from the
table.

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

`make ci` runs the model self-test, the benches with coverage and mutants, the
unit testbenches, the four-state check, the partition's placement, the chip's
synthesis, the early checks and the floorplan check. The simulations and the
flow run side by side. CI took 37.5 minutes at the lowest priority while a
release run shared the machine (commit 15aefea with this change), against 32 minutes run one after the other on 6c1fdf3. It has not
been timed on an idle machine since the change.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
ECO rounds and the sign-off command on each, then the project's own checks
below, and ends by writing the hand-off views. It runs outside CI. Release
run 8 took 50 minutes for the partition and 2 hours 25 minutes for the chip,
its own checks and the views. With `RECORD=1` the verdict run of each level writes its figures to
`runs/signoff.csv`, which the sign-off command's `record` check holds later
runs to.

The project's own checks run on the final layouts of `make signoff`, and each
can be run alone. Each was seen to fail once with its break variable set.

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
| `make bonding-gds` | pad names and positions in the final DEF and the streamed GDS against the bonding table | `BONDING_BREAK=1` |
| `make top-layer` | no signal wire or via above TopMetal1 on the routed chip, and every other TopMetal2 shape a bond pad's own; stands in for the sign-off row `routing:top_layer` | `TOPLAYER_BREAK=1` |
| `make views` | the hand-off views below, each read back | `VIEWS_BREAK=1` |
| `make pictures` | the layout pictures of both levels in `runs/` | |
| `make density-map` | placement density map of the partition (`runs/density_fec_channel.png`) | |
| `make unit` | the unit testbenches | |
| `make early` | early sign-off checks of both levels | |
| `make mutants` | the benches with coverage and mutants, both levels | |

## Hand-off views

`make views` writes the views of both levels from the final databases that
`make signoff` left in `build/`, into `build/views/fec_channel/` and
`build/views/clarion_fec/`, and reads each one back. `make signoff` ends by
running it, and the views are never committed.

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
findings K1 to K4 of the design review).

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
that the LEF gives the pins it reaches. At the chip it passed with a note: it
could not check the inputs of `fec_channel`, `sg13g2_IOPadOut16mA` and
`bondpad_70x70`, because their LEFs give no `ANTENNAGATEAREA`. The
partition's LEF is OpenROAD's abstract, which holds no antenna figures, and
the other two are the kit's. In release 1.0 the chip's wires into the
partitions' inputs are therefore not judged against the gates behind them.
Diodes stand in for that check. Inside the partition an `sg13g2_antennanp`
sits beside each input pin (`flow/lib/port_diodes.tcl`), and the chip places
another beside each partition input and beside each gate that a partition
drives (`flow/clarion_fec/channel_diodes.tcl`). The partition's ECO later puts
a buffer at `scan_in`, which leaves that pin's own diode behind the buffer, so
at `scan_in` only the chip's diode remains.

The chip's wires to the output pads' core-side input (`c2p`) stay unchecked,
and nothing stands in for them. These 23 nets carry no diode, and only each
net's driver connects diffusion to them (up to 982 um of wire in the rebuild
below). A bond pad holds no gate. Its net reaches only
the `pad` terminal of its pad cell, which the kit's netlist ties to the cell's
own ESD diodes.

`make channel-eco-antenna-lef` writes the areas behind each pin of the ECO's
partition into a copy of its abstract, as `ANTENNAGATEAREA` and
`ANTENNADIFFAREA` on the pin's layer (`flow/views/antenna_areas.py`). The gate
area is the sum over the cell and SRAM inputs on the pin's net inside the
partition, and the diffusion area that of the drivers and diodes on it, both
from the kit's LEFs in `$PDK_ROOT`. A chip built with that copy gets its nets
into the partitions checked, so that only the pads' inputs stay unchecked.
Release 1.0's views stay as they are.

The step was tried on a rebuild of release 1.0 from commit deccc94, started
on 2026-12-24 at 00:05 UTC. Its partition's inputs got 0.1807 to 1.6640 um2
of gate area and 2.0154 um2 of diffusion, the port diode (6.0462 at
`cfg_timeout[5]`, which carries two more diodes, and none at `scan_in`). Its
outputs got 0.7086 um2 of diffusion and no gate area. With these figures in
copies of the routed chip's database, before and after its ECO rounds, the
command's antenna check passed and named only the two pad cells in its note,
and `check_antennas -verbose` showed all 153 partition inputs judged. The worst was channel 1's `scan_in` on Metal4, a
cumulative ratio of 2,044 against the 96,852 that the chip's diode on the
net allows. Without that diode the limit is 200, so the chip's diode at each
`scan_in` must stay.

### Open items

Open items are listed in `tb/pending`, each with its figure and cause:

- `routing:top_layer` (a `tool:` row): the sign-off command counts ports
  toward `routing.top_layer` and cannot tell a bond pad from a routed signal.
  The chip's signal ports are the kit's bond pads, whose terminals lie on
  TopMetal2. `make top-layer` stands in for the row on the routed chip and
  passed in release run 8. Release runs 8 and 9 tried the row again (44 nets
  above TopMetal1, all bond pads).

Known weaknesses:

- Two mutants survive the bench (`bottom_gap` stuck at 1 in the path window,
  a timing-only change, and `step_back` as the condition of `threshold_low`
  in the Fano decoder), and six more are argued equivalent from pin traces
  and the RTL, not proved (`runs/mutant_survivors.rst`). The bench's tests
  for four former survivors came after release run 8, whose mutants check
  ran the earlier bench.
- The bench's runs take 61 to 74 s of CPU together, over the 40 s that the
  sign-off command's bench budget names, and its heavy-noise checks depend
  on their noise seed.
- The chip's flow read setup at -0.41 ns in the last ECO round of release
  run 8, where sign-off read +0.053 ns on the result. The cause of the
  difference was not traced, and sign-off alone judges each round.
- Extending the erasure span after a resynchronization never helped in the
  model study, but erasing 32 bits ahead of each overflow span cut the
  miscorrected codewords from 140 to 17 at 7 dB bursts
  (`runs/resync_erasure.rst`). This was not studied further.
- The Liberty views of `make views` differ by about 1 to 2% from the routed
  timing views that the chip flow reads, and the views' SDC files are the
  flow's own constraint files.
- `make idle-power` sorts clock buffers into trees by name, so its per-tree
  figures are approximate.
- `make buses` measures a bus's length over partitions and SRAMs along the
  wires' centre lines.
- The architecture plans about 31,000 cells. The first synthesis gave about
  49,000 over all levels, and the function was kept.
