#!/usr/bin/env python3
"""Spare cell pools of a routed layout: cells and area by kind, pool centres,
the farthest register from each kind, and the tie and open-output wiring."""
import argparse
import collections
import re
import sys

DEFAULT_MIX = "nand2=2,nor2=2,inv=2,buf=1,aoi21=1,oai21=1,aoi22=1,oai22=1,xor2=1,sdff=2,icg=1,hold=1"
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
TIES = ("TIELO", "TIEHI")
SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)_(\d+)$")
ORIENTATIONS = {"N": False, "S": False, "FN": False, "FS": False,
                "E": True, "W": True, "FE": True, "FW": True}


class LayoutError(Exception):
    pass


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lefs", required=True, help="file listing the LEF files, one path a line")
parser.add_argument("--lef", action="append", default=[], help="a further LEF file")
parser.add_argument("--max-distance", type=float, required=True,
                    help="largest allowed distance from a register to a pool with each kind (um)")
parser.add_argument("--mix", default=DEFAULT_MIX, help="cells every pool must hold, kind=count,...")
parser.add_argument("--allow-used", action="store_true",
                    help="list spare cells that a metal-only change wired up as used, not as faults")
parser.add_argument("--tsv", help="also write the table by kind to this file")
parser.add_argument("--revision-code", help="the code that the revision ties must give (0xNN), where the level has them")
parser.add_argument("--revision-distance", type=float, default=2.0,
                    help="largest distance between a revision bit's two ties (um)")
args = parser.parse_args()


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*([A-Za-z0-9]+)=(\d+)\s*", item)
        if not match:
            raise LayoutError(f"--mix: '{item}' is not kind=count")
        mix[match.group(1)] = int(match.group(2))
    return mix


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise LayoutError(f"{path}: {error.strerror}")
        macro = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "inputs": [], "outputs": [], "others": []}
                macros[words[1]] = macro
                macro_name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{path}:{number}: SIZE line not understood")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        group = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(pin["direction"], "others")
                        macro[group].append(pin["name"])
                    pin = None
                elif words[1] == macro_name:
                    macro = pin = None
    return macros


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")

    design = None
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = None
    tail = False

    # routing of a net is skipped once its connections are read
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                    statement = None
                continue

            if section == "NETS" and tail:
                if line.rstrip().endswith(";"):
                    tail = False
                    statement = None
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "END" and statement is None:
                if words[1:] != [section]:
                    raise LayoutError(f"{path}:{number}: '{line.strip()}' inside {section}")
                section = None
                continue
            for word in words:
                if statement is None:
                    if word != "-":
                        raise LayoutError(f"{path}:{number}: statement starts with '{word}' in {section}")
                    statement = []
                    continue
                if word == ";":
                    if section == "COMPONENTS":
                        add_component(components, statement, path, number)
                    else:
                        add_net(nets, statement, path, number)
                    statement = None
                    continue
                statement.append(word)
                if section == "NETS" and word == "+" and not tail:
                    add_net(nets, statement[:-1], path, number)
                    tail = True
                    break
            if tail and words[-1] == ";":
                tail = False
                statement = None

    if section is not None or statement is not None:
        raise LayoutError(f"{path}: ends inside {section}, the file is cut short")
    if design is None or units is None:
        raise LayoutError(f"{path}: no DESIGN or UNITS DISTANCE MICRONS line")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise LayoutError(f"{path}: no {name} section")
        if declared[name] != len(found):
            raise LayoutError(f"{path}: {name} declares {declared[name]} and holds {len(found)}")
    return design, units, components, nets


def add_component(components, words, path, number):
    if len(words) < 2:
        raise LayoutError(f"{path}:{number}: component without a master")
    name, master = words[0], words[1]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise LayoutError(f"{path}:{number}: placement of {name} not understood")
            if words[index + 5] not in ORIENTATIONS:
                raise LayoutError(f"{path}:{number}: orientation '{words[index + 5]}' of {name}")
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    components[name] = (master, place)


def add_net(nets, words, path, number):
    if not words:
        raise LayoutError(f"{path}:{number}: net without a name")
    name = words[0]
    pins = []
    rest = words[1:]
    if len(rest) % 4:
        raise LayoutError(f"{path}:{number}: connections of net {name} not understood")
    for index in range(0, len(rest), 4):
        opening, instance, pin, closing = rest[index:index + 4]
        if opening != "(" or closing != ")":
            raise LayoutError(f"{path}:{number}: connections of net {name} not understood")
        if instance != "PIN":
            pins.append((instance, pin))
    nets[name] = pins


