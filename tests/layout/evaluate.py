#!/usr/bin/env python3
# ============================================================================
# evaluate.py : floorplan, cell mix and clock tree targets
# ============================================================================
"""Usage: evaluate.py PARTITION_DUMP [TOP_DUMP]"""

import collections
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The die is sized from the synthesized area at 52% and rounded to rows and
# sites, and repair and the clock tree add buffers after that. Two points
# allow about 4% growth; beyond that the outline no longer follows its rule.
# The core is 2:1 to a row, and the 1.08 um margin around it takes the die
# to 1.96:1, inside the 3% band.
UTILIZATION       = 0.52
UTILIZATION_BAND  = 0.02
ASPECT            = 2.0
ASPECT_BAND       = 0.03
CHANNEL_MAX_UM    = 12.0
SLVT_MAX          = 0.28
INSERTION_PS      = 595.0
PORT_WINDOW_PS    = 15.0
DIVIDED_MAX_PS    = 714.0
CROSSING_SKEW_PS  = 100.0
PARTITION_SKEW_PS = 80.0
LEVEL_SKEW_PS     = 100.0
LEAD_MIN_PS       = 50.0
LEAD_MAX_PS       = 100.0

PIN_SIDES = (("mc_", "south"), ("line_", "north"), ("ring_in_", "west"), ("ring_out_", "east"))

failures = 0


def report(passed, name, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} layout.{name} {text}")


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
class Dump:
    def __init__(self, path):
        self.die = self.core = None
        self.cells = self.slvt = 0
        self.cell_area = self.macro_area = 0.0
        self.pins = {}
        self.blocks = []
        self.registers = collections.defaultdict(dict)
        self.crossings = collections.defaultdict(list)
        self.clock_pins = {}
        self.srams = []
        self.parasitics = "none"
        self.unread = []
        with open(path) as handle:
            for line in handle:
                self.read(line.split())

    def read(self, fields):
        kind = fields[0] if fields else ""
        if kind in ("die", "core"):
            setattr(self, kind, [float(value) for value in fields[1:5]])
        elif kind == "area":
            self.cell_area, self.macro_area = float(fields[1]), float(fields[2])
        elif kind == "cells":
            self.cells, self.slvt = int(fields[1]), int(fields[3])
        elif kind == "pin":
            self.pins[fields[1]] = fields[2].split(",")
        elif kind == "block":
            self.blocks.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "register":
            # context, name, clock, latency (absent without a clock), roles
            context, name, clock = fields[1:4]
            latency = float(fields[4]) if len(fields) == 6 else None
            roles = fields[-1].split(",") if fields[-1] != "-" else []
            self.registers[context][name] = (clock, latency, roles)
        elif kind == "crossing":
            # context, capture, clocks, launch count, earliest and latest launch
            context, capture, launch_clock, capture_clock, count = fields[1:6]
            self.crossings[context].append((capture, launch_clock, capture_clock, int(count),
                                            fields[6], float(fields[7]), fields[8], float(fields[9])))
        elif kind == "clockpin":
            self.clock_pins[(fields[1], fields[2])] = float(fields[4])
        elif kind == "sram":
            self.srams.append((fields[1], fields[2], fields[3], float(fields[4]) if len(fields) > 4 else None))
        elif kind == "unread":
            self.unread.append(" ".join(fields[1:]))
        elif kind == "parasitics":
            self.parasitics = " ".join(fields[1:])
        else:
            self.unread.append(" ".join(fields))


def spread(values):
    return (min(values), max(values)) if values else (None, None)


