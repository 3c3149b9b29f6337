"""Fan-in cones of a functional ECO"""

import argparse
import json
import os
import random
import re
import subprocess
import sys

import odb

# Yosys names a flip-flop after its output wire and appends the cell type it inferred
# ($_DFFE_PN0P_), which can change with the logic in front of it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Liberty's fanout limit of the kit's cells
MAX_FANOUT = 8

# Random patterns that find the routed net of a patched net's function, ahead of its proof
PATTERNS = 256
MASK = (1 << PATTERNS) - 1
DRAWS = 20


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def flat_name(name, plain=False):
    name = "_".join(part.strip("_") for part in re.split(r"[/.]", name.replace("\\", "")))
    return re.sub(r"[][]", "_", name) if plain else name


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


def is_logic(inst):
    master = inst.getMaster()
    return not master.isSequential() and not master.isBlock() and master.getType() == "CORE"


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


class Table:
    """Numbers of signature keys, shared by both netlists so that their signatures compare"""

    def __init__(self):
        self.numbers = {}
        self.keys = []

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.keys)
            self.keys.append(key)
        return self.numbers[key]


class Netlist:
    """Structural signatures of a netlist's nets

    Two nets with the same signature compute the same function of the same registers, macro outputs
    and input ports."""

    def __init__(self, block, table, aliases=None):
        self.block = block
        self.table = table
        self.aliases = aliases or {}
        self.signatures = {}
        self.registers = {}
        for inst in block.getInsts():
            if not is_logic(inst):
                self.registers[self.register_key(inst.getName())] = inst

    def register_key(self, name):
        name = register_name(name)
        return self.aliases.get(name, name)

    def signature(self, net):
        # Walk the cone without recursion, since logic can be hundreds of gates deep
        if net is None:
            return self.table.number(("open",))
        stack = [net]
        expanded = set()
        while stack:
            top = stack[-1]
            name = top.getName()
            if name in self.signatures:
                stack.pop()
                continue
            driver = driver_of(top)
            if driver is None:
                key = ("undriven",)
            elif isinstance(driver, odb.dbBTerm):
                key = ("port", driver.getName())
            elif not is_logic(driver.getInst()):
                key = ("register", self.register_key(driver.getInst().getName()), driver.getMTerm().getName())
            else:
                pending = [iterm.getNet() for iterm in signal_iterms(driver.getInst(), "INPUT")
                           if iterm.getNet() is not None and iterm.getNet().getName() not in self.signatures]
                if pending:
                    if name in expanded or any(pin.getName() in expanded for pin in pending):
                        raise SystemExit(f"eco_cones: combinational loop through {name}")
                    expanded.add(name)
                    stack.extend(pending)
                    continue
                inputs = tuple(sorted((iterm.getMTerm().getName(), self.signature(iterm.getNet()))
                                      for iterm in signal_iterms(driver.getInst(), "INPUT")))
                key = ("logic", driver.getInst().getMaster().getName(), driver.getMTerm().getName(), inputs)
            self.signatures[name] = self.table.number(key)
            expanded.discard(name)
            stack.pop()
        return self.signatures[net.getName()]

    def write_cones(self, sinks, module, path, extra_inputs=()):
        """Write the logic in front of the given inputs as a module with the cut nets as ports

        Register, macro and port nets become inputs named by their signature key, and the given
        inputs become outputs, so that two netlists' modules can be compared by name."""
        return self.write_labelled([(":".join(sink), self.sink_net(sink)) for sink in sinks], module, path,
                                   extra_inputs)

    def write_labelled(self, items, module, path, extra_inputs=()):
        """Write the logic in front of the given nets, each output named by its label

        The module also takes the extra inputs, so that two modules can share one set of ports."""
        names = {}
        inputs = set()
        cells = {}

        def net_name(net):
            key = self.table.keys[self.signature(net)]
            if key[0] != "logic":
                name = "\\" + ":".join(str(part) for part in key).replace("\\", "") + " "
                inputs.add(name)
                return name
            return names.setdefault(net.getName(), f"{module}_net{len(names)}")

        outputs = []
        for label, net in items:
            output = "\\sink:" + label.replace("\\", "") + " "
            outputs.append(output)
            stack = [net] if net is not None else []
            if net is None:
                cells[output] = f"  assign {output} = 1'b0;"
            else:
                cells[output] = f"  assign {output} = {net_name(net)};"
            while stack:
                net = stack.pop()
                driver = driver_of(net)
                if driver is None or isinstance(driver, odb.dbBTerm) or not is_logic(driver.getInst()):
                    continue
                inst = driver.getInst()
                if inst.getName() in cells:
                    continue
                pins = []
                for iterm in signal_iterms(inst, "INPUT") + signal_iterms(inst, "OUTPUT"):
                    if iterm.getNet() is not None:
                        pins.append(f".{iterm.getMTerm().getName()}({net_name(iterm.getNet())})")
                        if iterm.getIoType() == "INPUT":
                            stack.append(iterm.getNet())
                cells[inst.getName()] = f"  {inst.getMaster().getName()} {module}_cell{len(cells)} ({', '.join(pins)});"
        inputs |= set(extra_inputs)
        with open(path, "w") as handle:
            ports = sorted(inputs) + outputs
            handle.write(f"module {module} (" + ", ".join(ports) + ");\n")
            for name in sorted(inputs):
                handle.write(f"  input {name};\n")
            for name in outputs:
                handle.write(f"  output {name};\n")
            for name in names.values():
                handle.write(f"  wire {name};\n")
            for line in cells.values():
                handle.write(line + "\n")
            handle.write("endmodule\n")
        return inputs

    def sink_net(self, sink):
        if sink[0] == "port":
            return self.block.findBTerm(sink[1]).getNet()
        return self.registers[sink[0]].findITerm(sink[1]).getNet()

    def sinks(self):
        """Signature of every register, macro and output port input"""
        result = {}
        for name, inst in self.registers.items():
            for iterm in signal_iterms(inst, "INPUT"):
                result[(name, iterm.getMTerm().getName())] = self.signature(iterm.getNet())
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                result[("port", bterm.getName())] = self.signature(bterm.getNet())
        return result


