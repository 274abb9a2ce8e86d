#!/usr/bin/env python3
"""Insertion delay and skew of clk and clk_ctl over every register and
macro clock pin of a routed DEF, at the slow and the fast corner, with
extracted parasitics.

usage: clock_tree_report.py [--def DEF] [--spef SPEF] [--out DIR] [--reference MEANS]
                            [--mean-window PS] [--macro-lead MIN_PS] [--memories a0|f0] [--sdc FUNC.sdc]
                            [--estimate]
"""

import argparse
import glob
import math
import os
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib/NLDM")
LEF_NAMES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
INSERTION_LIMIT_PS = {"clk": 350.0, "clk_ctl": 420.0}
SKEW_LIMIT_PS = 80.0
MACRO_PINS = 18
# memory cells and clock pins: A0's, which B1 to E0 keep, or F0's with the
# four 256x256 in place of the eight 256x128
MEMORY_SETS = {"a0": (MACROS, MACRO_PINS),
               "f0": (("fakeram_256x64", "fakeram7_256x256", "fakeram7_256x32"), 14)}
CORNERS = {"slow": "SS", "fast": "FF"}


class Failure(Exception):
    pass


def corner_libraries(process, macros=MACROS):
    """One Liberty file for each cell group and threshold flavour at the
    corner, the newest where the kit has two. The memories have one view."""
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_*.lib*")))
            if not found:
                raise Failure(f"no {group} {flavour} Liberty at {process}")
            files.append(found[-1])
    return files + [os.path.join(LIB_DIR, f"{macro}.lib") for macro in macros]


def run_corner(def_file, corner, folder, spef, estimate, lead=False, macros=MACROS, sdc=None):
    sinks = os.path.join(folder, f"sinks_{corner}.tsv")
    if os.path.exists(sinks):
        os.remove(sinks)
    lef_names = [name for name in LEF_NAMES if not name.startswith("fakeram")] + [f"{macro}.lef" for macro in macros]
    env = dict(os.environ, ROUTED_DEF=def_file, SPEF=spef, SINKS_OUT=sinks, PLATFORM_DIR=PLATFORM,
               LEF_FILES=" ".join(os.path.join(PLATFORM, "lef", name) for name in lef_names),
               LIB_FILES=" ".join(corner_libraries(CORNERS[corner], macros)))
    if estimate:
        env["ESTIMATE"] = "1"
    if sdc:
        env["CLOCK_SDC"] = sdc
    else:
        env.pop("CLOCK_SDC", None)
    launchers = os.path.join(folder, f"launchers_{corner}.tsv")
    if lead:
        env["LAUNCHERS_OUT"] = launchers
        if os.path.exists(launchers):
            os.remove(launchers)
    log = os.path.join(folder, f"{corner}.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4",
                                     "scripts/clock_tree_report.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                    env=env, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Failure(f"{corner} corner timed out, see {log}")
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("FAIL"):
            raise Failure(f"{corner} corner: {line[5:].strip()}")
    if result.returncode or not os.path.isfile(sinks) or "sinks:" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line]
        raise Failure(f"{corner} corner did not finish{': ' + errors[0] if errors else ''}, see {log}")
    if lead and (not os.path.isfile(launchers) or "launchers:" not in text):
        raise Failure(f"{corner} corner wrote no launching registers, see {log}")
    return read_summaries(sinks), read_sinks(sinks), read_launchers(launchers) if lead else None


def read_summaries(path):
    """Source latency and the latest network latency of each clock's rising
    edge, from report_clock_latency."""
    summaries = {}
    for clock in INSERTION_LIMIT_PS:
        name = f"{path}.{clock}"
        if not os.path.isfile(name):
            raise Failure(f"no latency report {name}")
        text = open(name).read()
        rise = text.split("rise -> rise", 1)[-1].split("fall -> fall", 1)[0]
        source = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+source latency", rise, re.M)
        total = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", rise, re.M)
        if "rise -> rise" not in text or not source or not total:
            raise Failure(f"unread latency report {name}")
        summaries[clock] = (float(source.group(2)), float(total.group(1)), float(total.group(2)))
    return summaries


def read_sinks(path):
    sinks = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            kind, pin, clocks, late, early = fields
            sinks.append((kind, pin, clocks, float(late), float(early)))
        except ValueError:
            raise Failure(f"{path}:{number}: unread line {line.strip()!r}")
    return sinks


def read_launchers(path):
    """Clock pins that start a path into each memory, by the memory's clock
    pin, with their late arrival."""
    launchers = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            macro, pin, clocks, late = fields
            late = float(late)
        except ValueError:
            raise Failure(f"{path}:{number}: unread line {line.strip()!r}")
        # an unclocked pin reads as an infinite arrival, not as a figure
        if not clocks or not math.isfinite(late) or abs(late) > 1e6:
            raise Failure(f"{path}:{number}: no clock arrival at {pin}")
        launchers.setdefault(macro, []).append((late, pin))
    return launchers


