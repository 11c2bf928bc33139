#!/usr/bin/env python3
# ============================================================================
# kit_models.py : kit cell models in a form Icarus reads
# ============================================================================
"""Usage: kit_models.py [--register-delay NS] OUTPUT_DIR MODEL.v [MODEL.v ...]

Icarus rejects edge-sensitive ifnone paths and the macro models' full
connections, so every specify block is dropped. The sequential models take
their function from the delayed_* copies that $setuphold would drive, and
those become plain assigns. The kit ships the RVT models only, so the LVT
and SLVT names are written as copies of the same function.

--register-delay puts a delay on the output of every flop and latch and
none elsewhere. A clock that passes more buffers than its neighbour's then
still sees the old data, as in silicon, where zero delay would let it race.

The kit's fakeram models OR each written word into the stored one, which the
macros do not do, so their copies write the word plainly. A fakeram model
without that write (a black box) is refused, since its outputs stay unknown.
"""

import pathlib
import re
import sys

VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


REGISTER = re.compile(r"module\s+(DFF|SDF|DHL|DLL)")
OUTPUT = re.compile(r"^(\s*)buf \((QN?), ")

ORED_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= (wd_in);"


def convert(text, register_delay):
    lines = []
    delayed = []
    in_specify = False
    in_register = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            delayed = []
            in_register = bool(REGISTER.match(stripped))
        if in_register and register_delay:
            line = OUTPUT.sub(rf"\1buf #{register_delay} (\2, ", line)
        match = re.match(r"wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;", stripped)
        if match:
            delayed += [name.strip() for name in match.group(1).split(",")]
        if stripped == "specify":
            in_specify = True
            continue
        if stripped == "endspecify":
            in_specify = False
            for name in delayed:
                lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
            continue
        if not in_specify:
            lines.append(line)
    if in_specify:
        raise SystemExit("kit_models: unterminated specify block")
    return "\n".join(lines) + "\n"


def plain_write(name, text):
    if not name.startswith("fakeram"):
        return text
    if text.count(ORED_WRITE) != 1:
        raise SystemExit(f"kit_models: the write of {name} was not found")
    return text.replace(ORED_WRITE, PLAIN_WRITE)


def without_primitives(text):
    return re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)


def main():
    arguments = sys.argv[1:]
    register_delay = None
    if arguments[:1] == ["--register-delay"]:
        register_delay = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    out = pathlib.Path(arguments[0])
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments[1:]:
        path = pathlib.Path(name)
        text = plain_write(path.name, convert(path.read_text(), register_delay))
        (out / path.name).write_text(text)
        if "_ASAP7_75t_R" not in text:
            continue
        for suffix in VT_SUFFIXES:
            copy = without_primitives(text).replace("_ASAP7_75t_R", suffix)
            (out / f"{path.stem}{suffix}.v").write_text(copy)


if __name__ == "__main__":
    main()
