# Clarion-FEC

Clarion-FEC is a receive-side FEC decoder chip for three Intelsat IDR carriers
of up to 8.448 Mbit/s each, in IHP SG13G2 at a 103 MHz core clock. Each
channel depunctures the demodulator's soft decisions, decodes the K = 36
systematic code with a Fano sequential decoder and deinterleaves the outer
frame, and one shared RS(126,112) errors-and-erasures decoder corrects every
channel's codewords and drives the output bus.

![Layout of the channel partition](runs/layout_fec_channel.png)

The layout picture is added with the first routed partition.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV at the slow corner | 9.708 ns, slack >= 0 | not yet measured | |
| Hold at the slow and fast corners | slack >= 0 | not yet measured | |
| Fano metric update, threshold test and move | one cycle | not yet measured | |
| RS read, address register to decoder input | 5 cycles, every channel | not yet measured | |
| Aggregate throughput, three channels | >= 25.344 Mbit/s | not yet measured | |
| RS decoder time per codeword | <= 2,600 cycles | not yet measured | |
| Idle power against full-load standard-cell power | <= 15% | not yet measured | |
| Static IR drop per rail, chip and partition | <= 2% + 1% | not yet measured | |
| Core utilization over all levels | 52% | not yet measured | |
| Cells, three channels | about 31,000 (estimate) | not yet measured | |
| Pads per edge | 16 | not yet measured | |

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

The specification, the interface specification and the design review are
written, and every unit of the RTL exists at full size. Both levels have been
taken through placement on the designed floorplan, and placed timing is not
yet closed at 9.708 ns. The testbench, the constraints and the flow are in
progress, and no figure in the table has come from a sign-off run yet. The
design is not signed off.
