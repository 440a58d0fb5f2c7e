#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL [--def FILE] [--floorplan-def FILE]

The DEFs default to the flow's results under build/LEVEL/flow. Every check
prints PASS or FAIL with its figure, and the script exits 1 if any failed
or could not run.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# targets
START_UTILIZATION = {"ctx_slice": (0.51, 0.53), "border_store": (0.51, 0.53)}
PLACED_UTILIZATION_MAX = 0.70
BAND_UTILIZATION_MAX = 0.70
STATION_SHARE_MIN = 0.95
SLVT_SHARE_MAX = 0.35
CHANNEL_MAX_UM = 12.0
SENSOR_HALO_UM = 4.0
SENSOR_LIFT_UM = 30.0
PIN_FACE_DEPTH_UM = 8.0
CHANNEL_LEVELS = {"border_store"}
CHANNEL_LAYERS = ("M3", "M5")
POSITION_TOLERANCE_UM = 0.05
ROUTING_LAYERS = {"ctx_slice": ("M2", "M6"), "border_store": ("M2", "M6"),
                  "trembler_lb": ("M2", "M7")}
PARTITION_SUPPLY_LAYER = "M6"
SENSOR_BLOCKED_LAYERS = ["M%d" % n for n in range(1, 8)]
SIGNAL_PIN_LAYERS = {"M3", "M5"}
PIN_SPACING_TRACKS = 2
ENGINE_ORDER = [0, 2, 1, 3]
SLICES_WEST = [0, 2, 1]
SLICES_EAST = [3]
NORTH_PORTS = ["reg_*", "sens_clk", "sens_rst_n", "sens_alarm", "core_rst_n",
               "test_mode", "scan_en", "scan_in*", "scan_out*"]
PLAIN_FLOPS = [("DFFHQN*", "*stage1_q*"), ("DFFLQN*", "*stage1_q*"),
               ("DFFASRHQN*", "*reset_sync*"), ("DFFASRHQN*", "*rst_n_q*"),
               ("DFFHQN*", "spare_*"), ("DFFASRHQN*", "spare_*")]


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0 = min(x0, x1), min(y0, y1)
        self.x1, self.y1 = max(x0, x1), max(y0, y1)

    def overlaps(self, other):
        return (self.x0 < other.x1 and other.x0 < self.x1
                and self.y0 < other.y1 and other.y0 < self.y1)

    def contains(self, other, slack=0.0):
        return (other.x0 >= self.x0 - slack and other.y0 >= self.y0 - slack
                and other.x1 <= self.x1 + slack and other.y1 <= self.y1 + slack)

    def grown(self, d):
        return Box(self.x0 - d, self.y0 - d, self.x1 + d, self.y1 + d)

    @property
    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def __repr__(self):
        return "(%.3f %.3f) (%.3f %.3f)" % (self.x0, self.y0, self.x1, self.y1)


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = self.height = 0.0
        self.signal_pins = []      # (layer, Box) in the master's frame
        self.signal_names = set()


def read_lefs(paths):
    masters, pitches = {}, {}
    for path in paths:
        macro, pin, use, layer = None, None, "SIGNAL", None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Macro(words[1])
                masters[macro.name] = macro
            elif macro is None:
                if key == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif key == "PITCH" and layer:
                    pitches.setdefault(layer, float(words[1]))
                elif key == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
            elif key == "CLASS":
                macro.cls = words[1]
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin, use = words[1], "SIGNAL"
            elif key == "USE" and pin:
                use = words[1]
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin and use not in ("POWER", "GROUND"):
                x0, y0, x1, y1 = map(float, words[1:5])
                macro.signal_pins.append((layer, Box(x0, y0, x1, y1)))
                macro.signal_names.add(pin)
            elif key == "END" and len(words) == 2:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return masters, pitches


