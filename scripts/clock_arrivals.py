#!/usr/bin/env python3
"""Clock arrival at the macro clock pins of a level against its flip-flops."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
KIT_GROUPS = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# row kinds of the sign-off timing facts besides sink, register, macro_pin,
# clock and end, which are read
OTHER_KINDS = {"call", "cell", "cell_arc", "derived", "diode", "included", "loaded", "nearest", "no_view",
               "pad", "pin_latency", "port", "reference", "sdc", "slack", "unannotated", "warning", "width",
               "worst"}

# the session's flip-flop arrivals must equal the sign-off run's, which it
# gives in ns to six places, or its macro arrivals are not the run's either
AGREEMENT_PS = 0.05


class Failure(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


# sign-off timing facts of one mode and corner
def read_facts(path):
    sinks = {}
    macro_pins = set()
    macro_registers = set()
    clocks = set()
    ended = False
    with open(require(path)) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: a row after the end row")
            if kind == "end" and len(fields) == 1:
                ended = True
            elif kind == "sink" and len(fields) == 4:
                clock, pin, arrival = fields[1:]
                try:
                    sinks.setdefault(clock, {})[pin] = float(arrival) * 1000
                except ValueError:
                    raise Failure(f"{where}: unparsed sink arrival {arrival!r}") from None
            elif kind == "register" and len(fields) == 8 and fields[2] in ("0", "1"):
                if fields[2] == "1":
                    macro_registers.add(fields[1])
            elif kind == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            elif kind == "clock" and len(fields) >= 4 and re.fullmatch(r"[0-9.]+", fields[2]):
                clocks.add(fields[1])
            elif kind in OTHER_KINDS:
                continue
            else:
                raise Failure(f"{where}: unparsed line {line.rstrip()[:120]!r}")
    if not ended:
        raise Failure(f"{path}: no end row, the file is cut short")
    if not sinks:
        raise Failure(f"{path}: no flip-flop arrivals (sink rows)")
    unknown = set(sinks) - clocks
    if unknown:
        raise Failure(f"{path}: sinks of clocks without a clock row: {' '.join(sorted(unknown))}")
    return sinks, macro_pins, macro_registers


def read_corner(level, mode, corner, options):
    facts_file = options.runs / level / "timing" / mode / corner / "sta.tsv"
    if not facts_file.parent.is_dir():
        raise Failure(f"corner {corner} of mode {mode} is missing: no folder {facts_file.parent}")
    return read_facts(facts_file)


# the session's inputs, as the level's sign-off configuration names them
def session_inputs(level, mode, corner, runs, build, config):
    settings = tomllib.loads(require(config).read_text())
    modes = {entry["name"]: entry for entry in settings.get("mode", [])}
    if mode not in modes:
        raise Failure(f"mode {mode} is not in {config}")
    role = ROLES[corner]
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    netlist = require(runs / level / "layout/final.v")
    spef = require(runs / level / "parasitics" / f"{corner}.spef")

    # the sign-off run reads the sequential cells from copies without the
    # clock gates' when condition; its copies are taken where they exist
    text = netlist.read_text()
    libraries = []
    memories = set()
    for vt, suffix in VT_SUFFIXES.items():
        if not re.search(rf"_ASAP7_75t_{suffix}\b", text):
            continue
        for group, date in KIT_GROUPS.items():
            name = kit / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
            copy = runs / level / "liberty" / str(name).lstrip("/")
            packed = name.with_name(name.name + ".gz")
            libraries.append(require(copy if copy.is_file() else packed if packed.is_file() else name))
    if not libraries:
        raise Failure(f"{netlist}: no ASAP7 standard cell found")

    # memories have a typical view only; partitions and the sensor a view per
    # corner, the partitions' in the build that holds the sign-off runs
    for macro in settings.get("macro", []):
        if "lib" not in macro:
            libraries.append(require(kit / f"{macro['name']}.lib"))
            memories.add(macro["name"])
            continue
        path = macro["lib"][role]
        if path.startswith("build/"):
            libraries.append(require(build / path.removeprefix("build/")))
        else:
            libraries.append(require(ROOT / path))

    inputs = {
        "ARRIVAL_LEVEL": level,
        "ARRIVAL_ROOT": str(ROOT),
        "ARRIVAL_NETLIST": str(netlist),
        "ARRIVAL_SPEF": str(spef),
        "ARRIVAL_LIBS": " ".join(str(library) for library in libraries),
        "ARRIVAL_SDC": " ".join(str(require(ROOT / file)) for file in modes[mode]["sdc"]),
        "ARRIVAL_VARS": " ".join(f"{name} {value}" for name, value in modes[mode].get("vars", {}).items()),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": role,
    }
    return inputs, memories


def run_session(inputs, pins, work, stem, tool, threads):
    work.mkdir(parents=True, exist_ok=True)
    pin_file = work / f"{stem}.pins"
    rows_file = work / f"{stem}.tsv"
    log_file = work / f"{stem}.log"
    pin_file.write_text("\n".join(sorted(pins)) + "\n")
    rows_file.unlink(missing_ok=True)
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/clock_arrivals.tcl")]
    environment = {**os.environ, **inputs, "ARRIVAL_PINS": str(pin_file), "ARRIVAL_OUT": str(rows_file)}
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{tool} did not run: {error}") from None
    log_file.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith("clock arrivals: ")]
        raise Failure(f"{tool} exit status {result.returncode}, see {log_file}" +
                      "".join(f"; {line.removeprefix('clock arrivals: ')}" for line in errors))

    arrivals = {}
    masters = {}
    missing = []
    unclocked = []
    done = False
    for number, line in enumerate(require(rows_file).read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{rows_file}:{number}"
        if fields[0] == "arrival" and len(fields) == 6:
            pin, master, clock = fields[1:4]
            try:
                early, late = float(fields[4]), float(fields[5])
            except ValueError:
                raise Failure(f"{where}: unparsed arrival {line!r}") from None
            arrivals.setdefault(clock, {})[pin] = (early + late) / 2
            masters[pin] = master
        elif fields[0] == "data" and len(fields) == 3:
            masters[fields[1]] = fields[2]
        elif fields[0] == "unclocked" and len(fields) == 3:
            masters[fields[1]] = fields[2]
            unclocked.append(fields[1])
        elif fields[0] == "missing" and len(fields) == 2:
            missing.append(fields[1])
        elif fields[0] == "done" and len(fields) == 2 and fields[1] == str(len(pins)):
            done = True
        elif fields[0] == "error":
            raise Failure(f"session: {' '.join(fields[1:])}")
        else:
            raise Failure(f"{where}: unparsed line {line!r}")
    if not done:
        raise Failure(f"{rows_file}: the session ended before its last pin")
    if missing:
        raise Failure(f"{len(missing)} pins of the sign-off run are not in the netlist, first {missing[0]}")
    return arrivals, masters, unclocked


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def measure(level, mode, corner, facts, session, options):
    sinks, macro_pins, macro_registers = facts
    inputs, memories = session
    flop_pins = {pin for pins in sinks.values() for pin in pins}
    arrivals, masters, unclocked = run_session(inputs, flop_pins | macro_pins, options.work,
                                               f"{level}_{mode}_{corner}", options.sta, options.threads)

    # the session against the sign-off run's own flip-flop arrivals
    worst = 0.0
    for clock, pins in sinks.items():
        for pin, arrival in pins.items():
            if pin not in arrivals.get(clock, {}):
                raise Failure(f"{corner}: the session has no {clock} arrival at flip-flop {pin}")
            worst = max(worst, abs(arrivals[clock][pin] - arrival))
    if worst > AGREEMENT_PS:
        raise Failure(f"{corner}: flip-flop arrivals differ from the sign-off run's by up to {worst:.3f} ps")

    macro_clocked = {pin for pins in arrivals.values() for pin in pins if pin in macro_pins}
    stopped = sorted((macro_registers - macro_clocked) | (set(unclocked) & macro_pins))
    if stopped:
        raise Failure(f"{corner}: no clock arrives at macro clock pin {stopped[0]} ({len(stopped)} in all)")
    if not macro_clocked:
        raise Failure(f"{corner}: no memory or macro clock pin found in {level}")

    groups = []
    for clock in sorted(arrivals):
        macros = {pin: time for pin, time in arrivals[clock].items() if pin in macro_pins}
        if not macros:
            continue
        if clock not in sinks:
            raise Failure(f"{corner}: {clock} reaches macro pins and no flip-flop")
        flops = sinks[clock]
        kind = "memory" if all(masters[pin] in memories for pin in macros) else "macro"
        groups.append({"clock": clock, "kind": kind, "macros": macros, "flops": flops,
                       "macro_spread": spread(list(macros.values())),
                       "flop_spread": spread(list(flops.values()))})
    return groups, masters, worst, len(flop_pins)


def report(level, mode, options, results):
    lines = [f"clock arrivals of {level} in mode {mode}, sign-off run {options.runs / level}", ""]
    summary = []
    for corner, (groups, masters, worst, flop_count) in results.items():
        for group in groups:
            clock = group["clock"]
            macro_low, macro_mean, macro_high = group["macro_spread"]
            flop_low, flop_mean, flop_high = group["flop_spread"]
            offset = macro_mean - flop_mean
            lines += [f"{corner}, {clock} (ps)",
                      f"  {'group':<18} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8}",
                      f"  {group['kind'] + ' clock pins':<18} {len(group['macros']):>6} "
                      f"{macro_low:>8.1f} {macro_mean:>8.1f} {macro_high:>8.1f}",
                      f"  {'flip-flops':<18} {len(group['flops']):>6} "
                      f"{flop_low:>8.1f} {flop_mean:>8.1f} {flop_high:>8.1f}",
                      f"  {group['kind']} mean against flip-flop mean {offset:+.1f}",
                      ""]
            width = max(len(pin) for pin in group["macros"])
            master_width = max(len(masters[pin]) for pin in group["macros"])
            lines.append(f"  {'pin':<{width}}  {'cell':<{master_width}} {'arrival':>8} {'offset':>8}")
            for pin in sorted(group["macros"]):
                time = group["macros"][pin]
                lines.append(f"  {pin:<{width}}  {masters[pin]:<{master_width}} {time:>8.1f} {time - flop_mean:>+8.1f}")
            lines.append("")
            summary.append(f"clock-arrivals: {level} {mode} {corner} {clock} {group['kind']} pins {len(group['macros'])} "
                           f"mean {macro_mean:.1f} ({macro_low:.1f} to {macro_high:.1f}), flip-flops "
                           f"{len(group['flops'])} mean {flop_mean:.1f} ({flop_low:.1f} to {flop_high:.1f}), "
                           f"offset {offset:+.1f} ps")
        lines += [f"{corner}: the session's arrivals at {flop_count} flip-flops are within {worst:.3f} ps "
                  "of the sign-off run's", ""]
    return lines + summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--runs", type=Path, default=ROOT / "build/signoff", help="a build's sign-off folder")
    parser.add_argument("--build", type=Path, help="the build of the partitions' views, by default the "
                        "folder that holds --runs")
    parser.add_argument("--config", type=Path, help="sign-off configuration, by default signoff/LEVEL.toml")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, help="session files, by default beside --out")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    options.runs = options.runs.resolve()
    options.build = (options.build or options.runs.parent).resolve()
    options.work = (options.work or options.out.parent / options.level).resolve()
    options.config = options.config or ROOT / "signoff" / f"{options.level}.toml"

    try:
        facts = {corner: read_corner(options.level, options.mode, corner, options) for corner in options.corners}
        inputs = {corner: session_inputs(options.level, options.mode, corner, options.runs, options.build,
                                         options.config) for corner in options.corners}
        results = {corner: measure(options.level, options.mode, corner, facts[corner], inputs[corner], options)
                   for corner in options.corners}
    except Failure as failure:
        print(f"clock-arrivals: {options.level} FAIL {failure}", file=sys.stderr)
        return 1

    text = "\n".join(report(options.level, options.mode, options, results)) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    partial = options.out.with_name(options.out.name + ".new")
    partial.write_text(text)
    partial.replace(options.out)
    print("\n".join(line for line in text.splitlines() if line.startswith("clock-arrivals:")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