def compare_registers(old, new, allow_new=False):
    """Check that both netlists have the same registers, macros and ports, or new registers only"""
    failures = []
    for name in sorted(set(old.registers) ^ set(new.registers)):
        side = "frozen" if name in old.registers else "patched"
        if side == "patched" and allow_new and new.registers[name].getMaster().isSequential():
            continue
        failures.append(f"register or macro {name} only in the {side} netlist")
    renamed = [name for name in old.registers if name in new.registers
               and old.registers[name].getName() != new.registers[name].getName()]
    old_ports = {bterm.getName() for bterm in old.block.getBTerms()}
    new_ports = {bterm.getName() for bterm in new.block.getBTerms()}
    for name in sorted(old_ports ^ new_ports):
        failures.append(f"port {name} only in the {'frozen' if name in old_ports else 'patched'} netlist")
    print(f"eco_cones: {len(old.registers)} registers and macros in the frozen netlist, "
          f"{len(new.registers)} in the patched one, {len(renamed)} with another inferred type")
    for name in renamed:
        print(f"eco_cones:   {old.registers[name].getName()} is {new.registers[name].getName()}")
    return failures


def liberty_functions(path):
    """Output functions of the library's cells as Python expressions over their input pins"""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if text in ("0", "1"):
                    expression = "0" if text == "0" else "MASK"
                else:
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", cell, "eval")
    return functions


