#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the source that they delay and,
with --destinations, by the register or macro pins that they feed."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold", help="instance names of the repair's hold buffers")
parser.add_argument("--blocks", default="ctx_slice,border_store,thermal_droop_sensor,fake",
                    help="masters whose pins are not followed")
parser.add_argument("--block-outputs", default="rd_out,rdata_out",
                    help="output pins of the blocks, whose other pins are inputs")
parser.add_argument("--destinations", action="store_true",
                    help="also group the buffers by source kind and capturing pin")
parser.add_argument("--top", type=int, default=25, help="destination groups listed")
args = parser.parse_args()
blocks = tuple(args.blocks.split(","))
block_outputs = set(args.block_outputs.split(","))

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"{args.netlist}: {error.strerror}")
module = re.search(r"^module\s+(\w+)", text, re.M)
if not module:
    sys.exit(f"{args.netlist}: no module")
if not re.search(r"^endmodule", text, re.M):
    sys.exit(f"{args.netlist}: no endmodule, the netlist is cut short")

inputs = set()
for body in re.findall(r"\binput\s+([^;]*);", text):
    inputs.update(name for name in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", "", body)) if name)
outputs = set()
for body in re.findall(r"\boutput\s+([^;]*);", text):
    outputs.update(name for name in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", "", body)) if name)


def port(net):
    return re.sub(r"\[.*", "", net.lstrip("\\"))


# instances, the driver of every net and, for --destinations, its loads
instances = {}
drivers = {}
loads = collections.defaultdict(list)
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    if master in ("module", "input", "output", "wire"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name] = (master, pins)
    if master.startswith(blocks):
        for pin, connection in pins.items():
            for net in connection.strip("{}").split(","):
                net = net.strip()
                if not net or net.startswith(("1'b", "'")):
                    continue
                if pin in block_outputs:
                    drivers[net] = (name, master)
                else:
                    loads[net].append((name, pin))
        continue
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, master)
        elif net:
            loads[net].append((name, pin))


def buffer(master):
    return master.startswith(("HB", "BUF"))


def source(net):
    for _ in range(1000):
        if net not in drivers or not buffer(drivers[net][1]):
            return net
        net = instances[drivers[net][0]][1]["A"]
    sys.exit(f"buffer loop behind {net}")


def source_kind(net):
    if port(net) in inputs:
        return "input port"
    if net not in drivers:
        return "undriven"
    name, master = drivers[net]
    if master.startswith(SEQUENTIAL):
        return "flip-flop"
    if master.startswith(blocks):
        return "macro"
    if master.startswith("INV"):
        behind = source(instances[name][1].get("A", ""))
        if behind in drivers and drivers[behind][1].startswith(SEQUENTIAL):
            return "flip-flop inverter"
        if behind in drivers and drivers[behind][1].startswith(blocks):
            return "macro inverter"
    return "logic"


def group(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\d+", "*", name)


# capturing pins behind a net, through buffers and logic
captured = {}


def captures(net, depth=0):
    if net in captured:
        return captured[net]
    if depth > 200:
        sys.exit(f"logic loop or depth over 200 behind {net}")
    found = set()
    if port(net) in outputs:
        found.add(("output port", port(net)))
    for name, pin in loads.get(net, ()):
        master, pins = instances[name]
        if master.startswith(blocks):
            found.add((group(name), pin))
        elif master.startswith(SEQUENTIAL):
            found.add((group(name), pin))
        else:
            for out in OUTPUT_PINS:
                if pins.get(out):
                    found |= captures(pins[out], depth + 1)
    captured[net] = frozenset(found)
    return captured[net]


counts = collections.Counter()
chains = collections.Counter()
buffers = 0
for name, (master, pins) in instances.items():
    if not name.startswith(args.prefix):
        continue
    if "A" not in pins:
        sys.exit(f"{name} ({master}) has no pin A")
    buffers += 1
    origin = source(pins["A"])
    if port(origin) in inputs:
        counts["input port"] += 1
    elif origin in drivers and drivers[origin][1].startswith(("SDF", "DFF", "INV")):
        counts["flip-flop or its inverter"] += 1
    else:
        counts["other cell, block or macro"] += 1
    if not args.destinations:
        continue
    output = pins.get("Y")
    if not output:
        sys.exit(f"{name} ({master}) has no pin Y")
    ends = captures(output)
    if not ends:
        sys.exit(f"{name} ({master}): no register, macro or output port behind {output}")
    pin_kinds = sorted({pin for _, pin in ends})
    groups = sorted({end for end, _ in ends})
    where = groups[0] if len(groups) == 1 else f"{groups[0]} and {len(groups) - 1} more"
    chains[(source_kind(origin), where, "/".join(pin_kinds))] += 1

if buffers == 0:
    sys.exit(f"{args.netlist}: no instance named {args.prefix}*")
print(f"{module.group(1)}: {buffers} hold buffers")
for kind, count in counts.most_common():
    print(f"  {count:6d}  {kind}")

if args.destinations:
    by_kind = collections.Counter()
    by_pin = collections.Counter()
    for (kind, where, pin), count in chains.items():
        by_kind[kind] += count
        by_pin[(kind, pin)] += count
    print("\nby source kind")
    for kind, count in by_kind.most_common():
        print(f"  {count:6d}  {kind}")
    print("\nby source kind and capturing pin")
    for (kind, pin), count in by_pin.most_common():
        print(f"  {count:6d}  {kind:20s}  {pin}")
    print(f"\nby source kind and destination group (first {args.top})")
    for (kind, where, pin), count in chains.most_common(args.top):
        print(f"  {count:6d}  {kind:20s}  {where}  {pin}")
