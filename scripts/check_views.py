#!/usr/bin/env python3
# Ananas-TRG hand-off views against sign-off

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

TOLERANCE_NS = 0.010
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
GROUPS = ("files", "report", "sdc", "read", "timing", "liberty")


class Results:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def add(self, ok, item, text):
        line = "%s %s: %s" % ("PASS" if ok else "FAIL", item, text)
        print(line, flush=True)
        self.lines.append(line)
        return ok

    def save(self):
        with open(self.path, "w") as out:
            out.write("".join(line + "\n" for line in self.lines))


def ps(value):
    return "%+.1f ps" % (value * 1000.0)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    with open(path) as stream:
        return json.load(stream)


def signoff_figure(report, kind, mode, corner):
    prefix = "%s_slack_%s_%s_" % (kind, mode, corner)
    keys = [key for key in report.get("figures", {}) if key.startswith(prefix) and key.endswith("_ns")]
    if len(keys) != 1:
        return None, None
    return keys[0], number(str(report["figures"][keys[0]]))


# SDC as written by write_sdc: one command a line, continued by a backslash
def sdc_commands(path):
    commands = []
    pending = ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).strip()
            pending = ""
            if line and not line.startswith("#"):
                commands.append(" ".join(line.split()))
    return commands


DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def port_delays(commands):
    delays = {}
    references = set()
    others = []
    unparsed = []
    for command in commands:
        if not command.startswith(("set_input_delay", "set_output_delay")):
            others.append(command)
            continue
        match = DELAY.match(command)
        if not match or number(match.group(2)) is None:
            unparsed.append(command)
            continue
        kind, value, clock, flags, port = match.groups()
        reference = REFERENCE.search(flags)
        if reference:
            references.add(reference.group(1))
            flags = REFERENCE.sub("", flags)
        key = (kind, port, clock, " ".join(sorted(flags.split())))
        delays[key] = round(float(value), 4)
    return delays, references, others, unparsed


def normal(command):
    return re.sub(r"-?\d+\.\d+", lambda match: "%.4f" % float(match.group()), command)


def netlist_ports(path):
    with open(path) as stream:
        text = stream.read(1 << 22)
    match = re.search(r"module ananas_trg\s*\((.*?)\);(.*?)\n\s*(wire|endmodule)", text, re.S)
    if not match:
        return None, None
    declarations = []
    bits = []
    for line in match.group(2).splitlines():
        parts = line.strip().rstrip(";").split()
        if not parts or parts[0] not in ("input", "output"):
            continue
        declarations.append(line.strip())
        name = parts[-1]
        width = re.match(r"\[(\d+):(\d+)\]", parts[1]) if len(parts) == 3 else None
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            for index in range(min(high, low), max(high, low) + 1):
                bits.append(("%s[%d]" % (name, index), parts[0]))
        else:
            bits.append((name, parts[0]))
    return declarations, bits


def timing_file(path):
    figures = {}
    ports = {}
    ended = False
    if not os.path.exists(path):
        return None, None, "missing"

    # A warning of the timer may mean that a view was misread
    log = os.path.splitext(path)[0] + ".log"
    warnings = [line for line in open(log) if re.match(r"(Warning|Error|Critical)", line)] if os.path.exists(log) else []
    if warnings:
        return None, None, "%d warnings in %s, first: %s" % (len(warnings), log, warnings[0].strip()[:100])
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words == ["end"]:
                ended = True
            elif len(words) == 2 and words[0] in ("setup", "hold"):
                figures[words[0]] = number(words[1])
            elif len(words) == 6 and words[0] == "port":
                ports[words[1]] = (words[2], int(words[3]), number(words[4]), number(words[5]))
            else:
                return None, None, "unparsed line: %s" % line.strip()[:80]
    if not ended:
        return None, None, "no end line"
    return figures, ports, None