def span(low, high):
    return f"{low:.1f} to {high:.1f} ps" if low is not None else "nothing timed"


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
def partition_floorplan(dump):
    core_area = (dump.core[2] - dump.core[0]) * (dump.core[3] - dump.core[1]) - dump.macro_area
    utilization = dump.cell_area / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_BAND, "utilization",
           f"{utilization:.3f} of the core ({dump.cell_area:.0f} of {core_area:.0f} um2), "
           f"target {UTILIZATION:.2f} +- {UTILIZATION_BAND:.2f}")

    width, height = dump.die[2] - dump.die[0], dump.die[3] - dump.die[1]
    aspect = width / height
    report(abs(aspect / ASPECT - 1) <= ASPECT_BAND, "outline",
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {ASPECT:.0f}:1 +- {ASPECT_BAND:.0%}")

    for prefix, side in PIN_SIDES:
        names = [name for name in dump.pins if name.startswith(prefix)]
        wrong = [name for name in names if dump.pins[name] != [side]]
        example = f", first {wrong[0]} on {','.join(dump.pins[wrong[0]])}" if wrong else ""
        report(names and not wrong, f"pins.{prefix.rstrip('_')}",
               f"{len(names) - len(wrong)} of {len(names)} on the {side} edge{example}")


def top_floorplan(dump):
    partitions = sorted((box for _, master, box in dump.blocks if master == "dce_channel"), key=lambda box: box[0])
    if len(partitions) != 4:
        report(False, "channels", f"{len(partitions)} partitions found, 4 expected")
        return
    gaps = [("west edge", partitions[0][0] - dump.die[0]), ("east edge", dump.die[2] - partitions[-1][2])]
    for index in range(3):
        gaps.append((f"partitions {index} and {index + 1}", partitions[index + 1][0] - partitions[index][2]))
    for index, box in enumerate(partitions):
        gaps.append((f"south edge below partition {index}", box[1] - dump.die[1]))
    name, widest = max(gaps, key=lambda gap: gap[1])
    narrowest = min(gap[1] for gap in gaps)
    report(widest <= CHANNEL_MAX_UM and narrowest >= 0, "channels",
           f"{narrowest:.2f} to {widest:.2f} um (widest {name}), limit {CHANNEL_MAX_UM:.0f} um")


def slvt_share(name, cells, slvt):
    share = slvt / cells if cells else 1.0
    report(cells > 0 and share <= SLVT_MAX, f"slvt.{name}",
           f"{share:.3f} ({slvt} of {cells} cells without taps, fillers, decaps and ties), limit {SLVT_MAX:.2f}")


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
def latencies(registers, clock, role=None):
    return [latency for reg_clock, latency, roles in registers.values()
            if reg_clock == clock and latency is not None and (role is None or role in roles)]


def unclocked(registers):
    return sum(1 for _, latency, _ in registers.values() if latency is None)


def crossing_skew(name, crossings, capture_latency, offset):
    worst = None
    pairs = 0
    for capture, launch_clock, _, count, earliest_name, earliest, latest_name, latest in crossings:
        captured = capture_latency(capture)
        if captured is None or offset.get(launch_clock) is None:
            continue
        pairs += count
        for launch, latency in ((earliest_name, earliest), (latest_name, latest)):
            skew = captured - latency - offset[launch_clock]
            if worst is None or abs(skew) > abs(worst[0]):
                worst = (skew, launch, capture)
    if worst is None:
        report(False, name, "no crossing with both latencies")
        return
    report(abs(worst[0]) <= CROSSING_SKEW_PS, name,
           f"worst {worst[0]:+.1f} ps over {pairs} register pairs at {len(crossings)} endpoints "
           f"({worst[1]} to {worst[2]}), limit {CROSSING_SKEW_PS:.0f} ps")


def partition_clocks(dump, top):
    for context, internal in sorted(dump.registers.items()):
        missing = unclocked(internal)
        report(missing == 0, f"{context}.clocked", f"{len(internal) - missing} of {len(internal)} registers reach a clock")

        # Insertion from the top's clk_mem pin is the top's arrival at the
        # partition's clock pin plus the latency inside.
        offset = {}
        for clock in ("clk_mem", "clk_ctl"):
            offset[clock] = top.clock_pins.get((context, clock)) if top else 0.0

        def composed(name):
            clock, latency, _ = internal.get(name, (None, None, None))
            if latency is None or offset.get(clock) is None:
                return None
            return latency + offset[clock]

        for clock in ("clk_mem", "clk_ctl"):
            low, high = spread(latencies(internal, clock))
            if low is None:
                report(False, f"{context}.skew.{clock}", "no register")
                continue
            report(high - low <= PARTITION_SKEW_PS, f"{context}.skew.{clock}",
                   f"{high - low:.1f} ps ({low:.1f} to {high:.1f} ps inside), limit {PARTITION_SKEW_PS:.0f} ps")

        crossings = dump.crossings.get(context, [])
        if not top:
            crossing_skew(f"{context}.crossing_inside", crossings, composed, offset)
            continue
        if offset["clk_mem"] is None or offset["clk_ctl"] is None:
            report(False, f"{context}.insertion", "the top reports no arrival at the clock pins")
            continue

        ports = [latency + offset["clk_mem"] for latency in latencies(internal, "clk_mem", "port")]
        low, high = spread(ports)
        if low is None:
            report(False, f"{context}.insertion.clk_mem_ports", "no port register")
        else:
            report(low >= INSERTION_PS - PORT_WINDOW_PS and high <= INSERTION_PS + PORT_WINDOW_PS,
                   f"{context}.insertion.clk_mem_ports",
                   f"{low:.1f} to {high:.1f} ps at {len(ports)} registers, target {INSERTION_PS:.0f} +- {PORT_WINDOW_PS:.0f} ps")

        low, high = spread([latency + offset["clk_mem"] for latency in latencies(internal, "clk_mem")])
        # Every other clk_mem register lies within the partition skew of the
        # target, so that the port registers can sit in their window.
        report(low is not None and low >= INSERTION_PS - PARTITION_SKEW_PS and high <= INSERTION_PS + PARTITION_SKEW_PS,
               f"{context}.insertion.clk_mem",
               f"{span(low, high)} from the clk_mem pin, {offset['clk_mem']:.1f} ps of it at the top, "
               f"target {INSERTION_PS:.0f} +- {PARTITION_SKEW_PS:.0f} ps")

        low, high = spread([latency + offset["clk_ctl"] for latency in latencies(internal, "clk_ctl")])
        report(low is not None and high <= DIVIDED_MAX_PS, f"{context}.insertion.clk_ctl",
               f"{span(low, high)} from the clk_mem pin, limit {DIVIDED_MAX_PS:.0f} ps")

        crossing_skew(f"{context}.crossing", crossings, composed, offset)

        # Across levels: the top's registers at this partition's line ports
        # against the partition's own line registers.
        outside = latencies(top.registers["top"], "clk_ctl", f"line:{context}")
        inside = [latency + offset["clk_ctl"] for latency in latencies(internal, "clk_ctl", "line")]
        if not outside or not inside:
            report(False, f"{context}.levels", "no line registers on one side")
            continue
        worst = max(max(inside) - min(outside), max(outside) - min(inside))
        report(worst <= LEVEL_SKEW_PS, f"{context}.levels",
               f"{worst:.1f} ps between {len(outside)} top and {len(inside)} partition line registers "
               f"(any pair), limit {LEVEL_SKEW_PS:.0f} ps")


def top_clocks(top):
    registers = top.registers["top"]
    missing = unclocked(registers)
    report(missing == 0, "top.clocked", f"{len(registers) - missing} of {len(registers)} registers reach a clock")

    ports = [latency for _, latency, roles in registers.values() if latency is not None and "port" in roles]
    low, high = spread(ports)
    report(low is not None and low >= INSERTION_PS - PORT_WINDOW_PS and high <= INSERTION_PS + PORT_WINDOW_PS,
           "top.insertion.ports", f"{span(low, high)} at {len(ports)} host, far and phase registers, "
           f"target {INSERTION_PS:.0f} +- {PORT_WINDOW_PS:.0f} ps")

    crossing_skew("top.crossing", top.crossings.get("top", []),
                  lambda name: registers.get(name, (None, None, None))[1], {"clk_mem": 0.0, "clk_ctl": 0.0, "clk_far": 0.0})

    # Tracker SRAM clock lead over the tracker's clk_ctl registers and its
    # mid-cycle and write-back registers on clk_mem
    srams = [latency for _, master, _, latency in top.srams
             if master in ("fakeram_256x128", "fakeram7_256x32") and latency is not None]
    followers = [latency for name, (clock, latency, _) in registers.items() if name.startswith("u_tracker.")
                 and latency is not None and (clock == "clk_ctl" or (clock == "clk_mem" and ("mid_" in name or "write_back" in name)))]
    if len(srams) != 12 or not followers:
        report(False, "top.tracker_lead", f"{len(srams)} of 12 tracker SRAM clock pins and {len(followers)} registers timed")
        return
    least, most = min(followers) - max(srams), max(followers) - min(srams)
    report(least >= LEAD_MIN_PS and most <= LEAD_MAX_PS, "top.tracker_lead",
           f"{least:.1f} to {most:.1f} ps ahead of {len(followers)} registers, target {LEAD_MIN_PS:.0f} to {LEAD_MAX_PS:.0f} ps")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    partition = Dump(sys.argv[1])
    top = Dump(sys.argv[2]) if len(sys.argv) == 3 else None

    print(f"parasitics: partition {partition.parasitics}" + (f", top {top.parasitics}" if top else ""))
    for dump in (partition, top):
        if dump and dump.unread:
            report(False, "dump", f"{len(dump.unread)} lines not understood, first: {dump.unread[0]}")
    if top:
        top_floorplan(top)
        slvt_share("top", top.cells, top.slvt)
        slvt_share("block", top.cells + 4 * partition.cells, top.slvt + 4 * partition.slvt)
        top_clocks(top)
        partition_clocks(partition, top)
    else:
        partition_floorplan(partition)
        slvt_share("partition", partition.cells, partition.slvt)
        partition_clocks(partition, None)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
