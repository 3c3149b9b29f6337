# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the channel partition](runs/layout_fec_channel.png)

The picture shows one channel partition after detailed routing and fill, with
the backtrack buffer on the west, the codeword buffer on the north-east and
the path memory below it.

## Targets

The design is not signed off. The table gives the figures measured so far and
the run that gave each, either a record in `runs/` or a sign-off run folder
with its commit. Figures marked (estimate) rest on the partition's abstract.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | partition routed +0.078 ns after two ECO rounds (-0.0008 ns before them); chip placed +1.572 ns functional (estimate) | `fec_channel.full` second run on the ECO database, b6c940d, see `runs/channel_first_route.rst`; `runs/chip_placed_timing.rst`, b6c940d |
| Hold at the slow and fast corners | slack >= 0 | partition routed +0.045 ns after two ECO rounds (-0.0398 ns at the fast corner before them); chip placed +0.119 ns with ideal clocks (estimate) | `fec_channel.full` second run, b6c940d; `runs/chip_placed_timing.rst`, b6c940d |
| Fano metric update, threshold test and move | one cycle | one move every active cycle (assertion `single_move`, 22 unit streams); Fano node registers +0.260 ns at placement | `runs/channel_placed_timing.rst`, 34af2fa |
| RS read, address register to decoder input | 5 cycles, every channel | 5 cycles on the RTL (assertions `read_latency` and `read_consume`, 11 bench runs); the gate-level runs stop at the first edge on a decoder assertion, before the decoder's reset has settled; step timing per channel not yet measured | `clarion_fec.bench2`, RTL of b6c940d; `fec_channel.full` first run, 34af2fa |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | 25.645 Mbit/s on the bench's workload run | `clarion_fec.bench2`, RTL of b6c940d |
| RS decoder time per codeword | <= 2,600 cycles | 1,408 cycles between codewords, 1,406 from first read to event | RS unit testbench (`tests/unit/run_rs.sh`), b6c940d |
| Idle power against full-load standard-cell power | <= 15% | not yet measured; partition full load 12.78 mW on the workload run at the typical corner | `fec_channel.full` second run, b6c940d |
| Static IR drop per rail, chip and partition | <= 2% + 1% | partition 0.057% (VSS, 0.688 mV) and 0.054% (VDD); chip not yet measured | `fec_channel.full` first run, 34af2fa |
| Core utilization over all levels | 52% | chip 52.0% over all levels at placement; partition 66.5% of its own core | `runs/first_flow_bringup.rst` (flow run 5), 64f3a8b; `fec_channel.full` first run, 34af2fa |
| Cells, three channels | about 31,000 (estimate) | 48,644 synthesized: 12,129 per partition (11,168 logic cells against the planned 7,000) and 12,257 at chip level (against 10,000) | `fec_channel.full` first run, 34af2fa; chip synthesis of `runs/chip_placed_timing.rst` run C, b6c940d |
| Pads per edge | 16 | 16 on every edge at placement | `runs/first_flow_bringup.rst` (flow run 5), 64f3a8b |

The partition's sign-off on its ECO database passes every check except
gate-level simulation and the run record. A third sign-off run of the
partition and the chip's routing are in progress and have no figures yet.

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
make ci               # what CI runs
.ci/run               # the CI entry point, the test command
```

`make signoff` rebuilds every level from a clean checkout to GDS and runs
`signoff` on each. It takes hours and runs outside CI.

The documents are in `doc/`: the specification (`plan.rst`), the interface
specification (`interface.rst`) and the design review (`design_review.rst`).
Runs that decided something are recorded in `runs/`.

## Status

Every unit of the RTL exists at full size, and the testbench passes all 11
runs on the RTL of both levels. The partition is routed and has been through
sign-off twice. The first run failed eight checks, and after two ECO rounds the
second run failed only gate-level simulation, which stops on an RS decoder
assertion before the decoder's reset has settled, and the run record. The
chip's mutant score is 80% against 85%. A third sign-off run of the partition
is in progress. The chip is placed
with positive functional slack and is being routed. The idle power, the chip's
IR drop, the RS step timing per channel and the bonding table are not yet
measured. The design is not signed off. The runs are listed in
`runs/README.rst`.
