#!/usr/bin/env python3
# Nets rerouted between two layouts

import argparse
import re
import sys

ROUTE_WORDS = ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD")


class ParseError(Exception):
    pass


def read_sections(path, names):
    """The statements of each named section, as {section: [statement text]}, and the count its header gave."""
    sections = {}
    counts = {}
    current = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(\w+)\s+(\d+)\s*;$", stripped)
                if match and match.group(1) in names:
                    current = match.group(1)
                    if current in sections:
                        raise ParseError("%s:%d: second %s section" % (path, number, current))
                    counts[current] = int(match.group(2))
                    sections[current] = []
                continue
            if stripped == "END %s" % current:
                if statement:
                    raise ParseError("%s:%d: statement not ended before END %s" % (path, number, current))
                current = None
                continue
            if not stripped:
                continue
            if not statement and not stripped.startswith("- "):
                raise ParseError("%s:%d: %s statement does not start with '-': %s" % (path, number, current,
                                                                                   stripped[:60]))
            statement.append(stripped)
            if stripped.endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    if current is not None:
        raise ParseError("%s: section %s has no END" % (path, current))
    for name in names:
        if name not in sections:
            raise ParseError("%s: no %s section" % (path, name))
        if len(sections[name]) != counts[name]:
            raise ParseError("%s: %s lists %d statements for %d" % (path, name, len(sections[name]), counts[name]))
    return sections


def split_net(statement, path):
    """Name, connections and wiring paths of one net statement."""
    body = statement[:-1].strip() if statement.endswith(";") else statement
    match = re.match(r"^- (\S+)\s*(.*)$", body)
    if not match:
        raise ParseError("%s: cannot read net statement %s" % (path, statement[:80]))
    name, rest = match.groups()
    # Connections come before the first '+'; a '+' inside a name does not occur in these DEFs.
    plus = rest.find("+")
    connections_text = rest if plus < 0 else rest[:plus]
    options_text = "" if plus < 0 else rest[plus:]
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)", connections_text))
    if re.sub(r"\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\)", "", connections_text).strip():
        raise ParseError("%s: net %s: cannot read its connections" % (path, name))
    tokens = options_text.split()
    paths = []
    others = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if current:
                paths.append(" ".join(current))
            current = [tokens[index + 1]]
            index += 2
            continue
        if token == "NEW" and current is not None:
            paths.append(" ".join(current))
            current = ["NEW"]
            index += 1
            continue
        if token == "+":
            if current:
                paths.append(" ".join(current))
            current = None
            others.append(token)
            index += 1
            continue
        if current is not None:
            current.append(token)
        else:
            others.append(token)
        index += 1
    if current:
        paths.append(" ".join(current))
    # The first path starts with the status word; count it as a plain path so that ROUTED and NEW paths compare alike.
    normalised = []
    for item in paths:
        words = item.split(" ", 1)
        if len(words) < 2:
            raise ParseError("%s: net %s: empty routing path" % (path, name))
        normalised.append(words[1])
    return name, connections, tuple(sorted(normalised)), " ".join(others)


def read_nets(path, section):
    nets = {}
    for statement in read_sections(path, [section])[section]:
        name, connections, wiring, others = split_net(statement, path)
        if name in nets:
            raise ParseError("%s: net %s listed twice in %s" % (path, name, section))
        nets[name] = (connections, wiring, others)
    return nets


def compare(base, changed):
    rerouted = []
    reconnected = []
    for name in sorted(set(base) | set(changed)):
        if name not in base or name not in changed:
            rerouted.append(name)
            continue
        if base[name][1] != changed[name][1]:
            rerouted.append(name)
        if base[name][0] != changed[name][0]:
            reconnected.append(name)
    return rerouted, reconnected


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--max", type=int, default=None, help="fail (exit 2) when more nets than this were rerouted")
    parser.add_argument("--quiet", action="store_true", help="print the counts alone")
    args = parser.parse_args()
    try:
        results = {}
        for section in ("NETS", "SPECIALNETS"):
            base_nets = read_nets(args.base, section)
            changed_nets = read_nets(args.changed, section)
            results[section] = compare(base_nets, changed_nets)
            if section == "NETS":
                base_names = set(base_nets)
                changed_names = set(changed_nets)
    except ParseError as error:
        print("rerouted_nets: %s" % error, file=sys.stderr)
        return 1
    rerouted, reconnected = results["NETS"]
    special_rerouted, special_reconnected = results["SPECIALNETS"]
    print("nets rerouted: %d" % len(rerouted))
    print("nets with changed connections: %d" % len(reconnected))
    print("special nets changed: %d" % len(set(special_rerouted) | set(special_reconnected)))
    if not args.quiet:
        for name in rerouted:
            if name not in base_names:
                note = " (new)"
            elif name not in changed_names:
                note = " (removed)"
            elif name in reconnected:
                note = ""
            else:
                note = " (connections unchanged)"
            print("  rerouted %s%s" % (name, note))
        for name in reconnected:
            if name not in rerouted:
                print("  reconnected, wiring unchanged %s" % name)
        for name in sorted(set(special_rerouted) | set(special_reconnected)):
            print("  special %s" % name)
    if args.max is not None and len(rerouted) > args.max:
        print("rerouted_nets: %d nets rerouted, more than %d" % (len(rerouted), args.max), file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
