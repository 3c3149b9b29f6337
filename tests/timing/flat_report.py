#!/usr/bin/env python3
# Figures and verdict of the flat timing runs
"""Usage: flat_report.py BUILD "MODES" "CORNERS" [SIGNOFF_TIMING_DIR]"""

import os
import sys

SIDES = {"max": "setup", "min": "hold"}
# Partition instances, as run_flat.sh finds them in the chip's netlist
PARTITIONS = os.environ.get("FLAT_PARTITIONS", "g_channel[0].u_channel g_channel[1].u_channel g_channel[2].u_channel").split()
# Mode in which FLAT_VIEWS_BOUND (ns) holds the views to flat timing at every partition pin
BOUND_MODE = "func"
PLACES = {"chip": "chip", "same": "inside a partition", "into": "chip to partition",
          "out": "partition to chip", "across": "partition to partition"}
problems = []
missing_reports = []


def problem(text):
    problems.append(text)
    print(f"flat_timing: {text}")


def place(name):
    for instance in PARTITIONS:
        if name.startswith(instance + "/"):
            return instance
    return "chip"


def read_facts(path):
    """Endpoints, partition pins, registers and references of one session."""
    facts = {"end": {"max": {}, "min": {}}, "pin": {}, "register": [], "reference": None, "done": False}
    if not os.path.isfile(path):
        problem(f"missing {path}")
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "end":
                    side, role, slack, endpoint, startpoint = words[1], words[2], float(words[3]), words[4], words[5]
                    ends = facts["end"][side]
                    if endpoint not in ends or slack < ends[endpoint][0]:
                        ends[endpoint] = (slack, role, startpoint)
                elif words[0] == "pin":
                    instance, port, direction, setup, hold = words[1:6]
                    facts["pin"][(instance, port)] = (direction, value(setup), value(hold))
                elif words[0] == "register":
                    group, clock, pin, early, late = words[1:6]
                    facts["register"].append((group, clock, pin, float(early), float(late)))
                elif words[0] == "reference":
                    facts["reference"] = words[2]
                elif words[0] == "annotation":
                    if words[1] != "0" or words[2] != "0":
                        problem(f"{path}: nets without parasitics")
                elif words[0] == "done":
                    facts["done"] = True
                else:
                    raise ValueError(words[0])
            except (ValueError, IndexError, KeyError):
                problem(f"{path}:{number}: cannot read the line")
                return None
    if not facts["done"]:
        problem(f"{path}: the session did not finish")
        return None
    return facts


def value(text):
    return None if text == "-" else float(text)


def read_signoff(path):
    """Sign-off's worst slack per endpoint and per startpoint, from its facts file."""
    found = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        if path not in missing_reports:
            missing_reports.append(path)
            print(f"flat_timing: no sign-off report {path}, so its column stays empty")
        return None
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) < 7:
                continue
            side, slack = words[1], float(words[4])
            for name in (words[5], words[6]):
                if name not in found[side] or slack < found[side][name]:
                    found[side][name] = slack
    return found


def summary(ends):
    worst = min(ends.items(), key=lambda item: item[1][0])
    negative = [slack for slack, _, _ in ends.values() if slack < 0]
    return worst, sum(negative), len(ends), len(negative)


