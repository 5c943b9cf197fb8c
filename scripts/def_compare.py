# Routed DEF after a metal-only ECO against the DEF it started from
import argparse
import difflib
import re
import sys

NAMED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                  "SCANCHAINS", "STYLES"}
LISTED_SECTIONS = NAMED_SECTIONS | {"BLOCKAGES", "FILLS", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
HEADER_NAMES = {"ROW": "rows", "TRACKS": "tracks", "GCELLGRID": "gcell grid", "DIEAREA": "die area"}


class DefError(Exception):
    pass


def read_def(path):
    """Top-level lines, and the statements of each listed section"""
    header = []
    sections = {}
    section = None
    statement = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError("%s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if section is None:
            match = re.fullmatch(r"([A-Z]+) (\d+) ;", text)
            if match and match.group(1) in LISTED_SECTIONS:
                section = match.group(1)
                if section in sections:
                    raise DefError("%s:%d: second %s section" % (path, number, section))
                sections[section] = {"count": int(match.group(2)), "statements": []}
                statement = None
            elif text:
                header.append(" ".join(text.split()))
            continue
        if text == "END " + section:
            section = None
            continue
        if text.startswith("- "):
            statement = [text]
            sections[section]["statements"].append(statement)
        elif statement is None:
            raise DefError("%s:%d: %s holds text outside a statement" % (path, number, section))
        else:
            statement.append(text)
    if section is not None:
        raise DefError("%s: %s has no end" % (path, section))
    if not header or header[-1] != "END DESIGN":
        raise DefError("%s: no END DESIGN" % path)
    for name, content in sections.items():
        content["statements"] = [" ".join(" ".join(lines).split()) for lines in content["statements"]]
        if len(content["statements"]) != content["count"]:
            raise DefError("%s: %s counts %d statements and holds %d" % (path, name, content["count"],
                                                                           len(content["statements"])))
        if name in NAMED_SECTIONS:
            named = {}
            for text in content["statements"]:
                key = text.split()[1]
                if key in named:
                    raise DefError("%s: %s names %s twice" % (path, name, key))
                named[key] = text
            content["named"] = named
    return header, sections


def split_net(text):
    """Connections, other attributes and wiring of one net statement"""
    tokens = text.split()
    tokens = tokens[2:-1] if tokens[-1] == ";" else tokens[2:]
    connections = []
    attributes = []
    wiring = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    in_wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in WIRING:
                in_wiring = True
            elif keyword in NET_ATTRIBUTES:
                in_wiring = False
        (wiring if in_wiring else attributes).append(token)
        index += 1
    return sorted(connections), " ".join(attributes), " ".join(wiring)


def pieces(wiring):
    tokens = wiring.split()
    return tokens.count("NEW") + 1 if tokens else 0


def main():
    parser = argparse.ArgumentParser(description="Compares a routed DEF after a metal-only ECO with its start.")
    parser.add_argument("start", help="routed DEF before the ECO")
    parser.add_argument("final", help="routed DEF after the ECO")
    parser.add_argument("changed", help="nets whose connections the edit list changed, one a line")
    arguments = parser.parse_args()

    failures = []

    def report(verdict, text):
        if verdict == "FAIL":
            failures.append(text)
        print("%-5s %s" % (verdict, text))

    try:
        start_header, start_sections = read_def(arguments.start)
        final_header, final_sections = read_def(arguments.final)
        changed = set(open(arguments.changed).read().split())
    except (DefError, OSError) as error:
        print("FAIL  %s" % error)
        print("metal ECO compare: could not run")
        sys.exit(2)

    # Lines outside the sections: design, units, die area, rows, tracks
    if start_header == final_header:
        report("pass", "header, rows and tracks: %d lines the same" % len(start_header))
    else:
        for line in difflib.unified_diff(start_header, final_header, lineterm="", n=0):
            if line[:1] in "+-" and line[:3] not in ("+++", "---"):
                kind = HEADER_NAMES.get(line[1:].split()[0], "header")
                report("FAIL", "%s: %s %s" % (kind, "start" if line[0] == "-" else "final", line[1:]))

    # Every section but the nets, statement by statement
    for section in sorted((set(start_sections) | set(final_sections)) - {"NETS"}):
        start = start_sections.get(section)
        final = final_sections.get(section)
        label = section.lower()
        if start is None or final is None:
            report("FAIL", "%s: only in the %s DEF" % (label, "start" if final is None else "final"))
            continue
        if "named" not in start:
            if start["statements"] == final["statements"]:
                report("pass", "%s: %d the same" % (label, len(start["statements"])))
            else:
                report("FAIL", "%s differ" % label)
            continue
        start_named, final_named = start["named"], final["named"]
        differing = 0
        for name in sorted(set(start_named) | set(final_named)):
            if name not in final_named:
                report("FAIL", "%s: %s only in the start DEF" % (label, name))
            elif name not in start_named:
                report("FAIL", "%s: %s only in the final DEF" % (label, name))
            elif start_named[name] != final_named[name]:
                report("FAIL", "%s: %s was %s, is %s" % (label, name, start_named[name], final_named[name]))
            else:
                continue
            differing += 1
        if not differing:
            report("pass", "%s: %d the same" % (label, len(start_named)))

    # Nets: wiring and connections
    start_nets = start_sections.get("NETS", {"named": {}})["named"]
    final_nets = final_sections.get("NETS", {"named": {}})["named"]
    wiring_changed = set()
    connections_changed = set()
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in final_nets:
            report("FAIL", "net %s: only in the start DEF" % name)
            continue
        final = split_net(final_nets[name])
        if name in start_nets:
            start = split_net(start_nets[name])
            if start[1] != final[1]:
                report("FAIL", "net %s: attributes were '%s', are '%s'" % (name, start[1], final[1]))
        else:
            start = ([], final[1], "")
            report("note", "net %s: only in the final DEF" % name)
        if start[0] != final[0]:
            connections_changed.add(name)
            gained = sorted(set(final[0]) - set(start[0]))
            lost = sorted(set(start[0]) - set(final[0]))
            print("connections differ: %s (gained %s; lost %s)" %
                  (name, ", ".join(gained) or "none", ", ".join(lost) or "none"))
        if start[2] != final[2]:
            wiring_changed.add(name)
            print("wiring differs: %s (%d wires and vias before, %d after)" %
                  (name, pieces(start[2]), pieces(final[2])))
        if name in changed and len(final[0]) > 1 and not final[2]:
            report("FAIL", "net %s: %d pins and no wiring" % (name, len(final[0])))

    unchanged = len(set(start_nets) & set(final_nets) - wiring_changed - connections_changed)
    report("pass", "nets: %d the same" % unchanged)
    for kind, found in (("wiring", wiring_changed), ("connections", connections_changed)):
        if found == changed:
            report("pass", "%s: the %d changed nets alone differ" % (kind, len(changed)))
        for name in sorted(found - changed):
            report("FAIL", "%s: net %s differs and is not a changed net" % (kind, name))
        for name in sorted(changed - found):
            report("FAIL", "%s: changed net %s is as it was" % (kind, name))

    if failures:
        print("metal ECO compare: FAIL (%d)" % len(failures))
        sys.exit(1)
    print("metal ECO compare: pass")


if __name__ == "__main__":
    main()
