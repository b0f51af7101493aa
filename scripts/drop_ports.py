#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())

    # Take the ports out of the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"FAIL ports {missing} are not in the header of {args.top}")
    kept = [name for name in names if name not in args.port]
    new_header = f"module {args.top} ({', '.join(kept)});"

    # Turn their declarations into wires
    body = text[header.end():end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"FAIL no single output declaration of {port}")

    with open(args.output, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[end:])
    print(f"wrote {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
