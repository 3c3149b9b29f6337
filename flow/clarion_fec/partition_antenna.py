# Partition antenna figures in the chip database

import sys

import odb

chip_in, tech_lef, partition_lef, chip_out, def_out = sys.argv[1:6]

# Read the chip and, in a scratch database, the partition's abstract with its antenna figures
chip = odb.dbDatabase.create()
odb.read_db(chip, chip_in)
tech = chip.getTech()
scratch = odb.dbDatabase.create()
odb.read_lef(scratch, tech_lef)
odb.read_lef(scratch, partition_lef)
source = scratch.findMaster("fec_channel")
target = chip.findMaster("fec_channel")
if source is None or target is None:
    print("partition_antenna: FAIL, no fec_channel master in %s" % (partition_lef if source is None else chip_in))
    sys.exit(2)

# Copy each pin's gate and diffusion areas onto the chip's master
# The master came from the abstract that the chip was placed with, which has no antenna figures, so
# a pin that has some already means that the database was given the wrong input.
gate_pins = 0
for pin in source.getMTerms():
    chip_pin = target.findMTerm(pin.getName())
    if chip_pin is None:
        print("partition_antenna: FAIL, no pin %s on the chip's fec_channel" % pin.getName())
        sys.exit(2)
    if chip_pin.hasDefaultAntennaModel() or chip_pin.getDiffArea():
        print("partition_antenna: FAIL, pin %s has antenna figures already" % pin.getName())
        sys.exit(2)
    for area, layer in pin.getDiffArea():
        chip_pin.addDiffAreaEntry(area, tech.findLayer(layer.getName()))
    if pin.hasDefaultAntennaModel():
        model = chip_pin.createDefaultAntennaModel()
        for area, layer in pin.getDefaultAntennaModel().getGateArea():
            model.addGateAreaEntry(area, tech.findLayer(layer.getName()))
        gate_pins += 1
if gate_pins == 0:
    print("partition_antenna: FAIL, %s gives no pin a gate area" % partition_lef)
    sys.exit(2)

odb.write_db(chip, chip_out)
print("partition_antenna: %d of %d pins with a gate area, written to %s" % (
    gate_pins, len(source.getMTerms()), chip_out))

# Write the DEF from the same database, so that checks which read it see it as current
if not odb.write_def(chip.getChip().getBlock(), def_out):
    print("partition_antenna: FAIL, could not write %s" % def_out)
    sys.exit(2)
print("partition_antenna: DEF written to %s" % def_out)
