#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the source that they delay."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold", help="instance names of the repair's hold buffers")
parser.add_argument("--blocks", default="ctx_slice,border_store,thermal_droop_sensor",
                    help="masters whose pins are not followed")
args = parser.parse_args()
blocks = tuple(args.blocks.split(","))

text = open(args.netlist).read()
module = re.search(r"^module\s+(\w+)", text, re.M)
if not module:
    sys.exit(f"{args.netlist}: no module")

inputs = set()
for body in re.findall(r"\binput\s+([^;]*);", text):
    inputs.update(name for name in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", "", body)) if name)

# instances and the driver of every net
instances = {}
drivers = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    if master in ("module", "input", "output", "wire"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name] = (master, pins)
    if master.startswith(blocks):
        continue
    for pin in OUTPUT_PINS:
        if pins.get(pin):
            drivers[pins[pin]] = (name, master)


def source(net):
    for _ in range(1000):
        if net not in drivers or not drivers[net][1].startswith(("HB", "BUF")):
            return net
        net = instances[drivers[net][0]][1]["A"]
    sys.exit(f"buffer loop behind {net}")


counts = collections.Counter()
for name, (master, pins) in instances.items():
    if not name.startswith(args.prefix):
        continue
    if "A" not in pins:
        sys.exit(f"{name} ({master}) has no pin A")
    origin = source(pins["A"])
    if re.sub(r"\[.*", "", origin.lstrip("\\")) in inputs:
        counts["input port"] += 1
    elif origin in drivers and drivers[origin][1].startswith(("SDF", "DFF", "INV")):
        counts["flip-flop or its inverter"] += 1
    else:
        counts["other cell, block or macro"] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"{args.netlist}: no instance named {args.prefix}*")
print(f"{module.group(1)}: {total} hold buffers")
for kind, count in counts.most_common():
    print(f"  {count:6d}  {kind}")