def figure(number):
    return "-" if number is None else f"{number:+.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def views_bound(sessions, modes, corners):
    """Flat less views slack at every partition pin against FLAT_VIEWS_BOUND, one check per pin class."""
    # Read the bound, if any
    bound = os.environ.get("FLAT_VIEWS_BOUND", "")
    if not bound:
        return []
    try:
        limit = float(bound)
    except ValueError:
        problem(f"FLAT_VIEWS_BOUND={bound} is not a number of ns")
        return []
    if BOUND_MODE not in modes:
        problem(f"FLAT_VIEWS_BOUND is set, but the {BOUND_MODE} mode is not timed")
    print(f"Views against flat timing at each partition pin (ns): in {BOUND_MODE} mode no pin may be more than "
          f"{limit:.3f} ns optimistic")
    print("  A pin timed on one side only counts as beyond the bound, since it went unchecked.")
    checks = []
    rows = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            views = sessions[(mode, corner, "views")]
            if flat is None or views is None:
                if mode == BOUND_MODE:
                    checks.append((False, f"views against flat in {mode} at {corner}: a session is missing"))
                continue
            # Compare every pin of each class
            worst = {}
            for direction, label in (("input", "into"), ("output", "out of")):
                for side, word in SIDES.items():
                    index = 1 if side == "max" else 2
                    compared = []
                    single = []
                    for key in sorted(set(flat["pin"]) | set(views["pin"])):
                        entries = [level["pin"].get(key) for level in (flat, views)]
                        if any(entry is not None and entry[0] != direction for entry in entries):
                            continue
                        slacks = [entry[index] if entry else None for entry in entries]
                        if slacks[0] is None and slacks[1] is None:
                            continue
                        if None in slacks:
                            single.append("/".join(key))
                            continue
                        compared.append((slacks[0] - slacks[1], "/".join(key)))
                        port = key[1]
                        if port not in worst or compared[-1][0] < worst[port][0]:
                            worst[port] = (compared[-1][0], compared[-1][1], word)
                    beyond = [entry for entry in compared if entry[0] < -limit]
                    least = min(compared) if compared else None
                    judged = "checked" if mode == BOUND_MODE else "stated"
                    rows.append([mode, corner, label, word, len(compared), figure(least[0]) if least else "-",
                                 least[1] if least else "-", len(beyond), len(single), judged])
                    if mode != BOUND_MODE:
                        continue
                    text = f"views against flat in {mode} at {corner}, {label} partitions, {word}"
                    passed = bool(compared) and not beyond and not single
                    if not compared:
                        text += ": no pin compared"
                    elif beyond:
                        text += f": {len(beyond)} pins more than {limit:.3f} ns optimistic, worst {least[0]:+.3f} at {least[1]}"
                    if single:
                        text += f"; {len(single)} pins timed on one side only ({', '.join(single[:3])})"
                    checks.append((passed, text))
            # State the most optimistic port of a mode outside the bound, and the next one
            if mode != BOUND_MODE and worst:
                ranked = sorted(worst.items(), key=lambda item: item[1][0])
                port, (difference, pin, word) = ranked[0]
                others = ranked[1][1] if len(ranked) > 1 else None
                rest = f", every other port at least {others[0]:+.3f} ({others[1]}, {others[2]})" if others else ""
                print(f"flat_timing: {mode} at {corner}: views at most {-min(difference, 0):.3f} ns optimistic, at "
                      f"{pin} ({word}){rest}")
    table(["mode", "corner", "paths", "side", "pins", "least difference", "at pin", "beyond bound", "one side only",
           "bound"], rows)
    print()
    return checks


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[-1])
        print("flat_timing: FAIL")
        return 1
    build = argv[1]
    modes = argv[2].split()
    corners = argv[3].split()
    signoff_dir = argv[4] if len(argv) > 4 else ""

    # Read every session
    sessions = {}
    for corner in corners:
        for mode in modes:
            for level in ("flat", "views"):
                sessions[(mode, corner, level)] = read_facts(os.path.join(build, corner, mode, level, "facts.tsv"))
    if os.path.isfile(os.path.join(build, "inputs.txt")):
        print("Inputs")
        for line in open(os.path.join(build, "inputs.txt")):
            print("  " + line.rstrip())
        print()

    # Report the worst slack of each run
    print("Worst slack per mode and corner (ns); flat, then the chip with the partition views, then sign-off")
    rows = []
    verdict = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            views = sessions[(mode, corner, "views")]
            signoff = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv")) if signoff_dir else None
            for side, word in SIDES.items():
                if flat is None or not flat["end"][side]:
                    problem(f"no {word} endpoints in the flat run of {mode} at {corner}")
                    continue
                (endpoint, (slack, role, startpoint)), tns, count, failing = summary(flat["end"][side])
                view_worst = summary(views["end"][side])[0][1][0] if views and views["end"][side] else None
                signoff_worst = min(signoff[side].values()) if signoff and signoff[side] else None
                rows.append([mode, corner, word, figure(slack), f"{tns:.3f}", count, failing, figure(view_worst),
                             figure(signoff_worst), role, startpoint, endpoint])
                verdict.append((mode, corner, word, slack))
    table(["mode", "corner", "side", "flat", "TNS", "endpoints", "failing", "views", "sign-off", "check",
           "startpoint", "endpoint"], rows)
    print()

    # Report worst slack by the levels a path joins
    print("Flat worst slack by the levels that a path joins (ns)")
    rows = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            if flat is None:
                continue
            for side, word in SIDES.items():
                worst = {}
                for endpoint, (slack, _, startpoint) in flat["end"][side].items():
                    start, end = place(startpoint), place(endpoint)
                    if start == "chip" and end == "chip":
                        key = "chip"
                    elif start == end:
                        key = "same"
                    elif start == "chip":
                        key = "into"
                    elif end == "chip":
                        key = "out"
                    else:
                        key = "across"
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, startpoint, endpoint)
                for key, label in PLACES.items():
                    if key in worst:
                        slack, startpoint, endpoint = worst[key]
                        rows.append([mode, corner, word, label, figure(slack), startpoint, endpoint])
    table(["mode", "corner", "side", "path", "worst", "startpoint", "endpoint"], rows)
    print()

    # Compare partition pin paths with the views
    print("Paths through the partition pins (ns): worst flat slack, and flat less the views' slack at the same pin")
    print("  A negative difference is margin that the views claim and the flat design does not have.")
    rows = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            views = sessions[(mode, corner, "views")]
            if flat is None or views is None:
                continue
            signoff = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv")) if signoff_dir else None
            for direction, label in (("input", "into"), ("output", "out of")):
                for side, word in SIDES.items():
                    index = 1 if side == "max" else 2
                    pairs = []
                    for key, entry in flat["pin"].items():
                        if entry[0] != direction or entry[index] is None:
                            continue
                        other = views["pin"].get(key)
                        view_slack = other[index] if other else None
                        pairs.append((entry[index], view_slack, key))
                    if not pairs:
                        continue
                    worst = min(pairs)
                    differences = [(slack - view, slack, view, key) for slack, view, key in pairs if view is not None]
                    least = min(differences) if differences else None
                    most = max(differences) if differences else None
                    pin = "/".join(worst[2])
                    signed = signoff[side].get(pin) if signoff else None
                    rows.append([mode, corner, label, word, figure(worst[0]), figure(worst[1]), figure(signed), pin,
                                 figure(least[0]) if least else "-", "/".join(least[3]) if least else "-",
                                 figure(most[0]) if most else "-"])
    table(["mode", "corner", "paths", "side", "flat", "views", "sign-off", "worst pin", "least difference",
           "at pin", "most"], rows)
    print()
    view_checks = views_bound(sessions, modes, corners)

    # Report port register clock insertion
    print("Clock insertion delay of the port registers, flat (ns): early and late arrival, spread of the means")
    rows = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            if flat is None:
                continue
            groups = {}
            for group, clock, pin, early, late in flat["register"]:
                groups.setdefault((group, clock), []).append((early, late, pin))
            for (group, clock), registers in sorted(groups.items()):
                means = [(early + late) / 2 for early, late, _ in registers]
                average = sum(means) / len(means)
                rows.append([mode, corner, group, clock, len(registers), f"{min(r[0] for r in registers):.3f}",
                             f"{max(r[1] for r in registers):.3f}", f"{average:.3f}", f"{max(means) - min(means):.3f}",
                             f"{max(abs(mean - average) for mean in means):.3f}"])
    table(["mode", "corner", "registers", "clock", "count", "early", "late", "mean", "skew", "off mean"], rows)
    print()

    # Report clock arrival across partition boundaries
    print("Mean core clock arrival at the registers on both sides of each partition boundary, flat (ns)")
    rows = []
    for mode in modes:
        for corner in corners:
            flat = sessions[(mode, corner, "flat")]
            if flat is None:
                continue
            means = {}
            for group, clock, pin, early, late in flat["register"]:
                if clock == "core":
                    means.setdefault(group, []).append((early + late) / 2)
            means = {group: sum(values) / len(values) for group, values in means.items()}
            for instance in PARTITIONS:
                names = [f"{instance} {part}" for part in ("clock pin", "chip launch", "inputs", "outputs", "chip capture")]
                if not all(name in means for name in names):
                    problem(f"missing register groups of {instance} in {mode} at {corner}")
                    continue
                pin, launch, inputs, outputs, capture = (means[name] for name in names)
                rows.append([mode, corner, instance, f"{pin:.3f}", f"{launch:.3f}", f"{inputs:.3f}", f"{inputs - launch:+.3f}",
                             f"{outputs:.3f}", f"{capture:.3f}", f"{capture - outputs:+.3f}"])
    table(["mode", "corner", "partition", "clock pin", "chip launch", "partition inputs", "later by",
           "partition outputs", "chip capture", "later by"], rows)
    print()

    # Judge the flat runs
    failed = [f"flat {word} {slack:+.3f} ns in {mode} at {corner}" for mode, corner, word, slack in verdict if slack < 0]
    expected = len(modes) * len(corners) * len(SIDES)
    if len(verdict) != expected:
        problem(f"{len(verdict)} of {expected} flat figures found")
    failed += [text for passed, text in view_checks if not passed]
    for text in failed:
        print(f"flat_timing: {text}")
    checks = len(verdict) + len(view_checks)
    print(f"flat_timing: {checks - len(failed)} passed, {len(failed) + len(problems)} failed")
    if failed or problems:
        print("flat_timing: FAIL")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
