# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the channel partition](runs/layout_fec_channel.png)
![Layout of the chip](runs/layout_clarion_fec.png)

The first picture shows one channel partition after its ECO rounds, with the
backtrack buffer on the west, the codeword buffer on the north-east and the
path memory below it. The second shows the chip's final layout, with the three
partitions stacked on the west side of the core inside the pad ring.

## Targets

The table gives the latest figure of each target and the run that gave it,
either a record in `runs/` or a sign-off run folder with its commit. Both
levels were rebuilt from the frozen RTL (6b739e4) by `make signoff` on
2026-12-22 from 12:54.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition +0.173 ns; chip +0.049 ns | `fec_channel.record`, 18c50f8; `clarion_fec.record`, 31d60e2, see `runs/chip_third_pass.rst` |
| Hold at every corner, both modes | slack >= 0 | partition +0.065 ns; chip +0.124 ns | as above |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 22 unit streams) | `runs/channel_placed_timing.rst`, 34af2fa |
| RS read, address register to decoder input | 5 cycles, every channel | 5 register edges on all three channels, every step met at all corners (`make buses`); assertions `read_latency` and `read_consume` in every bench run | `make buses` on the final layouts (`clarion_fec.record`, 31d60e2), see `doc/bus_plan.rst` |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | `clarion_fec.record`, 31d60e2 |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords | RS unit testbench (`tests/unit/run_rs.sh`), b6c940d |
| Power on the workload run | reported | partition 13.128 mW; chip 46.14 mW | `fec_channel.record`; `clarion_fec.record`, 31d60e2 |
| Idle power against full-load standard-cell power | <= 15% | 15.75% of standard-cell power (7.96 against 50.56 mW), 15.34% with pads and SRAMs (miss) | `make idle-power` on `clarion_fec.record`, 31d60e2 |
| Static IR drop per rail | <= 2% + 1% | VDD 0.405% and VSS 0.393% summed over both levels (chip 0.571% worst anywhere); current density at most 0.77 of the LEF's limits | `make ir-levels` on `clarion_fec.record` and `fec_channel`, 31d60e2 |
| Core utilization over all levels | 52% | 51.2% placed, 54.3% routed | `make check-floorplan` on the placed chip; `make ir-levels` on `clarion_fec.record` and `fec_channel`, 31d60e2 |
| Cells, three channels | about 31,000 (estimate) | 12,247 synthesized per partition and 12,254 at chip level, 48,995 in all | `fec_channel.record`; `clarion_fec.record`, 31d60e2 |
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
synthesis, the early checks and the floorplan check. The project's own checks
can also be run alone, each on the final layouts of `make signoff`. Each was
seen to fail with its break variable set (`FLAT_BREAK=1`, `SCAN_BREAK=1`,
`BUSES_BREAK=1`, `IR_BREAK=1`, `IDLE_BREAK=1`), last on the final layouts of
the run `clarion_fec`.

| Command | Checks |
|---|---|
| `make xcheck` | four-state simulation of the chip, no control output X or Z after reset |
| `make scan-check` | a pattern shifted through the routed partition's chain of 1,434 flops |
| `make scan-check-chip` | patterns shifted through the chip's three chains of 2,203 flops, partitions included |
| `make flat-timing` | sta on every level's final netlist and SPEF, both modes, three corners, with the hold margin the levels leave each other and the insertion delay of port registers across levels |
| `make buses` | latency in register edges and slack of every RS read step per channel, and the routed layers of each bus |
| `make ir-levels` | static IR drop per rail summed over the levels, current density against the LEF's limits, utilization over all levels |
| `make idle-power` | idle against workload standard-cell power, with pad and SRAM power beside |
| `make check-bonding` | placed pads against the bonding table |
| `make density-map` | placement density map of the partition (`runs/density_fec_channel.png`) |
| `make pictures` | the layout pictures of both levels in `runs/` |
| `make unit` | the unit testbenches |
| `make early` | early sign-off checks of both levels |
| `make mutants` | the benches with coverage and mutants, both levels |

`make signoff` rebuilds every level from a clean checkout to GDS, runs the ECO
rounds and `signoff` on each, and then the own checks. It takes about three
hours and runs outside CI.

The documents are in `doc/`: the specification (`plan.rst`), the interface
specification (`interface.rst`), the bonding table (`bonding.rst`), the bus
plan (`bus_plan.rst`) and the design review (`design_review.rst`). Runs that
decided something are recorded in `runs/`, and their table is
`runs/README.rst`.

## Status

The RTL is frozen at 6b739e4 (see the RTL freeze section of the plan). A later
change needs a reason from a report, a review or a failing test.

The partition `fec_channel` is signed off at its own level:
`signoff run signoff/fec_channel.toml --record` on the rebuilt layout ended
"SIGNOFF PASS fec_channel: 28 passed" (run `fec_channel.record`, commit
18c50f8), and its figures are in `runs/signoff.csv`.

The chip `clarion_fec` is routed, filled and streamed with its pad ring, seal
ring and fill, and its run `clarion_fec.record` (commit 31d60e2, `--record`)
passed 29 checks: every timing check in both modes at all three corners
(setup +0.049 ns, hold +0.124 ns), electrical, clocks, LVS, DRC, gate-level
simulation (24 of 24), equivalence, the RTL check, coverage and mutants. Its
figures are in `runs/signoff.csv`. It is not signed off: the `routing` check
stays open on the kit's bond pads. That run's `record` check failed on its own
open row, which `--record` made stale; with the row removed, the run
`clarion_fec` on the same layout ended "SIGNOFF OPEN clarion_fec (not signed
off): 30 passed; open: routing".
How the chip got there is in `runs/chip_third_pass.rst`. Both levels' own
checks ran on the final layouts: flat timing passes (12 of 12, worst setup +0.050 ns and hold +0.065 ns across the levels, +0.134 ns from the chip into a partition, at the fast corner), the scan shift
through all chains passes, the RS read buses pass, IR drop and utilization
pass, and idle power misses.

Open items are listed in `tb/pending`, each with its figure and cause:

- `fano_origin_wrap`: the Fano decoder compares the 12-bit depth with its
  search origin, so after 4,096 branches without an overflow it refuses a
  legal back move. The unit case `model_half_origin_wrap` shows it and is kept
  in `tests/unit/run_fano.sh` as a listed miss. Fixing it changes the RTL after
  freeze, and both levels must then be rebuilt.
- `routing:top_layer`: the kit's I/O pads and bond pads join on TopMetal2,
  which the locked limits keep for supplies. This is the kit's structure, not a
  routing choice, and stays open.
- `idle_power`: idle standard-cell power is 15.75% of full load against 15%,
  because the chip's register tree and the partitions' trees up to their
  channel gates keep running in idle (`make idle-power`).
- The flat timing check sources the sign-off command's procedures for clock
  arrival (`/opt/signoff/sdc.tcl`) rather than its own, so it rests on them.
- The signed chip layout took three ECO rounds, and `make signoff` runs three.
  The third round's edits (a delay at the ring chain's scan input and the
  leaf buffer fix in `flow/lib/trunk_leaves.tcl`, which had found no pins for
  registers with brackets in their names) were written after the second
  round's sign-off run. A clean rebuild applies them from the start, the leaf
  buffers at the clock tree too, so its layout can differ from the one
  recorded here.