def judge_leads(corner, sinks, launchers, minimum):
    """Late arrival at each memory clock pin against that of its earliest
    launching register. The hold budget of the memory inputs assumes that no
    memory is clocked later than its launchers."""
    lines = []
    faults = []
    leads = []
    macros = {pin: late for kind, pin, clocks, late, early in sinks if kind == "macro"}
    unknown = sorted(set(launchers) - set(macros))
    if unknown:
        raise Failure(f"{corner}: launching registers of {unknown[0]}, which is no macro clock pin")
    for pin, own in sorted(macros.items()):
        memory = pin.rsplit("/", 1)[0]
        if not launchers.get(pin):
            faults.append(f"{corner}: no launching register found for {memory}")
            leads.append((None, memory))
            continue
        first, first_pin = min(launchers[pin])
        lead = first - own
        lines.append(f"{corner:5} {memory:36} clock pin {own:6.1f} ps, earliest of {len(launchers[pin]):3} "
                     f"launchers {first:6.1f} ps, lead {lead:5.1f} ps  ({first_pin})")
        if lead < minimum:
            faults.append(f"{corner}: {memory} clock pin leads its earliest launcher by {lead:.1f} ps, "
                          f"under {minimum:g} ps ({first_pin})")
        leads.append((lead, memory))
    return lines, faults, leads


def judge(corner, summaries, sinks, macro_pins=MACRO_PINS):
    lines = []
    faults = []
    means = {}
    origin = {clock: source for clock, (source, earliest, latest) in summaries.items()}
    macros = sum(kind == "macro" for kind, *rest in sinks)
    if macros != macro_pins:
        faults.append(f"{corner}: {macros} macro clock pins, {macro_pins} expected")
    unclocked = [pin for kind, pin, clocks, late, early in sinks if clocks not in INSERTION_LIMIT_PS]
    if unclocked:
        faults.append(f"{corner}: {len(unclocked)} sinks are not reached by exactly one of clk and clk_ctl, "
                      f"such as {unclocked[0]}")
    for clock, limit in INSERTION_LIMIT_PS.items():
        if clock not in origin:
            faults.append(f"{corner}: no arrival at the port {clock}")
            continue
        latency = [(late - origin[clock], early - origin[clock], pin, kind)
                   for kind, pin, clocks, late, early in sinks if clocks == clock]
        if not latency:
            faults.append(f"{corner}: {clock} reaches no sink")
            continue
        latest = max(latency)
        earliest = min(latency)
        registers = [late for late, early, pin, kind in latency if kind == "register"]
        reported = summaries[clock][2] - origin[clock]
        if not any(abs(reported - value) < 0.1 for value in (latest[0], max(registers, default=-1.0))):
            faults.append(f"{corner}: {clock} latest arrival {latest[0]:.1f} ps, but report_clock_latency "
                          f"gives {reported:.1f} ps")
        skew = latest[0] - earliest[0]
        if registers:
            means[clock] = sum(registers) / len(registers)
        macro_latency = [late for late, early, pin, kind in latency if kind == "macro"]
        register_range = f"{min(registers):6.1f} to {max(registers):6.1f}" if registers else "none"
        macro_range = f"{min(macro_latency):6.1f} to {max(macro_latency):6.1f}" if macro_latency else "none"
        lines.append(f"{corner:5} {clock:8} {len(latency):6} sinks ({len(macro_latency)} macro)  "
                     f"insertion {earliest[0]:6.1f} to {latest[0]:6.1f} ps  skew {skew:5.1f} ps  "
                     f"(registers {register_range}, macros {macro_range})  "
                     f"latest {latest[2]}  earliest {earliest[2]}")
        if latest[0] > limit:
            faults.append(f"{corner}: {clock} insertion {latest[0]:.1f} ps over {limit:g} ps at {latest[2]}")
        if skew > SKEW_LIMIT_PS:
            faults.append(f"{corner}: {clock} skew {skew:.1f} ps over {SKEW_LIMIT_PS:g} ps "
                          f"({earliest[2]} to {latest[2]})")
    return lines, faults, means