class Simulator:
    """Values of a netlist's nets on random patterns of its registers, macros and ports

    Each cut net takes patterns drawn from its signature key, so that both netlists see the same
    patterns on the same register."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            name = top.getName()
            if name in self.values:
                stack.pop()
                continue
            driver = driver_of(top)
            key = self.netlist.table.keys[self.netlist.signature(top)]
            if key[0] != "logic":
                self.values[name] = random.Random(repr(key)).getrandbits(PATTERNS)
                stack.pop()
                continue
            inst = driver.getInst()
            pending = [iterm.getNet() for iterm in signal_iterms(inst, "INPUT")
                       if iterm.getNet() is not None and iterm.getNet().getName() not in self.values]
            if pending:
                stack.extend(pending)
                continue
            pins = {"MASK": MASK}
            for iterm in signal_iterms(inst, "INPUT"):
                pins[iterm.getMTerm().getName()] = self.values[iterm.getNet().getName()] if iterm.getNet() else 0
            function = self.functions.get(inst.getMaster().getName(), {}).get(driver.getMTerm().getName())
            if function is None:
                raise SystemExit(f"eco_cones: no Liberty function for {inst.getMaster().getName()}/{driver.getMTerm().getName()}")
            self.values[name] = eval(function, {}, pins)
            stack.pop()
        return self.values[net.getName()]


class Plan:
    """New cells and nets that rebuild the changed cones in the routed database"""

    def __init__(self, old, new, routed, simulators=None, rejected=(), prefix="eco_", plain=False,
                 scan_handoff=False, new_registers=()):
        self.prefix = prefix
        self.new_registers = set(new_registers)
        self.register_cells = {}
        self.clocks = []
        self.plain = plain
        self.scan_handoff = scan_handoff
        self.handoffs = []
        self.old = old
        self.new = new
        self.routed = routed
        self.by_signature = {}
        self.by_value = {}
        self.simulators = simulators
        self.rejected = set(rejected)
        self.matched = {}
        if simulators is None:
            for net in old.block.getNets():
                if not net.getSigType() in ("POWER", "GROUND"):
                    self.by_signature.setdefault(old.signature(net), []).append(net.getName())
        else:
            # Index the routed nets by their values, and reuse one only after its proof
            routed_simulator = simulators[1]
            for net in routed.getNets():
                if net.getSigType() in ("POWER", "GROUND", "CLOCK") or driver_of(net) is None:
                    continue
                value = routed_simulator.value(net)
                if value not in (0, MASK):
                    self.by_value.setdefault(value, []).append(net.getName())
        self.resolved = {}
        self.cells = {}
        self.nets = []
        self.reused = set()
        self.registers_read = set()

    def routed_net(self, key):
        """Net of the routed database that carries the function of a signature key"""
        if key[0] == "port":
            bterm = self.routed.findBTerm(key[1])
            return bterm.getNet().getName() if bterm and bterm.getNet() else None
        if key[0] == "register" and key[1] in self.new_registers:
            return self.add_register(key[1], key[2])
        if key[0] == "register":
            inst = self.old.registers.get(key[1])
            routed_inst = self.routed.findInst(inst.getName()) if inst else None
            iterm = routed_inst.findITerm(key[2]) if routed_inst else None
            if iterm is None or iterm.getNet() is None:
                return None
            self.registers_read.add(key[1])
            return iterm.getNet().getName()
        return None

    def resolve(self, net):
        """Name of the routed net that gives a net of the patched netlist, adding cells as needed"""
        name = net.getName()
        if name in self.resolved:
            return self.resolved[name]
        signature = self.new.signature(net)
        key = self.new.table.keys[signature]
        result = self.routed_net(key)
        if result is None and key[0] == "logic" and key[3] and self.simulators is not None:
            candidates = self.by_value.get(self.simulators[0].value(net), []) if name not in self.rejected else []
            if candidates:
                result = candidates[0]
                self.reused.add(result)
                self.matched[name] = result
        if result is None and key[0] == "logic" and key[3] and self.simulators is None:
            # Reuse a frozen net of the same function, unless it is a clock
            for candidate in self.by_signature.get(signature, []):
                routed = self.routed.findNet(candidate)
                if routed is not None and routed.getSigType() != "CLOCK" and driver_of(routed) is not None:
                    result = candidate
                    self.reused.add(candidate)
                    break
        if result is None and key[0] in ("port", "register"):
            raise SystemExit(f"eco_cones: {key[0]} {key[1]} of the patched cone is not in the routed database")
        if result is None and key[0] == "undriven":
            raise SystemExit(f"eco_cones: undriven net {name} in the patched cone")
        if result is None:
            result = self.add_cell(driver_of(net), name)
        self.resolved[name] = result
        return result

    def add_cell(self, driver, net_name):
        inst = driver.getInst()
        cell = self.prefix + flat_name(inst.getName(), self.plain)
        output = self.prefix + "net_" + flat_name(net_name, self.plain)
        if self.routed.findInst(cell) or self.routed.findNet(output):
            raise SystemExit(f"eco_cones: {cell} or {output} already in the routed database")
        self.nets.append(output)
        pins = self.cells.setdefault(cell, [inst.getMaster().getName(), {}])[1]
        pins[driver.getMTerm().getName()] = output
        self.resolved[net_name] = output
        for iterm in signal_iterms(inst, "INPUT"):
            pins[iterm.getMTerm().getName()] = self.resolve(iterm.getNet())
        return output

    def add_register(self, name, pin=None):
        """Output net of a register that only the patched netlist has, adding the register

        Its clock pin stays open in the plan: the ECO gives new registers leaf buffers of their own,
        fed from the tree of a frozen register on the same clock, which the plan names."""
        if name not in self.register_cells:
            inst = self.new.registers[name]
            cell = self.prefix + flat_name(register_name(inst.getName()), self.plain)
            if self.routed.findInst(cell):
                raise SystemExit(f"eco_cones: {cell} already in the routed database")
            pins = self.cells.setdefault(cell, [inst.getMaster().getName(), {}])[1]
            outputs = {}
            for iterm in signal_iterms(inst, "OUTPUT"):
                if iterm.getNet() is not None:
                    output = self.prefix + "net_" + flat_name(f"{register_name(inst.getName())}/{iterm.getMTerm().getName()}", self.plain)
                    pins[iterm.getMTerm().getName()] = output
                    outputs[iterm.getMTerm().getName()] = output
                    self.nets.append(output)
                    self.resolved[iterm.getNet().getName()] = output
            self.register_cells[name] = (cell, outputs)
            for iterm in signal_iterms(inst, "INPUT"):
                if iterm.getNet() is None:
                    continue
                if iterm.getMTerm().getSigType() == "CLOCK":
                    self.clocks.append((cell, self.clock_reference(name, iterm.getNet())))
                else:
                    pins[iterm.getMTerm().getName()] = self.resolve(iterm.getNet())
        cell, outputs = self.register_cells[name]
        if pin is None:
            return None
        if pin not in outputs:
            raise SystemExit(f"eco_cones: new register {name} has no output {pin}")
        return outputs[pin]

    def clock_reference(self, name, clock):
        """Routed name of a frozen register on the same clock as a new register, one that its cone reads if any"""
        signature = self.new.signature(clock)
        same = []
        for other, inst in sorted(self.new.registers.items()):
            if other in self.new_registers or other not in self.old.registers or not inst.getMaster().isSequential():
                continue
            other_clock = [iterm.getNet() for iterm in signal_iterms(inst, "INPUT")
                           if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None]
            if other_clock and self.new.signature(other_clock[0]) == signature:
                same.append(other)
        if not same:
            raise SystemExit(f"eco_cones: no frozen register shares the clock of new register {name}")
        read = set()
        stack = [iterm.getNet() for iterm in signal_iterms(self.new.registers[name], "INPUT")
                 if iterm.getNet() is not None and iterm.getMTerm().getSigType() != "CLOCK"]
        seen = set()
        while stack:
            net = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            driver = driver_of(net)
            if driver is None or isinstance(driver, odb.dbBTerm):
                continue
            if not is_logic(driver.getInst()):
                read.add(self.new.register_key(driver.getInst().getName()))
                continue
            stack.extend(iterm.getNet() for iterm in signal_iterms(driver.getInst(), "INPUT") if iterm.getNet() is not None)
        chosen = next((other for other in same if other in read), same[0])
        routed = self.routed.findInst(self.old.registers[chosen].getName())
        if routed is None:
            raise SystemExit(f"eco_cones: clock reference {chosen} is not in the routed database")
        return routed.getName()

    def tap_crowded_nets(self, limit):
        """Give the new loads of a frozen net a buffer of their own where they would exceed the fanout limit

        Frozen nets stay out of the timing repair, so their fanout is settled here. Loads of the old cones
        still count, which errs on the side of a buffer."""
        loads = {}
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net not in self.nets and self.is_input(master, pin):
                    loads.setdefault(net, []).append((cell, pin))
        for net, new_loads in sorted(loads.items()):
            routed = self.routed.findNet(net)
            frozen_loads = sum(1 for iterm in routed.getITerms() if iterm.getIoType() == "INPUT"
                               and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL")
            if frozen_loads + len(new_loads) <= limit:
                continue
            tap = self.prefix + "tap_" + flat_name(net, self.plain)
            tapped = self.prefix + "net_tap_" + flat_name(net, self.plain)
            self.cells[tap] = ["sg13g2_buf_2", {"A": net, "X": tapped}]
            self.nets.append(tapped)
            for cell, pin in new_loads:
                self.cells[cell][1][pin] = tapped

            # Split more new loads than the limit over taps behind the first, such as the new registers' reset
            if len(new_loads) > limit:
                groups = [new_loads[start:start + limit] for start in range(0, len(new_loads), limit)]
                for index, group in enumerate(groups):
                    branch = f"{tap}_{index}"
                    branched = f"{tapped}_{index}"
                    self.cells[branch] = ["sg13g2_buf_2", {"A": tapped, "X": branched}]
                    self.nets.append(branched)
                    for cell, pin in group:
                        self.cells[cell][1][pin] = branched
                print(f"eco_cones: {net}: {len(new_loads)} new loads split over {len(groups)} taps behind {tap}")
            print(f"eco_cones: {net} drives {frozen_loads} frozen loads, {len(new_loads)} new ones behind {tap}")
            # A net that already has as many loads as the limit would exceed it by the tap itself, so a
            # scan flip-flop's scan input, whose shift path has time to spare, moves behind the tap. A net
            # without one keeps its loads: its count holds the old cones' loads, which the ECO removes.
            if self.scan_handoff and frozen_loads >= limit:
                scan = [iterm for iterm in routed.getITerms() if iterm.getMTerm().getName() == "SCD"]
                if scan:
                    self.handoffs.append((scan[0].getInst().getName(), "SCD", routed.getName(), tapped))
                    print(f"eco_cones: {net}: the scan input of {scan[0].getInst().getName()} moves behind {tap}")
                else:
                    print(f"eco_cones: {net}: {frozen_loads} frozen loads and no scan input, none moves behind {tap}")

    def is_input(self, master, pin):
        return self.routed.getDb().findMaster(master).findMTerm(pin).getIoType() == "INPUT"

    def build(self, changed):
        sinks = []
        for name, pin in changed:
            if name == "port":
                raise SystemExit(f"eco_cones: output port {pin} changed, which this script does not rebuild")
            inst = self.routed.findInst(self.old.registers[name].getName())
            if inst is None or inst.findITerm(pin) is None:
                raise SystemExit(f"eco_cones: register {name} is not in the routed database")
            old_net = inst.findITerm(pin).getNet()
            new_net = self.new.registers[name].findITerm(pin).getNet()
            sinks.append((inst.getName(), pin, old_net.getName() if old_net else "-", self.resolve(new_net)))
        return sinks


def prove_matches(new, routed, pairs, liberty, folder):
    """Pairs of a patched net and a routed net that Yosys proves to compute the same function"""
    os.makedirs(folder, exist_ok=True)
    labels = [f"pair{index}" for index in range(len(pairs))]
    frozen_items = [(label, routed.block.findNet(pair[1])) for label, pair in zip(labels, pairs)]
    patched_items = [(label, new.block.findNet(pair[0])) for label, pair in zip(labels, pairs)]
    frozen_path = os.path.join(folder, "frozen_cones.v")
    patched_path = os.path.join(folder, "patched_cones.v")
    inputs = routed.write_labelled(frozen_items, "frozen", frozen_path)
    inputs |= new.write_labelled(patched_items, "patched", patched_path)
    routed.write_labelled(frozen_items, "frozen", frozen_path, inputs)
    new.write_labelled(patched_items, "patched", patched_path, inputs)
    outcome = run_equiv(liberty, folder)
    if len(outcome) != len(pairs):
        raise SystemExit(f"eco_cones: Yosys compared {len(outcome)} of {len(pairs)} matches, see {folder}/prove.log")
    return {pair for label, pair in zip(labels, pairs) if outcome.get(label, False)}


def prove_equal(old, new, sinks, liberty, folder):
    """Inputs of both netlists that Yosys proves to compute the same function of the same cut nets"""
    os.makedirs(folder, exist_ok=True)
    frozen_path = os.path.join(folder, "frozen_cones.v")
    patched_path = os.path.join(folder, "patched_cones.v")
    inputs = old.write_cones(sinks, "frozen", frozen_path)
    inputs |= new.write_cones(sinks, "patched", patched_path)

    # Give both modules the same ports, since a new register's output is an input of the patched one only
    old.write_cones(sinks, "frozen", frozen_path, inputs)
    new.write_cones(sinks, "patched", patched_path, inputs)
    outcome = run_equiv(liberty, folder)
    if len(outcome) != len(sinks):
        raise SystemExit(f"eco_cones: Yosys compared {len(outcome)} of {len(sinks)} inputs, see {folder}/prove.log")
    return {sink for sink in sinks if outcome.get(":".join(sink).replace("\\", ""), False)}


def run_equiv(liberty, folder):
    """Outcome of each output of the frozen and patched cone modules in the folder, by its label"""
    with open(os.path.join(folder, "prove.ys"), "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n"
                     "read_verilog frozen_cones.v patched_cones.v\n"
                     "hierarchy -check\n"
                     "flatten -wb\n"
                     "equiv_make frozen patched equiv\n"
                     "hierarchy -top equiv\n"
                     "equiv_simple\n"
                     "tee -o status.txt equiv_status\n"
                     "write_json equiv.json\n")
    result = os.path.join(folder, "equiv.json")
    if os.path.exists(result):
        os.remove(result)
    with open(os.path.join(folder, "prove.log"), "w") as log:
        subprocess.run(["yosys", "-s", "prove.ys"], cwd=folder, stdout=log, stderr=subprocess.STDOUT, check=True)

    # Read the outcome from the checking module
    # A proven $equiv cell has its gate side joined to its frozen side, an unproven one keeps two drivers.
    with open(result) as handle:
        module = json.load(handle)["modules"]["equiv"]
    bits = {}
    for name, netname in module["netnames"].items():
        if name.startswith("sink:"):
            bits[tuple(netname["bits"])] = name[len("sink:"):]
    outcome = {}
    for cell in module["cells"].values():
        if cell["type"] == "$equiv":
            output = bits.get(tuple(cell["connections"]["Y"]))
            if output is not None:
                outcome[output] = cell["connections"]["A"] == cell["connections"]["B"]
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of a functional ECO")
    parser.add_argument("frozen", help="synthesized frozen netlist (1_synth.odb)")
    parser.add_argument("patched", help="synthesized patched netlist (1_synth.odb)")
    parser.add_argument("--routed", help="routed frozen database (6_final.odb)")
    parser.add_argument("--plan", help="plan file to write")
    parser.add_argument("--list", action="store_true", help="list the changed registers, and write no plan")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty with functions")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--alias", action="append", default=[], metavar="PATCHED=FROZEN",
                        help="the register that synthesis kept for a group of equal registers in the patched "
                             "netlist, and the one that it kept for the same group in the frozen netlist")
    parser.add_argument("--prefix", default="eco_",
                        help="name prefix of the new cells and nets, which must start with eco_ and differ from an "
                             "earlier ECO's")
    parser.add_argument("--match-function", action="store_true",
                        help="reuse a routed net by its function, found on random patterns and then proved, for a "
                             "routed layout that another synthesis run than the frozen netlist's gave names to")
    parser.add_argument("--plain-names", action="store_true",
                        help="write the new cells' and nets' names without brackets, which sign-off's parasitics "
                             "check reads as unannotated")
    parser.add_argument("--new-registers", action="store_true",
                        help="allow registers that only the patched netlist has, and add them with their cones")
    parser.add_argument("--scan-handoff", action="store_true",
                        help="where a tap would put a frozen net over the fanout limit, move a scan input of the "
                             "net behind the tap")
    args = parser.parse_args(sys.argv[1:])

    table = Table()
    old = Netlist(load_block(args.frozen), table)
    aliases = dict(alias.split("=", 1) for alias in args.alias)
    new = Netlist(load_block(args.patched), table, aliases)

    # Compare the registers, macros and ports
    failures = compare_registers(old, new, args.new_registers)
    for failure in failures:
        print(f"eco_cones: FAIL {failure}")
    if failures:
        sys.exit(1)
    new_registers = sorted(name for name in new.registers if name not in old.registers)
    print(f"eco_cones: {len(new_registers)} registers only in the patched netlist")
    for name in new_registers:
        print(f"eco_cones:   new register {name}")

    # Find the inputs whose cone changed
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    candidates = sorted(sink for sink in new_sinks if new_sinks[sink] != old_sinks.get(sink)
                        and sink[0] not in new_registers)
    print(f"eco_cones: {len(candidates)} of {len(new_sinks)} register, macro and port inputs have a cone of "
          "another structure")

    # Keep those whose function changed
    # Synthesis maps a changed module afresh, so most cones of another structure still compute the same.
    equal = prove_equal(old, new, candidates, args.liberty, args.work) if candidates else set()
    changed = [sink for sink in candidates if sink not in equal]
    groups = {}
    for name, pin in changed:
        group = re.sub(r"\\\[\d+\\\]", "[*]", name)
        groups[(group, pin)] = groups.get((group, pin), 0) + 1
    print(f"eco_cones: {len(equal)} proven equal, {len(changed)} with a new function")
    for (group, pin), count in sorted(groups.items()):
        print(f"eco_cones:   {group}/{pin} x{count}")
    if args.list:
        return

    # Rebuild the changed cones in the routed database
    # A match by function is kept only once Yosys proves it, and the plan is drawn again, with a net
    # whose match failed built anew, until every match holds. The routed nets of one value are copies
    # of one function, so a failed match is not tried with another of them.
    routed = load_block(args.routed)
    simulators = None
    if args.match_function:
        functions = liberty_functions(args.liberty)
        routed_netlist = Netlist(routed, table)
        simulators = (Simulator(new, functions), Simulator(routed_netlist, functions))
    rejected = set()
    for attempt in range(1, DRAWS + 1):
        plan = Plan(old, new, routed, simulators, rejected, args.prefix, args.plain_names, args.scan_handoff,
                    new_registers)
        sinks = plan.build(changed)
        for name in new_registers:
            plan.add_register(name)
        if simulators is None or not plan.matched:
            break
        pairs = sorted(plan.matched.items())
        proven = prove_matches(new, routed_netlist, pairs, args.liberty, os.path.join(args.work, f"matches{attempt}"))
        failed = set(pairs) - proven
        print(f"eco_cones: draw {attempt}: {len(pairs)} routed nets matched by function, {len(proven)} proven")
        if not failed:
            break
        rejected |= {name for name, _ in failed}
    else:
        raise SystemExit(f"eco_cones: matches still unproven after {DRAWS} draws")
    plan.tap_crowded_nets(MAX_FANOUT)
    with open(args.plan, "w") as handle:
        handle.write("# Functional ECO plan from eco_cones.py\n")
        for cell, (master, pins) in sorted(plan.cells.items()):
            handle.write(f"cell {cell} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        for inst, pin, old_net, new_net in sinks + plan.handoffs:
            handle.write(f"sink {inst} {pin} {old_net} {new_net}\n")
        for cell, reference in plan.clocks:
            handle.write(f"clock {cell} {reference}\n")
    print(f"eco_cones: {len(plan.register_cells)} new registers, clocked like {sorted(set(r for _, r in plan.clocks))}")
    print(f"eco_cones: {len(plan.cells)} new cells, {len(plan.nets)} new nets, {len(plan.reused)} frozen nets "
          f"reused, {len(plan.registers_read)} registers read, {len(sinks)} inputs rewired; plan in {args.plan}")


main()