def prepare(args, results, groups):
    views = args.views
    layout = os.path.getmtime(args.layout) if os.path.exists(args.layout) else None

    # Each view present, not empty and newer than the layout
    if "files" in groups:
        for name in args.files.split():
            path = os.path.join(views, os.path.basename(name))
            if not os.path.exists(path):
                results.add(False, "files " + os.path.basename(name), "missing")
            elif os.path.getsize(path) == 0:
                results.add(False, "files " + os.path.basename(name), "empty")
            elif layout is None or os.path.getmtime(path) < layout:
                results.add(False, "files " + os.path.basename(name), "older than the layout %s" % args.layout)
            else:
                results.add(True, "files " + os.path.basename(name), "%d bytes" % os.path.getsize(path))

    # Sign-off's report of the same layout and constraints
    report = None
    if groups & {"report", "sdc", "timing"}:
        if not os.path.exists(args.report):
            results.add(False, "report", "%s is missing: run sign-off's timing on this layout first" % args.report)
        else:
            try:
                report = read_report(args.report)
            except (OSError, ValueError) as error:
                results.add(False, "report", "%s can't be read: %s" % (args.report, error))
    if report is not None and "report" in groups:
        inputs = report.get("inputs", {})
        # The final revision's report also holds the base layout that its frozen check starts from
        layouts = [key for key in inputs if os.path.normpath(key) == os.path.normpath(args.layout)]
        if len(layouts) != 1 or not os.path.exists(args.layout):
            results.add(False, "report layout", "%s is not among the report's inputs %s" % (args.layout, sorted(inputs)))
        else:
            same = inputs[layouts[0]] == sha256(args.layout)
            results.add(same, "report layout", "sign-off timed %s with %s contents as %s now has" % (
                layouts[0], "the same" if same else "other", args.layout))
        for mode in MODES:
            path = "constraints/ananas_trg.%s.sdc" % mode
            if path not in inputs:
                results.add(False, "report constraints " + mode, "%s is not among the report's inputs" % path)
            else:
                same = inputs[path] == sha256(path)
                results.add(same, "report constraints " + mode, "%s %s" % (path, "unchanged" if same else "changed since the report"))

    # Constraints that stand alone and set sign-off's budgets
    if "sdc" in groups:
        for mode in MODES:
            path = os.path.join(views, "ananas_trg.%s.sdc" % mode)
            if not os.path.exists(path):
                results.add(False, "sdc %s alone" % mode, "%s is missing" % path)
                continue
            commands = sdc_commands(path)
            outside = [command for command in commands if command.split()[0] in ("source", "load", "package")
                       or "/opt/" in command or "mean_arrival" in command or " -library " in command]
            results.add(not outside, "sdc %s alone" % mode, "%d commands, %d that need files or libraries from outside%s" % (
                len(commands), len(outside), ": " + outside[0][:100] if outside else ""))
            if report is None:
                results.add(False, "sdc %s budgets" % mode, "no sign-off report to compare with")
                continue
            delays, references, others, unparsed = port_delays(commands)
            copies = sorted(glob.glob(os.path.join(os.path.dirname(args.report), "timing", mode, "*", "effective.sdc")))
            if len(copies) != len(CORNERS) or unparsed:
                results.add(False, "sdc %s budgets" % mode, "%d sign-off copies of the constraints, %d lines unparsed%s" % (
                    len(copies), len(unparsed), ": " + unparsed[0][:100] if unparsed else ""))
                continue
            faults = []
            chosen = {}
            for copy in copies:
                corner = os.path.basename(os.path.dirname(copy))
                signoff_delays, signoff_references, signoff_others, signoff_unparsed = port_delays(sdc_commands(copy))
                chosen[corner] = sorted(signoff_references)
                if signoff_unparsed:
                    faults.append("%s: %d lines unparsed" % (corner, len(signoff_unparsed)))
                for key in sorted(set(delays) | set(signoff_delays)):
                    if delays.get(key) != signoff_delays.get(key):
                        faults.append("%s: %s %s %s %s is %s here, %s there" % (
                            corner, key[0], key[1], key[2], key[3], delays.get(key), signoff_delays.get(key)))
                # Loads are compared by timing, since sign-off's copy writes them in its own unit
                ours = sorted(normal(command) for command in others if not command.startswith(("set_load", "current_design")))
                theirs = sorted(normal(command) for command in signoff_others if not command.startswith(("set_load", "current_design")))
                for command in sorted(set(ours) ^ set(theirs)):
                    faults.append("%s: only %s: %s" % (corner, "here" if command in ours else "there", command[:100]))
            results.add(not faults, "sdc %s budgets" % mode, "%d port delays and %d other commands against sign-off's %d copies%s" % (
                len(delays), len(others), len(copies), "; " + "; ".join(faults[:5]) if faults else ""))
            print("sdc %s: reference pins here %s; sign-off's %s" % (
                mode, ", ".join(sorted(references)), "; ".join("%s %s" % (corner, ", ".join(pins)) for corner, pins in chosen.items())))

    # Port list, wrapper and port constraints for the sessions
    if groups & {"read", "liberty"}:
        declarations, bits = netlist_ports(os.path.join(views, "ananas_trg.v"))
        if not bits:
            results.add(False, "ports", "no module ananas_trg with ports in %s" % os.path.join(views, "ananas_trg.v"))
            return
        with open(os.path.join(args.out, "ports.txt"), "w") as out:
            out.write("".join("{%s} %s\n" % bit for bit in bits))
        names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
        with open(os.path.join(args.out, "wrapper.v"), "w") as out:
            out.write("module ananas_trg_top (%s);\n" % ", ".join(names))
            out.write("".join("  %s\n" % declaration for declaration in declarations))
            out.write("  ananas_trg u_block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
            out.write("endmodule\n")
        source = os.path.join(views, "ananas_trg.func.sdc")
        if os.path.exists(source):
            with open(os.path.join(args.out, "port.sdc"), "w") as out:
                for command in sdc_commands(source):
                    if not command.startswith("current_design"):
                        out.write(REFERENCE.sub("", command) + "\n")
        print("ports: %d bits, wrapper and port constraints in %s" % (len(bits), args.out))


def compare(args, results, groups):
    report = read_report(args.report) if os.path.exists(args.report) else None

    # The router's reading of the abstract and the timing models
    if "read" in groups:
        log = os.path.join(args.out, "read.log")
        text = open(log).read() if os.path.exists(log) else ""
        lines = [line for line in text.splitlines() if line.startswith(("PASS ", "FAIL "))]
        for line in lines:
            results.add(line.startswith("PASS"), line.split(":")[0][5:], line.split(":", 1)[1].strip())
        warnings = [line for line in text.splitlines() if re.match(r"\[(WARNING|ERROR)|^(Error|Warning)", line)]
        ended = "read: end" in text.splitlines()
        results.add(ended and not warnings and len(lines) >= 5, "read", "%d items, %d warnings or errors%s%s" % (
            len(lines), len(warnings), ", no end line in " + log if not ended else "", ": " + warnings[0][:120] if warnings else ""))

    # Worst slacks of the views against sign-off's
    if "timing" in groups:
        for mode in MODES:
            for corner in CORNERS:
                item = "timing %s %s" % (mode, corner)
                figures, _, fault = timing_file(os.path.join(args.out, "timing_%s_%s.txt" % (mode, corner)))
                if fault:
                    results.add(False, item, "%s, see %s" % (fault, os.path.join(args.out, "timing_%s_%s.log" % (mode, corner))))
                    continue
                if report is None:
                    results.add(False, item, "no sign-off report")
                    continue
                words = []
                ok = True
                for kind in ("setup", "hold"):
                    key, signoff = signoff_figure(report, kind, mode, corner)
                    ours = figures.get(kind)
                    if signoff is None or ours is None:
                        ok = False
                        words.append("%s %s here, sign-off's %s" % (kind, ours, key or "missing"))
                        continue
                    difference = ours - signoff
                    ok = ok and abs(difference) <= TOLERANCE_NS
                    words.append("%s %.4f ns against sign-off's %.4f (%s)" % (kind, ours, signoff, ps(difference)))
                results.add(ok, item, ", ".join(words))

    # Each port's slack through the timing model against flat timing
    if "liberty" in groups:
        clocks = set()
        port_sdc = os.path.join(args.out, "port.sdc")
        if os.path.exists(port_sdc):
            for command in sdc_commands(port_sdc):
                clocks.update(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", command))
        for corner in CORNERS:
            item = "liberty %s" % corner
            _, flat, fault = timing_file(os.path.join(args.out, "flat_%s.txt" % corner))
            _, model, model_fault = timing_file(os.path.join(args.out, "model_%s.txt" % corner))
            if fault or model_fault or not flat or not clocks:
                results.add(False, item, "flat timing %s, model timing %s, %d clocks" % (
                    fault or "read", model_fault or "read", len(clocks)))
                continue
            checked = 0
            untimed = 0
            misses = []
            worst = {}
            for port in sorted(flat):
                if port in clocks:
                    continue
                direction, loads, setup, hold = flat[port]
                if port not in model:
                    misses.append((math.inf, port, "setup", "no pin in the model"))
                    continue
                for kind, ours, theirs in (("setup", setup, model[port][2]), ("hold", hold, model[port][3])):
                    if loads == 0:
                        ours = None
                    if ours is None and theirs is None:
                        untimed += 1
                        continue
                    checked += 1
                    if ours is None or theirs is None:
                        misses.append((math.inf, port, kind, "timed in the %s only" % ("model" if ours is None else "flat netlist")))
                        continue
                    difference = theirs - ours
                    group = (direction, kind)
                    worst[group] = (min(worst[group][0], ours), min(worst[group][1], theirs)) if group in worst else (ours, theirs)
                    if abs(difference) > TOLERANCE_NS:
                        misses.append((abs(difference), port, kind, "model %.4f ns, flat %.4f (%s)" % (theirs, ours, ps(difference))))
            misses.sort(reverse=True)
            summary = ", ".join("%s %s %.4f against %.4f" % (group[0], group[1], pair[1], pair[0]) for group, pair in sorted(worst.items()))
            results.add(not misses, item, "%d port checks, %d differ by more than 10 ps, %d untimed in both; worst model against flat: %s" % (
                checked, len(misses), untimed, summary))
            for size, port, kind, text in misses[:args.misses]:
                print("  %s %s %s" % (port, kind, text))
            if len(misses) > args.misses:
                print("  and %d more, listed in %s" % (len(misses) - args.misses, os.path.join(args.out, "liberty_%s_misses.txt" % corner)))
            with open(os.path.join(args.out, "liberty_%s_misses.txt" % corner), "w") as out:
                out.write("".join("%s %s %s\n" % (port, kind, text) for size, port, kind, text in misses))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against sign-off's timing")
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--out", required=True, help="folder of the check's own files")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--layout", required=True, help="final DEF that the views were written from")
    parser.add_argument("--files", default="", help="names of the views")
    parser.add_argument("--only", default="", help="groups to check, among " + " ".join(GROUPS))
    parser.add_argument("--misses", type=int, default=10, help="misses to print for each corner")
    args = parser.parse_args()
    groups = set(args.only.replace(",", " ").split()) or set(GROUPS)
    if groups - set(GROUPS):
        parser.error("unknown groups %s" % " ".join(sorted(groups - set(GROUPS))))
    os.makedirs(args.out, exist_ok=True)

    results = Results(os.path.join(args.out, args.step + ".txt"))
    if args.step == "prepare":
        prepare(args, results, groups)
        results.save()
        return 0

    compare(args, results, groups)
    results.save()
    lines = []
    for step in ("prepare", "compare"):
        path = os.path.join(args.out, step + ".txt")
        if os.path.exists(path):
            lines += open(path).read().splitlines()
    passed = sum(line.startswith("PASS") for line in lines)
    failed = sum(line.startswith("FAIL") for line in lines)
    if not lines:
        failed = 1
    print("check-views: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
