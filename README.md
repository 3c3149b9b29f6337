# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the chip](runs/layout_clarion_fec.png)

The picture shows the chip's layout of the sign-off run `clarion_fec` on
commit 31d60e2, from before the RTL revision, with the three partitions
stacked on the west side of the core inside the pad ring. The partition's
picture from the release run (commit e5bf66c), with its SRAMs named, is
`runs/layout_fec_channel.png`.

## Targets

The partition's figures come from the release run, one `make signoff
RECORD=1` from a fresh clone of commit e5bf66c into an empty build folder,
started on 2026-12-23 at 01:49 UTC (sign-off run `fec_channel`, recorded in
`runs/signoff.csv`). The release run's chip part stopped in global routing, so
the chip's figures come from the sign-off run `clarion_fec` on the layout of
commit 31d60e2, which was built from the RTL before its revision (see
`runs/rtl_revision.rst`), and they are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition +0.202 ns; chip +0.049 ns (before the revision) | release run `fec_channel`, e5bf66c; `clarion_fec.record`, 31d60e2 |
| Hold at every corner, both modes | slack >= 0 | partition +0.061 ns; chip +0.124 ns (before the revision) | as above |
| Clock arrival of port registers | within 0.5 ns of the mean (function) | partition 0.142 ns | release run `fec_channel`, e5bf66c |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 23 unit cases) | `tests/unit/run_fano.sh` on the revised RTL, 4a9814f |
| RS read, address register to decoder input | 5 cycles, every channel | 5 register edges on all three channels, every step met at all corners (`make buses`); assertions `read_latency` and `read_consume` in every bench run | `make buses` on the layouts of 31d60e2 (before the revision), see `doc/bus_plan.rst` |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | release run `fec_channel` (its bench check), e5bf66c |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords | RS unit testbench (`tests/unit/run_rs.sh`) |
| Power on the workload run | reported | partition 12.018 mW (13.128 mW before the clock tree change); chip 46.14 mW (before the revision) | release run `fec_channel`, e5bf66c; `clarion_fec.record`, 31d60e2 |
| Idle power against full-load standard-cell power | <= 15% | 15.75% (7.96 against 50.56 mW) before the revision and the clock tree changes (miss, not measured since) | `make idle-power` on `clarion_fec`, 31d60e2 |
| Static IR drop per rail | <= 2% + 1% | VDD 0.405% and VSS 0.393% summed over both levels (before the revision) | `make ir-levels`, 31d60e2 |
| Core utilization over all levels | 52% | 54.3% routed (before the revision) | `make ir-levels`, 31d60e2 |
| Cells, three channels | about 31,000 (estimate) | 12,224 synthesized per partition (release run); 12,254 at chip level (before the revision) | release run `fec_channel`, e5bf66c; `clarion_fec.record`, 31d60e2 |
| Pads per edge | 16 | 16 on every edge, held to the bonding table | `make check-bonding` |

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
synthesis, the early checks and the floorplan check. It took 21.4 minutes on
an idle machine (5da5737) and 39 minutes on 636095e while a layout run shared
the machine.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
ECO rounds and the sign-off command on each, then the project's own checks
below, and ends by writing the hand-off views. It runs outside CI and takes
about 70 minutes for the partition and several hours for the chip. With
`RECORD=1` the verdict run of each level writes its figures to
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
| `make ir-levels` | static IR drop per rail summed over the levels, current density against the LEF's limits, utilization over all levels | `IR_BREAK=1` |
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

Release 1.0 is not made, and the chip is not signed off. Release run 7 is
`make signoff RECORD=1` from a fresh clone of commit c58e543 into an empty
build folder (8 flow threads, 12 sign-off jobs), started on 2026-12-23 at
05:33 UTC and ended at 10:38 UTC (make exit 2):

- `fec_channel`: "SIGNOFF PASS fec_channel: 28 passed" at 06:46, with the
  figures of release run 6 to the last digit (setup +0.202 ns, hold
  +0.061 ns, 12.018 mW).
- `clarion_fec`: "SIGNOFF FAIL clarion_fec (not signed off): 26 passed;
  failed: gatesim, slack, goals; open: routing". Setup -0.274 ns at the slow
  corner (15 endpoints into `u_control/corrected_count`), hold +0.061 ns;
  the synthesized netlist fails bench run `idle` with random initial state
  seed 2; the die is 2,691.36 um square against the 2,698.92 um outline goal;
  `routing` is open on the `tool:` row only. LVS, DRC-free routing, antenna,
  IR, power (43.037 mW), clocks and mutants pass.
- Own checks of that run: xcheck, buses, ir-levels (VDD 0.522%, VSS 0.506%
  summed over both levels), idle-power (12.88% standard cells, 12.53% with
  pads and SRAMs, limit 15%), top-layer, bonding and views pass; flat-timing
  fails with the same -0.274 ns; scan-check-chip failed on its tracer's
  depth limit, fixed since at 1ce6c1c (see `tb/pending`).

`runs/release_1_0.rst` records the run and the trials. Main since adds a
chip placement density of 0.5, which met slack, electrical and clocks after
one ECO round on a trial, and has not been run as a release.

### Open items

Open items are listed in `tb/pending`, each with its figure and cause:

- `routing:top_layer` (a `tool:` row): the sign-off command counts ports
  toward `routing.top_layer` and cannot tell a bond pad from a routed signal.
  The chip's signal ports are the kit's bond pads, whose terminals lie on
  TopMetal2. `make top-layer` stands in for the row on the routed chip, and it
  passed on the layout of 31d60e2. The row was not tried again on a new chip
  layout, because the release run's chip stopped before sign-off.
- The chip's clean release run: global routing overflows in the east strip
  (`runs/release_1_0.rst`).
- `idle_power`: 15.75% of full-load standard-cell power against 15% on the
  layout of 31d60e2. The partitions' ungated clock branches were rebuilt and
  the return stations gated since, which lowered the partition's workload
  power from 13.128 to 12.018 mW, but idle power has not been measured on a
  chip layout with these changes.

Known weaknesses:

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
