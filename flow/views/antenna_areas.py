# Antenna areas of a partition's pins

import collections
import os
import re
import sys

import odb


class AreaError(Exception):
    pass


def say(text):
    print(f"antenna areas: {text}", flush=True)


def read_kit_lef(path):
    """Return {macro: {pin: (gate area, diffusion area)}} in um2, the largest entry of each as OpenROAD takes it."""
    if not os.path.isfile(path):
        raise AreaError(f"missing {path}")
    macros = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {})
        elif words[0] == "PIN" and macro is not None:
            pin = macro.setdefault(words[1], [0.0, 0.0])
        elif words[0] == "END" and len(words) > 1 and macro is not None and pin is not None and words[1] in macro:
            pin = None
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
            pin[slot] = max(pin[slot], float(words[1]))
    return macros


def kit_lef(master, kit):
    """Return the kit's LEF of a master of the partition: the standard cells' or an SRAM's own."""
    if master.isBlock():
        return os.path.join(kit, "sg13g2_sram", "lef", f"{master.getName()}.lef")
    return os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")


def database_areas(mterm):
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()] or [0.0])
    diffusion = max([area for area, layer in mterm.getDiffArea()] or [0.0])
    return gate, diffusion


def pin_areas(block, kit):
    """Return {pin: (gate area, diffusion area, gates, diffusions)} for every signal pin of the block."""
    lefs = {}
    checked = set()
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        if net is None:
            raise AreaError(f"pin {bterm.getName()} has no net")
        gate = diffusion = 0.0
        gates = diffusions = 0
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            mterm = iterm.getMTerm()
            path = kit_lef(master, kit)
            if path not in lefs:
                lefs[path] = read_kit_lef(path)
                say(f"read {len(lefs[path])} macros from {path}")
            pins = lefs[path].get(master.getName())
            if pins is None or mterm.getName() not in pins:
                raise AreaError(f"{master.getName()}/{mterm.getName()} on {net.getName()} is not in {path}")
            pin_gate, pin_diffusion = pins[mterm.getName()]

            # Stop on a database made with other antenna figures than the kit's
            if (master.getName(), mterm.getName()) not in checked:
                checked.add((master.getName(), mterm.getName()))
                held = database_areas(mterm)
                if abs(held[0] - pin_gate) > 1e-6 or abs(held[1] - pin_diffusion) > 1e-6:
                    raise AreaError(f"{master.getName()}/{mterm.getName()}: the database holds gate {held[0]:g} and "
                                    f"diffusion {held[1]:g} um2, the kit's LEF {pin_gate:g} and {pin_diffusion:g}")

            # An input without gate area would hide its gate, unless it is a diode's
            if mterm.getIoType() == "INPUT" and pin_gate == 0.0 and master.getType() != "CORE_ANTENNACELL":
                raise AreaError(f"{master.getName()}/{mterm.getName()} on {net.getName()} has no ANTENNAGATEAREA in {path}")
            if pin_gate > 0.0:
                gate += pin_gate
                gates += 1
            if pin_diffusion > 0.0:
                diffusion += pin_diffusion
                diffusions += 1
        areas[bterm.getName()] = (gate, diffusion, gates, diffusions)
    return areas


def write_lef(source, target, areas):
    """Copy an abstract LEF with each signal pin's areas after its USE line, and return the pins written."""
    if not os.path.isfile(source):
        raise AreaError(f"missing {source}")
    lines = open(source).read().splitlines()
    output = []
    written = set()
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            layer = None
            for ahead in lines[number + 1:]:
                if ahead.split()[:1] == ["LAYER"]:
                    layer = ahead.split()[1]
                    break
                if ahead.split()[:1] == ["END"]:
                    break
        elif words[:2] == ["END", pin]:
            pin = None

        # Drop the areas of an earlier run, so that a copy can be written again
        if pin and words[:1] and words[0].startswith("ANTENNA"):
            continue
        output.append(line)
        if pin and words[:1] == ["USE"] and words[1] in ("SIGNAL", "CLOCK"):
            if pin not in areas:
                raise AreaError(f"{source}: pin {pin} is not a signal pin of the database")
            if layer is None:
                raise AreaError(f"{source}: pin {pin} has no layer")
            gate, diffusion = areas[pin][:2]
            indent = re.match(r"\s*", line).group(0)
            if diffusion > 0.0:
                output.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
            if gate > 0.0:
                output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                output.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            written.add(pin)
    missing = sorted(set(areas) - written)
    if missing:
        raise AreaError(f"{source}: no signal pin {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    temporary = target + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, target)
    return written


def main():
    if len(sys.argv) != 4:
        raise AreaError("usage: antenna_areas.py DATABASE ABSTRACT_LEF OUTPUT_LEF")
    database_path, source, target = sys.argv[1:]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(kit):
        raise AreaError(f"no kit at {kit} (PDK_ROOT)")

    # Read the partition
    if not os.path.isfile(database_path):
        raise AreaError(f"missing {database_path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None:
        raise AreaError(f"cannot read {database_path}")
    block = database.getChip().getBlock()
    say(f"read {block.getName()} from {database_path}")

    # Sum the gates and diffusions behind each pin
    areas = pin_areas(block, kit)
    directions = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}
    for name in sorted(areas):
        gate, diffusion, gates, diffusions = areas[name]
        say(f"{name} {directions[name].lower()}: gate {gate:.4f} um2 ({gates} pins), "
            f"diffusion {diffusion:.4f} um2 ({diffusions} pins)")

    # Write the abstract's copy
    written = write_lef(source, target, areas)
    by_direction = collections.defaultdict(list)
    for name in written:
        by_direction[directions[name]].append(areas[name])
    for direction, values in sorted(by_direction.items()):
        say(f"{len(values)} {direction.lower()} pins, gate {min(v[0] for v in values):.4f} to "
            f"{max(v[0] for v in values):.4f} um2, diffusion {min(v[1] for v in values):.4f} to "
            f"{max(v[1] for v in values):.4f} um2, {sum(1 for v in values if v[0] == 0.0)} without a gate")
    say(f"wrote {len(written)} pins into {target}")


if __name__ == "__main__":
    try:
        main()
    except (AreaError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
