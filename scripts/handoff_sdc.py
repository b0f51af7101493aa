#!/usr/bin/env python3
"""Standalone constraints of a mode"""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\[file join \$constraint_dir (\S+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+(/\S*signoff\S*)\s*$")
REFERENCE = re.compile(r"^\s*set (\w+) \[at_mean_arrival \S+\]\s*$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_references(path):
    references = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["reference"]:
                references[words[1]] = (words[2], words[3])
    return references


def flatten(path, references, sources):
    sources.append(path)
    folder = os.path.dirname(path)
    lines = []
    with open(path) as channel:
        for line in channel.read().splitlines():
            included = SOURCE.match(line)
            reference = REFERENCE.match(line)
            if included:
                name = os.path.join(folder, included.group(1))
                lines.append(f"# {os.path.basename(name)} in line")
                lines.extend(flatten(name, references, sources))
                lines.append(f"# end of {os.path.basename(name)}")
            elif HELPER.match(line):
                first = next(iter(references)).upper()
                lines.append(f"# The sign-off helper picked these registers on the extracted tree at {first}, each the")
                lines.append("# one whose clock arrival is nearest the mean of its clock's registers.")
            elif reference:
                name = reference.group(1)
                picks = []
                for corner, figures in references.items():
                    if name not in figures:
                        fail(f"{path}: the {corner} session recorded no register for {name}")
                    picks.append((corner, figures[name]))
                (corner, (clock, pin)), others = picks[0], picks[1:]
                lines.append(f"set {name} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
                for other, (_, other_pin) in others:
                    lines.append(f"# At {other.upper()} the helper picks {other_pin}." if other_pin != pin
                                 else f"# At {other.upper()} the helper picks the same register.")
            elif re.search(r"(^|[;\[])\s*source\s|at_mean_arrival|mean_clock_arrival", line.split("#")[0]):
                fail(f"{path}: this line can't stand alone: {line.strip()}")
            else:
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--references", action="append", required=True, metavar="CORNER=FILE",
                        help="port timing of the mode's session at a corner, the corner of the written registers first")
    parser.add_argument("sdc", help="the mode's constraints")
    parser.add_argument("output", help="constraints in one file")
    args = parser.parse_args()

    references = {}
    for entry in args.references:
        corner, _, path = entry.partition("=")
        references[corner] = read_references(path)
    sources = []
    body = flatten(args.sdc, references, sources)
    title = body[0] if body and body[0].startswith("#") else f"# {os.path.basename(args.sdc)}"
    corner = next(iter(references)).upper()
    names = ", ".join(os.path.basename(source) for source in sources)
    header = [
        f"{title}, as signed off, in one file",
        f"# Written by scripts/handoff_sdc.py from {names},",
        f"# with the registers that the port delays count from as the {corner} session found them.",
    ]
    with open(args.output, "w") as channel:
        channel.write("\n".join(header + body[1:]) + "\n")
    used = sum(1 for line in body if line.startswith("set ") and "-reference_pin" in line)
    print(f"wrote {args.output} from {names}, with {used} registers of the helper in line")


if __name__ == "__main__":
    main()
