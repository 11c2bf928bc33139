#!/usr/bin/env python3
# ============================================================================
# evaluate.py : verdict of the flat timing sessions
# ============================================================================
# Usage: tests/flat/evaluate.py SESSION_DIR ...
# Each folder is named MODE_CORNER and holds the reports of session.tcl.

import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITIONS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]

# Clocks whose mean arrival the top's constraints measure, by mode
REFERENCED = {"func": ["clk_mem", "clk_ring", "clk_ctl", "clk_far"], "shift": ["clk_mem", "clk_ring"]}

# Insertion targets at the partition registers, in ps
MEM_INSERTION = 595.0
MEM_WINDOW = 30.0
DIVIDED_INSERTION_MAX = 714.0
CROSSING_SKEW_MAX = 100.0


class Unparsed(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unparsed(f"{path} not found")
    return path.read_text()


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def worst_paths(path):
    """Paths of a full report, each as (group, slack, startpoint, endpoint)."""
    text = read(path)
    if "No paths found." in text:
        return []
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise Unparsed(f"{path}: no paths")
    found = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise Unparsed(f"{path}: a path without group, endpoint or slack")
        found.append((group.group(1), float(slack.group(1)), start, end.group(1)))
    return found


def failing_endpoints(path):
    """Slacks of every endpoint at or below zero, by group."""
    text = read(path)
    groups = {}
    group = None
    for line in text.splitlines():
        header = re.match(r"^\S+ group (.+)$", line)
        if header:
            group = groups.setdefault(header.group(1), [])
            continue
        row = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if row:
            if group is None:
                raise Unparsed(f"{path}: an endpoint before any group")
            group.append(float(row.group(4)))
        elif re.search(r"\((MET|VIOLATED)\)", line):
            raise Unparsed(f"{path}: unread line '{line.strip()}'")
    return groups


def groups_of(paths_file, endpoints_file):
    """WNS, TNS, failing endpoint count and worst paths of each group."""
    paths = worst_paths(paths_file)
    failing = failing_endpoints(endpoints_file)
    result = {}
    for group, slack, start, end in paths:
        result.setdefault(group, {"paths": []})["paths"].append((slack, start, end))
    for group, entry in result.items():
        wns = min(slack for slack, _, _ in entry["paths"])
        slacks = failing.get(group, [])
        if slacks and abs(min(slacks) - wns) > 0.051:
            raise Unparsed(f"{endpoints_file}: group {group} worst {min(slacks)} against {wns} in {paths_file.name}")
        if not slacks and wns < 0:
            raise Unparsed(f"{endpoints_file}: group {group} missing, with a worst path at {wns}")
        entry.update(wns=wns, tns=sum(min(slack, 0.0) for slack in slacks),
                     failing=sum(1 for slack in slacks if slack < 0))
    for group, slacks in failing.items():
        if slacks and group not in result:
            raise Unparsed(f"{endpoints_file}: group {group} has no worst path in {paths_file.name}")
    return result


def unconstrained(path):
    """Endpoint count of check_setup, which prints nothing when there are none."""
    count = 0
    for line in read(path).splitlines():
        match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$", line)
        if match:
            count += int(match.group(1))
        elif line.strip() and not line.startswith(" "):
            raise Unparsed(f"{path}: unread line '{line.strip()}'")
    return count


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
def evaluate(folder):
    mode, corner = folder.name.split("_", 1)
    name = f"{mode}.{corner}"
    verdicts = []

    def item(kind, passed, text):
        verdicts.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} flat.{kind}.{name} {text}")

    def info(kind, text):
        print(f"INFO flat.{kind}.{name} {text}")

    status = (folder / "session.status").read_text() if (folder / "session.status").is_file() else ""
    log = (folder / "session.log").read_text() if (folder / "session.log").is_file() else ""
    figures = (folder / "figures.txt").read_text().splitlines() if (folder / "figures.txt").is_file() else []
    status = re.match(r"^status (\d+) seconds (\d+) peak_kb (\d+)$", status.strip())
    if status:
        info("session", f"{status.group(2)} s, peak {int(status.group(3)) / 1048576:.1f} GB")
    errors = [line for line in log.splitlines() if re.match(r"^Error", line)]
    if not status or status.group(1) != "0" or errors or "done" not in figures:
        reason = f"exit status {status.group(1)}" if status and status.group(1) != "0" else "session did not finish"
        item("session", False, (errors or [reason])[0])

    for line in figures:
        if line.startswith("clock "):
            info("clock", " ".join(line.split()[1:]) + " ps")

    # Reference registers of the port budgets
    references = {}
    for line in figures:
        fields = line.split()
        if fields[:1] == ["reference"]:
            references[fields[1]] = fields
            info("reference", f"{fields[1]:<8} {fields[2]} arrival {fields[8]} ps, mean {fields[6]} ps "
                 f"over {fields[4]} registers")
    missing = [clock for clock in REFERENCED.get(mode, ["(mode unknown)"]) if clock not in references]
    inside = [fields[2] for fields in references.values() if fields[2].split("/")[0] in PARTITIONS]
    item("reference", not missing and not inside,
         f"{len(references)} clocks measured on the top's own registers"
         + (f", none for {' '.join(missing)}" if missing else "")
         + (f", inside a partition: {' '.join(inside)}" if inside else ""))

    # Link
    missing = sorted({module for module in re.findall(r"module (\S+) not found", log)
                      if not PHYSICAL.match(module)})
    linked = [line.split() for line in figures if line.startswith("link ")]
    resolved = [fields[1] for fields in linked if fields[2] == "netlist"]
    cells = sum(int(fields[3]) for fields in linked if fields[2] == "netlist")
    item("link", not missing and resolved == PARTITIONS,
         f"partitions {len(resolved)} of 4 from the netlist, {cells} cells"
         + (f", no module {' '.join(missing)}" if missing else ""))

    # Parasitics
    annotation = [line.split() for line in figures if line.startswith("parasitics ")]
    try:
        partial = re.search(r"Found (\d+) partially unannotated drivers", read(folder / "annotation.txt"))
        if not annotation or not partial:
            raise Unparsed("annotation not reported")
        unannotated, dangling = int(annotation[0][2]), int(annotation[0][4])
        item("parasitics", unannotated == 0 and partial.group(1) == "0",
             f"unannotated {unannotated} partly {partial.group(1)} (drivers without load {dangling})")
    except Unparsed as error:
        item("parasitics", False, f"unread: {error}")

    # Setup and hold
    for check, judged in (("setup", corner == "slow"), ("hold", True)):
        try:
            groups = groups_of(folder / f"{check}_paths.txt", folder / f"{check}_endpoints.txt")
        except Unparsed as error:
            item(check, False, f"unread: {error}")
            continue
        if not groups:
            item(check, False, "no constrained paths")
            continue
        for group in sorted(groups):
            entry = groups[group]
            info(check, f"{group:<24} wns {entry['wns']:9.1f} tns {entry['tns']:11.1f} failing {entry['failing']}")
            for rank, (slack, start, end) in enumerate(sorted(entry["paths"]), 1):
                info(check, f"{group:<24} path {rank} slack {slack:9.1f} from {start} to {end}")
        wns = min(entry["wns"] for entry in groups.values())
        tns = sum(entry["tns"] for entry in groups.values())
        text = f"wns {wns:.1f} tns {tns:.1f} ps"
        if judged:
            item(check, wns >= 0, text)
        else:
            info(check, text)

    # Unconstrained endpoints
    try:
        count = unconstrained(folder / "unconstrained.txt")
        item("unconstrained", count == 0, f"{count} endpoints")
    except Unparsed as error:
        item("unconstrained", False, f"unread: {error}")

    # Insertion and crossings, information only
    for line in figures:
        fields = line.split()
        if fields[:1] != ["insertion"]:
            continue
        instance, clock = fields[1], fields[2]
        mean, low, high = float(fields[6]), float(fields[8]), float(fields[10])
        if clock == "clk_mem":
            target = f"target {MEM_INSERTION:.0f}, window {MEM_WINDOW:.0f}"
        else:
            target = f"target at most {DIVIDED_INSERTION_MAX:.0f}"
        info("insertion", f"{instance} {clock:<8} registers {fields[4]:>6} mean {mean:6.1f} min {low:6.1f} "
             f"max {high:6.1f} spread {high - low:5.1f} ps ({target})")
    for instance in PARTITIONS:
        skews = []
        for line in figures:
            fields = line.split()
            if fields[:1] == ["crossing"] and fields[1].startswith(instance + "/"):
                skews.append(abs(float(fields[3]) - float(fields[6])))
        if skews:
            info("crossing", f"{instance} endpoints {len(skews)} launch to capture insertion at most "
                 f"{max(skews):.1f} ps (target at most {CROSSING_SKEW_MAX:.0f})")
    return all(verdicts)


def main():
    folders = [Path(arg) for arg in sys.argv[1:]]
    if not folders:
        print("FAIL flat no session folder given")
        return 1
    passed = True
    for folder in folders:
        passed = evaluate(folder) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