def plain(name):
    return name.replace("\\", "")


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def check():
    faults = []
    mix = parse_mix(args.mix)

    # libraries
    try:
        lef_paths = [line.strip() for line in open(args.lefs) if line.strip()]
    except OSError as error:
        raise LayoutError(f"{args.lefs}: {error.strerror}")
    macros = read_lefs(lef_paths + args.lef)
    design, units, components, nets = read_def(args.def_file)

    def box(name):
        master, place = components[name]
        if place is None:
            raise LayoutError(f"{plain(name)} ({master}) is not placed")
        if master not in macros or macros[master]["size"] is None:
            raise LayoutError(f"{plain(name)}: no SIZE for {master} in the LEF files")
        width, height = macros[master]["size"]
        x, y, orientation = place
        if ORIENTATIONS[orientation]:
            width, height = height, width
        x, y = x / units, y / units
        return x, y, x + width, y + height

    # spare cells and registers
    spares = {}
    registers = []
    for name, (master, place) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                raise LayoutError(f"{plain(name)}: not of the form spare_<pool>_<kind>_<k>")
            spares[name] = (match.group(1), match.group(2), master)
        elif master.startswith(REGISTERS):
            registers.append(name)
    if not spares:
        faults.append(f"no spare cell (spare_*) in {args.def_file}")

    # kinds and pools
    kinds = collections.defaultdict(lambda: {"cells": 0, "masters": set(), "area": 0.0, "pools": set()})
    pools = collections.defaultdict(lambda: {"cells": 0, "kinds": collections.Counter(), "box": None})
    for name, (pool, kind, master) in spares.items():
        left, bottom, right, top = box(name)
        entry = kinds[kind]
        entry["cells"] += 1
        entry["masters"].add(master)
        entry["area"] += (right - left) * (top - bottom)
        entry["pools"].add(pool)
        entry = pools[pool]
        entry["cells"] += 1
        entry["kinds"][kind] += 1
        old = entry["box"] or (left, bottom, right, top)
        entry["box"] = (min(old[0], left), min(old[1], bottom), max(old[2], right), max(old[3], top))
    centres = {pool: ((entry["box"][0] + entry["box"][2]) / 2, (entry["box"][1] + entry["box"][3]) / 2)
               for pool, entry in pools.items()}

    for pool in sorted(pools):
        short = [f"{kind} {pools[pool]['kinds'][kind]}/{count}" for kind, count in mix.items()
                 if pools[pool]["kinds"][kind] < count]
        if short:
            faults.append(f"pool {pool} short of the mix: {', '.join(short)}")

    # farthest register from a pool of each kind; kinds that share their
    # pools share the search
    centred = []
    for name in registers:
        left, bottom, right, top = box(name)
        centred.append((name, (left + right) / 2, (bottom + top) / 2))
    if spares and not centred:
        faults.append("no register (SDF*, DFF*, DHL*, DLL*, ASYNC*) to measure from")
    searched = {}
    farthest = {}
    for kind, entry in kinds.items():
        key = frozenset(entry["pools"])
        if key not in searched and centred:
            worst = (-1.0, None, None)
            points = [(pool, centres[pool]) for pool in sorted(key)]
            for name, x, y in centred:
                distance, pool = min((abs(x - cx) + abs(y - cy), pool) for pool, (cx, cy) in points)
                if distance > worst[0]:
                    worst = (distance, name, pool)
            searched[key] = worst
        farthest[kind] = searched.get(key)
    for key, (distance, name, pool) in sorted(searched.items(), key=lambda item: -item[1][0]):
        if distance > args.max_distance:
            group = sorted(kind for kind in kinds if frozenset(kinds[kind]["pools"]) == key)
            faults.append(f"{' '.join(group)}: register {plain(name)} is {distance:.2f} um from pool {pool}, "
                          f"over {args.max_distance:g} um")

    # wiring: inputs on tie nets, outputs open
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def tie_driven(net):
        for instance, pin in nets[net]:
            master = components.get(instance, ("", None))[0]
            if master.startswith(TIES) and pin in macros.get(master, {}).get("outputs", ()):
                return True
        return False

    used = []
    for name in sorted(spares):
        pool, kind, master = spares[name]
        if master not in macros:
            raise LayoutError(f"{plain(name)}: no LEF macro {master}")
        pins = macros[master]
        if pins["others"]:
            raise LayoutError(f"{master}: pins {' '.join(pins['others'])} are neither input nor output")
        floating = [pin for pin in pins["inputs"] if (name, pin) not in pin_net]
        moved = [pin for pin in pins["inputs"]
                 if (name, pin) in pin_net and not tie_driven(pin_net[(name, pin)])]
        driving = [pin for pin in pins["outputs"] if (name, pin) in pin_net]
        if master.startswith(TIES):
            # a tie is used once a pin of a cell that is not spare hangs on it
            loads = [load for pin in driving for load in nets[pin_net[(name, pin)]]
                     if load[0] != name and not load[0].startswith("spare_")]
            if loads:
                used.append((name, f"ties {len(loads)} pins of other cells, "
                                   f"first {plain(loads[0][0])}/{loads[0][1]}"))
            continue
        if floating:
            faults.append(f"{plain(name)}: input {' '.join(floating)} on no net")
        elif driving and moved:
            used.append((name, f"inputs {' '.join(moved)} off the ties, output "
                               + " ".join(f"{pin} on {plain(pin_net[(name, pin)])}" for pin in driving)))
        elif driving:
            used.append((name, "output " + " ".join(f"{pin} on {plain(pin_net[(name, pin)])}" for pin in driving)
                         + ", every input tied"))
        elif moved:
            faults.append(f"{plain(name)}: input {' '.join(moved)} on a net no tie cell drives, output open")
    if not args.allow_used:
        for name, how in used:
            faults.append(f"{plain(name)}: wired up ({how})")

    # revision code: each bit a pair of ties of both polarities side by
    # side, one of them driving the bit's single load, the other open
    revision_lines = []
    if args.revision_code is not None:
        expected = int(args.revision_code, 16)
        code = 0
        for bit in range(8):
            pair = [f"revision_bit{bit}", f"revision_bit{bit}_other"]
            missing = [name for name in pair if name not in components]
            if missing:
                faults.append(f"revision bit {bit}: no cell {' '.join(missing)}")
                continue
            masters = [components[name][0] for name in pair]
            highs = [master.startswith("TIEHI") for master in masters]
            if not all(master.startswith(TIES) for master in masters) or highs[0] == highs[1]:
                faults.append(f"revision bit {bit}: {masters[0]} and {masters[1]} are not ties of both polarities")
                continue
            drivers = []
            for name, high in zip(pair, highs):
                outputs = [pin for pin in macros[components[name][0]]["outputs"] if (name, pin) in pin_net]
                for pin in outputs:
                    loads = [load for load in nets[pin_net[(name, pin)]] if load != (name, pin)]
                    drivers.append((name, high, loads))
            if len(drivers) != 1 or len(drivers[0][2]) != 1:
                faults.append(f"revision bit {bit}: {len(drivers)} of its ties drive a net, "
                              f"with {', '.join(str(len(d[2])) for d in drivers) or 'no'} loads; one tie with one load expected")
                continue
            name, high, loads = drivers[0]
            code |= high << bit
            (x0, y0, _, _), (x1, y1, _, _) = box(pair[0]), box(pair[1])
            gap = abs(x0 - x1) + abs(y0 - y1)
            if gap > args.revision_distance:
                faults.append(f"revision bit {bit}: its ties lie {gap:.2f} um apart, over {args.revision_distance:g} um")
            revision_lines.append(f"bit {bit}: {int(high)} from {name}, load {plain(loads[0][0])}/{loads[0][1]}, "
                                  f"ties {gap:.2f} um apart")
        if code != expected:
            faults.append(f"revision code 0x{code:02X}, not 0x{expected:02X}")
        revision_lines.insert(0, f"revision code 0x{code:02X} (expected 0x{expected:02X})")

    # report
    lines = [f"spare pools of {design} ({args.def_file})", ""]
    table = [("kind", "cells", "master", "area_um2", "pools", "farthest_um", "farthest_register", "nearest_pool")]
    for kind in sorted(kinds, key=lambda kind: (kind == "tie", kind)):
        entry = kinds[kind]
        worst = farthest.get(kind) or (None, None, None)
        table.append((kind, str(entry["cells"]), ",".join(sorted(entry["masters"])), f"{entry['area']:.3f}",
                      str(len(entry["pools"])), "-" if worst[0] is None else f"{worst[0]:.2f}",
                      "-" if worst[1] is None else plain(worst[1]), worst[2] or "-"))
    table.append(("total", str(sum(entry["cells"] for entry in kinds.values())), "-",
                  f"{sum(entry['area'] for entry in kinds.values()):.3f}", str(len(pools)), "-", "-", "-"))
    lines += aligned(table)

    lines += ["", f"registers measured: {len(centred)}, limit {args.max_distance:g} um", ""]
    pool_rows = [("pool", "cells", "centre_x_um", "centre_y_um", "width_um", "height_um")]
    for pool in sorted(pools):
        left, bottom, right, top = pools[pool]["box"]
        pool_rows.append((pool, str(pools[pool]["cells"]), f"{centres[pool][0]:.3f}", f"{centres[pool][1]:.3f}",
                          f"{right - left:.3f}", f"{top - bottom:.3f}"))
    lines += aligned(pool_rows)

    if revision_lines:
        lines += ["", revision_lines[0]] + [f"  {line}" for line in revision_lines[1:]]

    if used:
        lines += ["", f"used spare cells: {len(used)}"]
        lines += [f"  {plain(name)}: {how}" for name, how in used]

    if args.tsv:
        with open(args.tsv, "w") as tsv:
            for row in table:
                tsv.write("\t".join(row) + "\n")
    return design, lines, faults


try:
    design, lines, faults = check()
except LayoutError as error:
    print(f"FAIL {error}")
    print(f"spare pools: {args.def_file} FAIL (not checked)")
    sys.exit(1)
print("\n".join(lines))
print()
for fault in faults:
    print(f"FAIL {fault}")
verdict = "FAIL" if faults else "PASS"
print(f"spare pools: {design} {verdict}" + (f" ({len(faults)} faults)" if faults else ""))
sys.exit(1 if faults else 0)