def read_means(path):
    means = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in CORNERS or fields[1] not in INSERTION_LIMIT_PS:
                    raise Failure(f"{path}:{number}: unread line {line.strip()!r}")
                means[(fields[0], fields[1])] = float(fields[2])
    except OSError:
        raise Failure(f"no reference means {path}")
    missing = [f"{corner} {clock}" for corner in CORNERS for clock in INSERTION_LIMIT_PS
               if (corner, clock) not in means]
    if missing:
        raise Failure(f"{path} has no mean for {', '.join(missing)}")
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--spef", help="parasitics of the DEF; extracted when not given")
    parser.add_argument("--out", default="build/own/clock")
    # a drop-in stepping keeps its mean insertion near the reference's, since
    # the chip top's tree was balanced to that
    parser.add_argument("--reference", help="means.txt of the reference stepping's run of this script")
    parser.add_argument("--mean-window", type=float, default=30.0, help="ps")
    parser.add_argument("--macro-lead", type=float, metavar="MIN_PS",
                        help="also fail where a memory clock pin leads its earliest launching register by less")
    parser.add_argument("--memories", choices=sorted(MEMORY_SETS), default="a0",
                        help="memory cells and count of clock pins: a0 for A0 to E0 (the default), f0 for F0")
    parser.add_argument("--sdc", help="the functional constraints, if not constraints/func.sdc (F0's own)")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics instead, for a design without routing; never passes")
    arguments = parser.parse_args()
    macros, macro_pins = MEMORY_SETS[arguments.memories]
    os.makedirs(arguments.out, exist_ok=True)

    spef = arguments.spef or os.path.join(arguments.out, "nbu.spef")
    try:
        if not os.path.isfile(arguments.def_file):
            raise Failure("no such file")
        if arguments.spef and not os.path.isfile(arguments.spef):
            raise Failure(f"no SPEF {arguments.spef}")
        if arguments.sdc and not os.path.isfile(arguments.sdc):
            raise Failure(f"no constraints {arguments.sdc}")
        if not arguments.spef and os.path.exists(spef):
            os.remove(spef)
        # both corners read one copy, in case the flow rewrites the DEF meanwhile
        routed = os.path.join(arguments.out, "routed.def")
        shutil.copyfile(arguments.def_file, routed)
        reference = read_means(arguments.reference) if arguments.reference else None
        report = []
        faults = []
        means = {}
        leads = []
        lead = arguments.macro_lead is not None
        for corner in CORNERS:
            summaries, sinks, launchers = run_corner(routed, corner, arguments.out, spef, arguments.estimate, lead,
                                                     macros, arguments.sdc)
            lines, corner_faults, corner_means = judge(corner, summaries, sinks, macro_pins)
            report += lines
            faults += corner_faults
            if lead:
                lines, corner_faults, corner_leads = judge_leads(corner, sinks, launchers, arguments.macro_lead)
                report += lines
                faults += corner_faults
                leads += [(value, memory, corner) for value, memory in corner_leads]
            means.update({(corner, clock): mean for clock, mean in corner_means.items()})
        with open(os.path.join(arguments.out, "means.txt"), "w") as stream:
            for (corner, clock), mean in sorted(means.items()):
                stream.write(f"{corner} {clock} {mean:.1f}\n")
        for corner in CORNERS:
            for clock in INSERTION_LIMIT_PS:
                if (corner, clock) not in means:
                    faults.append(f"{corner}: no register mean for {clock}")
                    continue
                line = f"{corner:5} {clock:8} mean register insertion {means[(corner, clock)]:6.1f} ps"
                if reference:
                    offset = means[(corner, clock)] - reference[(corner, clock)]
                    line += f", reference {reference[(corner, clock)]:6.1f} ps, {offset:+.1f} ps"
                    if abs(offset) > arguments.mean_window:
                        faults.append(f"{corner}: {clock} mean insertion {offset:+.1f} ps from the reference's, "
                                      f"over {arguments.mean_window:g} ps")
                report.append(line)
    except Failure as failure:
        print(f"clock tree: FAIL {arguments.def_file}: {failure}")
        return 1

    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(report + faults) + "\n")
    print("\n".join(report))
    for fault in faults:
        print(fault)
    sink_lines = [line for line in report if "insertion" in line and "skew" in line]
    worst = {clock: max(float(re.search(r"to +([\d.-]+) ps", line).group(1)) for line in sink_lines
                        if line.split()[1] == clock) for clock in INSERTION_LIMIT_PS
             if any(line.split()[1] == clock for line in sink_lines)}
    skews = [float(re.search(r"skew +([\d.-]+) ps", line).group(1)) for line in sink_lines]
    figures = ", ".join(f"{clock} insertion at most {value:.1f} ps" for clock, value in worst.items())
    figures += f", skew at most {max(skews):.1f} ps" if skews else ""
    if lead:
        timed = [entry for entry in leads if entry[0] is not None]
        unlaunched = [entry for entry in leads if entry[0] is None]
        if timed:
            value, memory, corner = min(timed)
            figures += f", memory lead at least {value:.1f} ps at {memory} ({corner})"
        if unlaunched:
            figures += f", no launching register for {unlaunched[0][1]} ({unlaunched[0][2]})"
            figures += f" and {len(unlaunched) - 1} more" if len(unlaunched) > 1 else ""
    if arguments.estimate:
        print(f"clock tree: NOT JUDGED {arguments.def_file}: placement estimate, {figures}")
        return 2
    verdict = "FAIL" if faults else "PASS"
    against = (f"against {INSERTION_LIMIT_PS['clk']:g} and {INSERTION_LIMIT_PS['clk_ctl']:g} ps and skew "
               f"{SKEW_LIMIT_PS:g} ps")
    if reference:
        offsets = [abs(means[key] - reference[key]) for key in reference if key in means]
        figures += f", mean insertion at most {max(offsets):.1f} ps from the reference's"
        against += f", and {arguments.mean_window:g} ps from the reference's mean"
    if lead:
        against += f", and a memory lead of {arguments.macro_lead:g} ps"
    print(f"clock tree: {verdict} {arguments.def_file}: {figures}, {against}, slow and fast corners")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
