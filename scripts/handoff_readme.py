#!/usr/bin/env python3
"""README of the hand-off folder"""

import argparse
import os
import sys
import textwrap


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def read_figures(path):
    figures = {"reference": {}, "sram": set(), "derate": {}, "load": set()}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["reference"]:
                figures["reference"][words[1]] = (words[2], words[3])
            elif words[:1] == ["sram"]:
                figures["sram"].add(words[1])
            elif words[:1] == ["derate"]:
                options = words[1].split(",")
                if "cell_delay" in options or not set(options) - {"early", "late"}:
                    for kind in {"early", "late"} & set(options) or {"early", "late"}:
                        figures["derate"][kind] = words[2]
            elif words[:1] == ["load"]:
                figures["load"].add(float(words[2]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--figures", required=True, help="folder of the sessions' port timing")
    parser.add_argument("handoff", help="folder of the views")
    args = parser.parse_args()

    top = args.top
    figures = {}
    for mode in args.modes:
        for corner in args.corners:
            figures[mode, corner] = read_figures(os.path.join(args.figures, f"handoff_{mode}_{corner}.txt"))
    typical = "tt"
    first = figures[args.modes[0], typical]
    if set(first["derate"]) != {"early", "late"} or len(first["load"]) != 1:
        fail("the typical session recorded no single derate pair or port load")
    early, late = first["derate"]["early"], first["derate"]["late"]
    load = f"{first['load'].pop():g}"

    # Describe each file
    contents = {
        f"{top}.gds": "merged layout that DRC and LVS check, with the SRAMs as empty cells",
        f"{top}.lef": "abstract with the edge pins, VDD and VSS on the M8 and M9 straps, and M1 to M7 blocked",
        f"{top}.v": "netlist of the routed layout",
        f"{top}_pg.v": "the same netlist with its VDD and VSS connections, for integration",
        "clocks.txt": "core insertion delay and skew and the forwarded clock's offset, without derates",
        "checks.txt": "output of the checks that the views passed",
        "README.txt": "this file",
    }
    for corner in args.corners:
        contents[f"{top}_{corner}.spef"] = f"parasitics for {corner.upper()}"
    for mode in args.modes:
        contents[f"{top}_{mode}_source.sdc"] = f"{mode} mode constraint files in one file, with their comments"
        for corner in args.corners:
            contents[f"{top}_{mode}_{corner}.lib"] = f"timing view of the {mode} mode at {corner.upper()}"
            contents[f"{top}_{mode}_{corner}.sdc"] = f"{mode} mode constraints as the {corner.upper()} session " \
                "wrote them"
    present = set(os.listdir(args.handoff)) | {"checks.txt", "README.txt"}
    unknown = sorted(present - set(contents))
    missing = sorted(set(contents) - present)
    if unknown or missing:
        fail(f"{args.handoff}: files not described: {' '.join(unknown) or 'none'}; "
             f"missing: {' '.join(missing) or 'none'}")

    estimates = [f"{top}_{mode}_{corner}.lib" for (mode, corner), figure in figures.items() if figure["sram"]]
    changed = []
    for mode in args.modes:
        for corner in args.corners:
            for name, picked in figures[mode, corner]["reference"].items():
                if corner != typical and picked != figures[mode, typical]["reference"].get(name):
                    changed.append((mode, corner, name))
    modes = " and ".join([", ".join(args.modes[:-1]), args.modes[-1]] if len(args.modes) > 1 else args.modes)

    width = max(map(len, contents))
    rule = f"{'=' * width}  {'=' * 30}"
    lines = ["Ammolite-FDR hand-off views", "===========================", ""]
    lines += paragraph(f"make handoff wrote these views from the one routed database on which the {modes} modes "
                       "sign off, and they passed the checks in checks.txt on the way out.")
    lines += ["Files", "-----", "", rule, f"{'file':{width}s}  contents", rule]
    lines += [f"{name:{width}s}  {text}" for name, text in sorted(contents.items())]
    lines += [rule, "", "Timing views", "------------", ""]
    lines += paragraph(
        "Each Liberty view was written in a timing session of its own mode and corner, from the parasitics of the "
        "routed layout and the signed-off constraints without their set_driving_cell lines, so you add your own "
        "drivers at the ports. Its delay arcs (clock to output and the clock tree) carry no derate, so you must "
        f"apply the block's derates of {early} early and {late} late to get the signed-off arrivals. Its setup and "
        f"hold constraints already include them. The block was signed off with {load} fF on every output.")
    lines += paragraph(
        "The views leave out exceptions that end with -to, so pwr_lp_active has plain clock-to-output arcs without "
        "its bound. The resets and pwr_lp_sel, which sign-off bounds only by set_max_delay, have setup arcs to the "
        "clocks of the registers that they reach and no hold arcs.")
    sram = ("The SRAM views are typical-only abstracts, which every corner reads with 10% derates, so every figure "
            "that rests on them is an estimate.")
    if estimates:
        lines += paragraph(sram + " These views have arcs that pass an SRAM, listed in their headers:")
        lines += [f"  {name}" for name in estimates] + [""]
    else:
        lines += paragraph(sram + " No arc of these views passes an SRAM.")
    lines += ["Parasitics", "----------", ""]
    lines += paragraph("ASAP7 has one set of extraction rules, so the SPEF files of the corners are copies of the "
                       "layout's one extraction, with which every timing view was written.")
    lines += ["Constraints", "-----------", ""]
    lines += paragraph(
        "The port delays count from one register of each clock tree, the one whose clock arrival is nearest the "
        "mean of its tree. The sign-off helper picks it on the extracted layout as the constraints are read, at each "
        "corner anew, so the constraint files in the repository need the helper. The constraints here stand alone "
        "and name the registers instead. Each written file holds exactly the constraints of its mode and corner as "
        "the session read them, lists every port and sets the clocks propagated. Each _source file holds the mode's "
        f"constraint files in one file, with the comments that give the reason of each exception, names the "
        f"registers of the {typical.upper()} session and reads to exactly the commands of the {typical.upper()} "
        "written file.")
    if changed:
        lines += paragraph(f"The sessions of the other corners pick other registers {len(changed)} times. The written "
                           "files of those corners hold them, and the _source files name them in comments beside the "
                           f"{typical.upper()} registers.")
    else:
        lines += paragraph("The sessions of the other corners pick the same registers.")

    with open(os.path.join(args.handoff, "README.txt"), "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote README.txt: {len(contents)} files, {len(estimates)} estimates, {len(changed)} registers "
          f"picked apart from {typical.upper()}")


if __name__ == "__main__":
    main()