class Design:
    def __init__(self):
        self.die = None
        self.components = {}   # name: (master, Box, orient, status)
        self.pins = {}         # name: (use, layer, Box)
        self.placement_blockages = []
        self.layer_blockages = []   # (layer, Box)
        self.rows = []              # Box of each placement row


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    design = Design()
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    d = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = Box(*(int(v) / units for v in d.groups()))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        m = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not m:
            continue
        name, master = m.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            design.components[unescape(name)] = (master, None, None, "UNPLACED")
            continue
        status, x, y, orient = place.groups()
        x, y = int(x) / units, int(y) / units
        macro = masters.get(master)
        w, h = (macro.width, macro.height) if macro else (0.0, 0.0)
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        design.components[unescape(name)] = (master, Box(x, y, x + w, y + h), orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        m = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not m:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        use = use.group(1) if use else "SIGNAL"
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not placed:
            design.pins[unescape(m.group(1))] = (use, None, None)
            continue
        px, py = int(placed.group(1)), int(placed.group(2))
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        box = Box((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units)
        design.pins[unescape(m.group(1))] = (use, layer.group(1), box)

    for m in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, rows, step_x, _ = m.groups()
        x, y = int(x) / units, int(y) / units
        width = int(count) * int(step_x) / units
        design.rows.append(Box(x, y, x + width, y + 0.27))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = Box(*(int(v) / units for v in rect.groups()))
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design.layer_blockages.append((layer.group(1), box))
            elif re.search(r"-\s+PLACEMENT", entry) and "SOFT" not in entry and "PARTIAL" not in entry:
                design.placement_blockages.append(box)
    return design


def read_settings(level):
    settings = {}
    for path in (ROOT / "flow/common/settings.mk", ROOT / "flow" / level / "config.mk"):
        for line in path.read_text().splitlines():
            m = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if m:
                settings[m.group(1)] = m.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def pin_side(macro, orient):
    """Edge of the placed outline that the macro's signal pins stand on."""
    if not macro.signal_pins:
        return None
    sides = set()
    for _, box in macro.signal_pins:
        if box.x0 <= 0.001:
            sides.add("west")
        elif box.x1 >= macro.width - 0.001:
            sides.add("east")
        elif box.y0 <= 0.001:
            sides.add("south")
        elif box.y1 >= macro.height - 0.001:
            sides.add("north")
        else:
            sides.add("inside")
    if len(sides) != 1:
        return "mixed"
    side = sides.pop()
    flips = {"N": {}, "FN": {"west": "east", "east": "west"},
             "FS": {"south": "north", "north": "south"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    if orient not in flips:
        return "rotated"
    return flips[orient].get(side, side)


def facing_strip(box, side, depth):
    if side == "west":
        return Box(box.x0 - depth, box.y0, box.x0, box.y1)
    if side == "east":
        return Box(box.x1, box.y0, box.x1 + depth, box.y1)
    if side == "south":
        return Box(box.x0, box.y0 - depth, box.x1, box.y0)
    return Box(box.x0, box.y1, box.x1, box.y1 + depth)


def cell_area(design, masters, keep=lambda name, box: True):
    total = 0.0
    for name, (master, box, _, _) in design.components.items():
        if master in masters and keep(name, box):
            total += masters[master].width * masters[master].height
    return total


def check_utilization(check, level, design, start, masters):
    if level in START_UTILIZATION:
        low, high = START_UTILIZATION[level]
        if start is None:
            check.report(False, "start utilization", "no floorplan DEF to read")
        else:
            share = cell_area(start, masters) / start.die.area
            check.report(low <= share <= high, "start utilization",
                         "%.1f%% of the outline, macros counted (target %.0f to %.0f%%)"
                         % (100 * share, 100 * low, 100 * high))
    if level in START_UTILIZATION:
        share = cell_area(design, masters) / design.die.area
        check.report(share <= PLACED_UTILIZATION_MAX, "placed utilization",
                     "%.1f%% of the outline (at most %.0f%%)" % (100 * share, 100 * PLACED_UTILIZATION_MAX))


def check_macros(check, design, masters):
    blocks = {n: c for n, c in design.components.items()
              if c[0] in masters and masters[c[0]].cls == "BLOCK"}
    for name, (master, box, orient, status) in sorted(blocks.items()):
        if status != "FIXED":
            check.report(False, "macro fixed", "%s is %s" % (name, status))
            continue
        side = pin_side(masters[master], orient)
        if side in (None, "mixed", "rotated", "inside"):
            check.report(False, "macro pins", "%s: pins %s" % (name, side))
            continue
        strip = facing_strip(box, side, PIN_FACE_DEPTH_UM)
        inside = design.die.contains(strip, POSITION_TOLERANCE_UM)
        blocked = [n for n, c in blocks.items() if n != name and c[1].overlaps(strip)]
        check.report(inside and not blocked, "macro orientation",
                     "%s (%s, %s) pins face %s%s" % (name, master, orient, side,
                     "" if inside and not blocked else
                     ", onto " + (", ".join(blocked) if blocked else "the outline")))


def check_channels(check, design, masters, pitches):
    """Each channel between macro columns carries every pin that faces it
    on its own vertical tracks, without climbing over the macros."""
    missing = [layer for layer in CHANNEL_LAYERS if layer not in pitches]
    if missing:
        check.report(False, "channel tracks", "no pitch for " + " ".join(missing))
        return
    per_um = sum(1.0 / pitches[layer] for layer in CHANNEL_LAYERS)
    blocks = [(c[1], masters[c[0]], c[2]) for c in design.components.values()
              if c[0] in masters and masters[c[0]].cls == "BLOCK" and c[1]]
    channels = {}
    for box, macro, orient in blocks:
        side = pin_side(macro, orient)
        beside = [b for b, _, _ in blocks if b.y0 < box.y1 and box.y0 < b.y1 and b is not box]
        if side == "east":
            edges = [b.x0 for b in beside if b.x0 >= box.x1 - POSITION_TOLERANCE_UM]
            bounds = (box.x1, min(edges + [design.die.x1]))
        elif side == "west":
            edges = [b.x1 for b in beside if b.x1 <= box.x0 + POSITION_TOLERANCE_UM]
            bounds = (max(edges + [design.die.x0]), box.x0)
        else:
            check.report(False, "channel", "%s pins face %s, not a channel" % (macro.name, side))
            continue
        key = (round(bounds[0], 3), round(bounds[1], 3))
        channels[key] = channels.get(key, 0) + len(macro.signal_names)
    if not channels:
        check.report(False, "channel", "no macro faces a channel")
    for (x0, x1), pins in sorted(channels.items()):
        need = pins / per_um
        check.report(x1 - x0 >= need, "channel width",
                     "x %.3f to %.3f, %.3f um for %d pins (%s need %.3f um)"
                     % (x0, x1, x1 - x0, pins, " and ".join(CHANNEL_LAYERS), need))


def check_pins(check, level, design, pitches):
    signal = {n: p for n, p in design.pins.items() if p[0] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if p[2] is None]
    check.report(not unplaced, "pins placed", "%d of %d placed" % (len(signal) - len(unplaced), len(signal)))
    if unplaced:
        return {}
    layers = {p[1] for p in signal.values()}
    check.report(layers <= SIGNAL_PIN_LAYERS, "pin layers", " ".join(sorted(layers)))

    die = design.die
    sides = {}
    for name, (_, _, box) in signal.items():
        if box.y0 <= die.y0 + 0.001:
            sides[name] = "south"
        elif box.y1 >= die.y1 - 0.001:
            sides[name] = "north"
        elif box.x0 <= die.x0 + 0.001:
            sides[name] = "west"
        else:
            sides[name] = "east"

    # spacing along each edge and layer
    crowded = 0
    for side in set(sides.values()):
        for layer in layers:
            axis = 0 if side in ("south", "north") else 1
            centres = sorted(((p[2].x0 + p[2].x1) / 2, (p[2].y0 + p[2].y1) / 2)[axis]
                             for n, p in signal.items() if p[1] == layer and sides[n] == side)
            least = PIN_SPACING_TRACKS * pitches.get(layer, 0.0) - 0.001
            crowded += sum(1 for a, b in zip(centres, centres[1:]) if b - a < least)
    check.report(not crowded, "pin spacing",
                 "%d pins closer than %d tracks" % (crowded, PIN_SPACING_TRACKS))

    if level != "trembler_lb":
        off = sorted(n for n, s in sides.items() if s != "south")
        check.report(not off, "pin sides", "all %d pins on the south edge" % len(signal)
                     if not off else "%d off the south edge, such as %s" % (len(off), off[0]))
    return signal


def names(signal, pattern):
    return [n for n in signal if fnmatch.fnmatchcase(n, pattern)]


def span(signal, group):
    xs = [(signal[n][2].x0 + signal[n][2].x1) / 2 for n in group]
    return min(xs), max(xs)


def check_top(check, design, signal, masters):
    die = design.die
    comps = design.components
    slices = {k: comps.get("u_slice%d" % k) for k in range(4)}
    border = comps.get("u_border")
    sensors = [c for c in comps.values() if c[0] == "thermal_droop_sensor"]
    if None in slices.values() or border is None or len(sensors) != 1:
        check.report(False, "top instances", "u_slice0..3, u_border and one sensor expected")
        return
    sensor = sensors[0][1]

    # sensor and its keep-outs
    centre = (sensor.x0 + sensor.x1) / 2
    die_centre = (die.x0 + die.x1) / 2
    check.report(abs(centre - die_centre) <= POSITION_TOLERANCE_UM
                 and abs(sensor.y0 - die.y0 - SENSOR_LIFT_UM) <= POSITION_TOLERANCE_UM,
                 "sensor position", "centre x %.3f (die centre %.3f), outline %.3f above the south edge"
                 % (centre, die_centre, sensor.y0 - die.y0))
    halo = sensor.grown(SENSOR_HALO_UM)
    covered = any(b.contains(halo, 0.001) for b in design.placement_blockages)
    intruders = [n for n, c in comps.items() if c[1] and c[0] in masters
                 and masters[c[0]].cls != "BLOCK" and c[1].overlaps(halo)]
    check.report(covered and not intruders, "sensor halo",
                 "%s, blockage %s, %d cells inside" % (halo, "present" if covered else "missing",
                                                       len(intruders)))
    missing = [layer for layer in SENSOR_BLOCKED_LAYERS
               if not any(lb[0] == layer and lb[1].overlaps(sensor)
                          and lb[1].x0 <= sensor.x0 + 0.001 and lb[1].x1 >= sensor.x1 - 0.001
                          for lb in design.layer_blockages)]
    check.report(not missing, "sensor routing blockage",
                 "M1 to M7 over the sensor" if not missing else "none on " + " ".join(missing))

    # partitions beside the sensor column, keep-out and channels
    row = [(slices[k][1], "u_slice%d" % k) for k in ENGINE_ORDER]
    xs = [b.x0 for b, _ in row]
    check.report(xs == sorted(xs), "slice order", " ".join(n for _, n in row) + " west to east")
    west = [slices[k][1] for k in SLICES_WEST]
    east = [slices[k][1] for k in SLICES_EAST] + [border[1]]
    west_end = max(b.x1 for b in west)
    east_start = min(b.x0 for b in east)
    check.report(west_end <= halo.x0 and east_start >= halo.x1, "row split at the sensor",
                 "u_slice%s end at %.3f, halo %.3f to %.3f, u_slice%s and the border store from %.3f"
                 % (",".join(map(str, SLICES_WEST)), west_end, halo.x0, halo.x1,
                    ",".join(map(str, SLICES_EAST)), east_start))
    gaps = []
    for side in (west, east):
        side = sorted(side, key=lambda b: b.x0)
        gaps += [b.x0 - a.x1 for a, b in zip(side, side[1:])]
    gaps.append(east_start - halo.x1)
    check.report(all(0 <= g <= CHANNEL_MAX_UM for g in gaps), "channel widths",
                 " ".join("%.3f" % g for g in gaps) + " um (at most %.0f)" % CHANNEL_MAX_UM)

    # the strip between the west slices and the halo is wider than a plain
    # channel: it must be part of the column of top logic, with rows beside
    # the halo and north of it
    column = Box(west_end, halo.y0, halo.x0, max(b.y1 for b in west))
    if column.x1 - column.x0 > CHANNEL_MAX_UM:
        north = Box(west_end, halo.y1, east_start, column.y1)
        covered = sum(max(0.0, min(r.x1, column.x1) - max(r.x0, column.x0))
                      for r in design.rows if column.y0 <= r.y0 < column.y1)
        share = covered / ((column.x1 - column.x0) * (column.y1 - column.y0) / 0.27)
        cells = [n for n, c in comps.items() if c[1] and c[0] in masters
                 and masters[c[0]].cls.startswith("CORE") and north.contains(c[1])]
        check.report(share >= 0.5 and cells, "logic column",
                     "%.3f um beside the halo, %.0f%% of it in rows, %d cells north of the halo"
                     % (column.x1 - column.x0, 100 * share, len(cells)))
    else:
        check.report(column.x1 - column.x0 >= 0, "logic column",
                     "a plain gap of %.3f um beside the halo" % (column.x1 - column.x0))

    # pins: engines under their slices in engine order, then the filter
    spans = {}
    previous_end, order_ok = die.x0, True
    for k in ENGINE_ORDER:
        group = names(signal, "eng%d_*" % k)
        box = slices[k][1]
        low, high = span(signal, group) if group else (0, 0)
        spans[k] = (low, high)
        south = all(signal[n][2].y0 <= die.y0 + 0.001 for n in group)
        under = box.x0 <= low and high <= box.x1
        check.report(bool(group) and south and under, "eng%d pins" % k,
                     "%d pins on the south edge from %.3f to %.3f, slice %.3f to %.3f"
                     % (len(group), low, high, box.x0, box.x1))
        order_ok = order_ok and low >= previous_end
        previous_end = high
    flt = names(signal, "flt_*")
    low, high = span(signal, flt)
    south = all(signal[n][2].y0 <= die.y0 + 0.001 for n in flt)
    check.report(south and border[1].x0 <= low and high <= border[1].x1, "flt pins",
                 "%d pins on the south edge from %.3f to %.3f" % (len(flt), low, high))
    clock = signal.get("core_clk")
    clock_x = (clock[2].x0 + clock[2].x1) / 2 if clock else -1
    before, after = SLICES_WEST[-1], SLICES_EAST[0]
    check.report(clock is not None and clock[2].y0 <= die.y0 + 0.001
                 and spans[before][1] < clock_x < spans[after][0], "core_clk pin",
                 "at %.3f on the south edge, between engine %d and engine %d" % (clock_x, before, after))
    check.report(order_ok and previous_end < low, "port order", "eng0 eng2 eng1 eng3 flt west to east")
    north = sorted({n for p in NORTH_PORTS for n in names(signal, p)})
    off = [n for n in north if signal[n][2].y1 < die.y1 - 0.001]
    outside = [n for n in north if not (west_end <= signal[n][2].x0 and signal[n][2].x1 <= east_start)]
    check.report(north and not off and not outside, "north pins",
                 "%d pins on the north edge between %.3f and %.3f" % (len(north), west_end, east_start)
                 if not off and not outside else
                 "%s is not north" % off[0] if off else "%s lies outside the column" % outside[0])

    # stations under their partitions, in the band: a cell's centre lies
    # under the partition or its channels
    band_top = min(b.y0 for b, _ in row + [(border[1], "")])
    owners = [("engine %d stations" % k, "g_engine[%d]." % k, slices[k][1]) for k in ENGINE_ORDER]
    owners.append(("filter stations", "u_flt_", border[1]))
    for label, prefix, box in owners:
        cells = [c[1] for n, c in comps.items() if n.startswith(prefix) and c[1]]
        under = [b for b in cells if box.x0 - CHANNEL_MAX_UM / 2 <= (b.x0 + b.x1) / 2 <= box.x1 + CHANNEL_MAX_UM / 2
                 and b.y1 <= band_top]
        share = len(under) / max(len(cells), 1)
        check.report(cells and share >= STATION_SHARE_MIN, label,
                     "%d of %d cells under %s in the band" % (len(under), len(cells), prefix.rstrip(".")))
    band = Box(die.x0, die.y0, die.x1, band_top)
    used = cell_area(design, masters, lambda n, b: b is not None and b.y1 <= band_top
                     and masters[comps[n][0]].cls != "BLOCK")
    check.report(used / band.area <= BAND_UTILIZATION_MAX, "band utilization",
                 "%.1f%% of a %.2f um band" % (100 * used / band.area, band_top - die.y0))


def check_cells(check, design, masters):
    cells = [(n, c[0]) for n, c in design.components.items()
             if c[0] in masters and masters[c[0]].cls.startswith("CORE")]
    slvt = [n for n, m in cells if m.endswith("_ASAP7_75t_SL")]
    share = len(slvt) / max(len(cells), 1)
    check.report(share <= SLVT_SHARE_MAX, "SLVT share",
                 "%d of %d cells, %.1f%% (at most %.0f%%)" % (len(slvt), len(cells), 100 * share,
                                                            100 * SLVT_SHARE_MAX))
    flops = [(n, m) for n, m in cells if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", m)]
    plain = []
    for name, master in flops:
        if master.startswith("SDF"):
            continue
        if any(fnmatch.fnmatchcase(master, mp) and fnmatch.fnmatchcase(name, ip)
               for mp, ip in PLAIN_FLOPS):
            continue
        plain.append((name, master))
    scan = len([1 for _, m in flops if m.startswith("SDF")])
    check.report(not plain, "scan flops",
                 "%d scan, %d plain as allowed, %d plain not allowed%s"
                 % (scan, len(flops) - scan - len(plain), len(plain),
                    ", such as %s (%s)" % plain[0] if plain else ""))


def check_settings(check, level, settings, design):
    low, high = ROUTING_LAYERS[level]
    got = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.report(got == (low, high), "routing layers", "%s to %s (target %s to %s)" % (got + (low, high)))
    if level != "trembler_lb":
        supply = {p[1] for p in design.pins.values() if p[0] in ("POWER", "GROUND")}
        check.report(supply == {PARTITION_SUPPLY_LAYER}, "supply pins",
                     "on " + (" ".join(sorted(s for s in supply if s)) or "no layer"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(ROUTING_LAYERS))
    parser.add_argument("--def", dest="placed")
    parser.add_argument("--floorplan-def", dest="floorplan")
    args = parser.parse_args()

    results = ROOT / "build" / args.level / "flow/results/asap7" / args.level / "base"
    placed = Path(args.placed) if args.placed else results / "3_6_place_repair_timing.def"
    floorplan = Path(args.floorplan) if args.floorplan else results / "2_floorplan.def"
    lefs = results / "layout.lefs"

    check = Checker()
    for path in (placed, lefs):
        if not path.exists():
            check.report(False, "inputs", "%s is missing" % path)
            print("%d passed, %d failed" % (check.passed, check.failed))
            return 1

    masters, pitches = read_lefs(lefs.read_text().split())
    design = read_def(placed, masters)
    start = read_def(floorplan, masters) if floorplan.exists() else None
    settings = read_settings(args.level)

    check_utilization(check, args.level, design, start, masters)
    check_macros(check, design, masters)
    if args.level in CHANNEL_LEVELS:
        check_channels(check, design, masters, pitches)
    signal = check_pins(check, args.level, design, pitches)
    if args.level == "trembler_lb" and signal:
        check_top(check, design, signal, masters)
    check_cells(check, design, masters)
    check_settings(check, args.level, settings, design)

    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
