#!/usr/bin/env python3
"""Count the signal wires of a routed DEF below the level's lowest routing layer.

usage: check_routed_layers.py LEVEL [--def FILE]

The DEF defaults to build/LEVEL/final/LEVEL.def, and the lowest routing
layer is MIN_ROUTING_LAYER of flow/LEVEL/config.mk. Prints PASS or FAIL with
the counts, and exits 1 on any wire or patch below that layer, or when the
DEF can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def min_routing_layer(level):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(r"^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    if not found:
        raise ValueError("flow/%s/config.mk sets no MIN_ROUTING_LAYER" % level)
    return found.group(1)


def metal_index(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


# one routing statement: a layer, then points, vias and patches up to the next start
def statements(tokens):
    layer = None
    body = []
    for token in tokens:
        if token in STARTS:
            if layer is not None:
                yield layer, body
            layer, body = "", []
        elif layer == "":
            layer = token
        elif layer is not None:
            body.append(token)
    if layer:
        yield layer, body


def count_net(text, lowest, counts, examples, name):
    # shields, taper rules and properties carry no geometry of the net's own
    text = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", text)
    text = re.sub(r"\+\s*(TAPERRULE|SOURCE|USE|WEIGHT|PROPERTY)\b[^+;]*", " ", text)
    for layer, body in statements(text.replace("(", " ( ").replace(")", " ) ").split()):
        index = metal_index(layer)
        if index is None or index >= lowest:
            continue
        points = body.count("(")
        if "RECT" in body:
            kind = "patch"
        elif points >= 2:
            kind = "wire"
        else:
            kind = "via"
        counts[kind] += 1
        if kind != "via" and len(examples) < 5:
            examples.append("%s %s on %s" % (name, kind, layer))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--def", dest="routed")
    args = parser.parse_args()

    routed = Path(args.routed) if args.routed else ROOT / "build" / args.level / "final" / (args.level + ".def")
    try:
        lowest_name = min_routing_layer(args.level)
        lowest = metal_index(lowest_name)
        text = routed.read_text()
    except (OSError, ValueError) as error:
        print("FAIL routed layers: %s" % error)
        return 1

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section or lowest is None:
        print("FAIL routed layers: no NETS section in %s" % routed)
        return 1
    nets = [n for n in section.group(2).split(";") if n.strip().startswith("-")]
    if len(nets) != int(section.group(1)):
        print("FAIL routed layers: %s declares %s nets, %d read" % (routed, section.group(1), len(nets)))
        return 1

    counts = {"wire": 0, "patch": 0, "via": 0}
    examples = []
    routed_nets = 0
    for net in nets:
        name = net.split()[1]
        if "ROUTED" in net.split():
            routed_nets += 1
        count_net(net, lowest, counts, examples, name)
    if routed_nets == 0:
        print("FAIL routed layers: %s holds no routed net" % routed)
        return 1

    below = "below %s" % lowest_name
    figures = "%d wires and %d patches %s in %d routed signal nets (vias onto pins: %d)" % (
        counts["wire"], counts["patch"], below, routed_nets, counts["via"])
    if counts["wire"] or counts["patch"]:
        print("FAIL routed layers: %s: %s, such as %s" % (args.level, figures, "; ".join(examples)))
        return 1
    print("PASS routed layers: %s: %s" % (args.level, figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
