# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the channel partition](runs/layout_fec_channel.png)
![Layout of the chip](runs/layout_clarion_fec.png)

The first picture shows one channel partition after detailed routing and fill,
with the backtrack buffer on the west, the codeword buffer on the north-east
and the path memory below it. The second shows the chip's first routed pass,
with the three partitions stacked on the west side of the core inside the pad
ring.

## Targets

The table gives the latest figure of each target and the run that gave it,
either a record in `runs/` or a sign-off run folder with its commit. The
chip's figures come from its first routed pass, whose layout holds the RTL
from before the reset change of 2f5d857.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition routed +0.078 ns; chip second pass met between registers, output setup -0.414 ns functional and -1.063 ns in shift (misses) | `fec_channel.final`, 2f5d857; `clarion_fec.full2`, layout of 2f5d857, see `runs/chip_first_route.rst` |
| Hold at every corner | slack >= 0 | partition routed +0.045 ns; chip second pass -0.188 ns (miss) | `fec_channel.final`, 2f5d857; `clarion_fec.full2`, layout of 2f5d857 |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 22 unit streams) | `runs/channel_placed_timing.rst`, 34af2fa |
| RS read, address register to decoder input | 5 cycles, every channel | 5 cycles (assertions `read_latency` and `read_consume`) in every bench run and in 22 of 22 gate-level runs of the partition; step timing per channel not yet measured | `fec_channel.final`, 2f5d857 |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | `fec_channel.final`, 2f5d857 |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords | RS unit testbench (`tests/unit/run_rs.sh`), b6c940d |
| Power on the workload run | reported | partition 12.78 mW; chip first pass 44.95 mW | `fec_channel.final`, 2f5d857; `clarion_fec.full`, layout of b6c940d |
| Idle power against full-load standard-cell power | <= 15% | not yet measured | - |
| Static IR drop per rail | <= 2% + 1% | partition 0.057%; chip first pass passes | `fec_channel.final`, 2f5d857; `clarion_fec.full`, layout of b6c940d |
| Cells, three channels | about 31,000 (estimate) | 12,129 synthesized per partition (11,168 logic cells) and 12,301 at chip level, 48,688 in all | `fec_channel.final`, 2f5d857; `clarion_fec.full`, layout of b6c940d |
| Pads per edge | 16 | 16 on every edge, held to the bonding table | `make check-bonding`, 457187e |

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

`make ci` runs the model self-test, the benches with mutants, the unit
testbenches, the four-state check, the partition's placement, the chip's
synthesis, the early checks and the floorplan check. The project's own checks
can also be run alone:

| Command | Checks |
|---|---|
| `make xcheck` | four-state simulation of the chip, no control output X or Z after reset |
| `make scan-check` | a pattern shifted through the routed partition's chain of 1,433 flops |
| `make check-bonding` | placed pads against the bonding table |
| `make unit` | the unit testbenches |
| `make early` | early sign-off checks of both levels |
| `make mutants` | the benches with mutants, both levels |

`make signoff` rebuilds every level from a clean checkout to GDS and runs
`signoff` on each. It takes hours and runs outside CI.

The documents are in `doc/`: the specification (`plan.rst`), the interface
specification (`interface.rst`), the bonding table (`bonding.rst`) and the
design review (`design_review.rst`). Runs that decided something are recorded
in `runs/`, and their table is `runs/README.rst`.

## Status

The design is not signed off. The partition `fec_channel` is signed off at its
own level: `signoff run signoff/fec_channel.toml` on its ECO database ended
"SIGNOFF PASS fec_channel: 29 passed" (run `fec_channel`, commit a900718), and
its figures are recorded in `runs/signoff.csv`. The chip has been routed once, to a GDS with
pad ring, seal ring and fill, and its sign-off failed. Its open items are
listed in `tb/pending`, each with its figure and cause. A second pass from
the current RTL (run `clarion_fec.full2`) closed register-to-register setup,
the crossings and the partition's level check, and its remaining misses
(output setup at the scan and clock pads, hold into the partitions' inputs,
one clock pin's slew, the shared `rs_addr` load, port budgets in shift mode,
and the kit's bond pads on TopMetal2) stand in `tb/pending`. The RTL is not frozen yet.
