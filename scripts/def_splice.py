# Routed DEF of a metal-only ECO: the patched DEF with the changed nets' wiring from the scratch route
import argparse
import re
import sys


def stop(text):
    print("def splice: %s" % text)
    sys.exit(1)


def net_statements(path):
    """Lines of the DEF, and the line span of each net statement by name"""
    lines = open(path).read().splitlines(keepends=True)
    begin = end = None
    for number, line in enumerate(lines):
        if re.fullmatch(r"NETS \d+ ;", line.strip()):
            begin = number + 1
        elif line.strip() == "END NETS":
            end = number
    if begin is None or end is None or end < begin:
        stop("%s has no NETS section" % path)
    spans = {}
    name = None
    for number in range(begin, end + 1):
        text = lines[number].strip()
        if name is not None and (number == end or text.startswith("- ")):
            spans[name] = (spans[name], number)
            name = None
        if number < end and text.startswith("- "):
            name = text.split()[1]
            if name in spans:
                stop("%s names net %s twice" % (path, name))
            spans[name] = number
        elif number < end and name is None:
            stop("%s:%d: text outside a net statement" % (path, number + 1))
    return lines, spans


def is_routed(lines):
    return any(re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", line) for line in lines)


def net_head(lines):
    """Name, connections and attributes ahead of the wiring"""
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", " ".join(lines))[0]
    return text.replace(";", " ").split()


def main():
    parser = argparse.ArgumentParser(description="Puts the scratch route's wiring of the changed nets into "
                                                 "the patched DEF.")
    parser.add_argument("patched", help="DEF of the edit session, with the changed nets unrouted")
    parser.add_argument("scratch", help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("final", help="DEF to write")
    arguments = parser.parse_args()

    patched_lines, patched_spans = net_statements(arguments.patched)
    scratch_lines, scratch_spans = net_statements(arguments.scratch)
    changed = open(arguments.changed).read().split()
    if not changed:
        stop("no changed nets")

    # The scratch route must have changed nothing but the changed nets'
    # wiring. Anything else, such as a cell that an antenna repair added,
    # would not fit the patched design.
    def outside(lines, spans):
        inside = set()
        for name in changed:
            if name in spans:
                inside.update(range(*spans[name]))
        return [line for number, line in enumerate(lines) if number not in inside]

    patched_outside = outside(patched_lines, patched_spans)
    scratch_outside = outside(scratch_lines, scratch_spans)
    if patched_outside != scratch_outside:
        for patched_line, scratch_line in zip(patched_outside, scratch_outside):
            if patched_line != scratch_line:
                stop("the scratch DEF differs beyond the changed nets: '%s' against '%s'" %
                     (patched_line.strip(), scratch_line.strip()))
        stop("the scratch DEF differs beyond the changed nets in its length")

    # Changed nets: unrouted in the patched DEF, routed in the scratch DEF
    replacements = {}
    for name in changed:
        if name not in patched_spans or name not in scratch_spans:
            stop("changed net %s is missing from the %s DEF" % (name, "patched" if name not in patched_spans
                                                                else "scratch"))
        begin, end = patched_spans[name]
        patched_net = patched_lines[begin:end]
        begin, end = scratch_spans[name]
        scratch_net = scratch_lines[begin:end]
        if is_routed(patched_net):
            stop("changed net %s carries wiring in the patched DEF" % name)
        if net_head(patched_net) != net_head(scratch_net):
            stop("changed net %s has other connections or attributes in the scratch DEF" % name)
        connections = len(re.findall(r"\( \S+ \S+ \)", "".join(patched_net).split("+")[0]))
        if connections > 1 and not is_routed(scratch_net):
            stop("changed net %s has no wiring in the scratch DEF" % name)
        replacements[patched_spans[name][0]] = (patched_spans[name][1], scratch_net)
        print("def splice: %s, %d lines of wiring" % (name, len(scratch_net) - len(patched_net)))

    with open(arguments.final, "w") as final:
        number = 0
        while number < len(patched_lines):
            if number in replacements:
                end, scratch_net = replacements[number]
                final.writelines(scratch_net)
                number = end
            else:
                final.write(patched_lines[number])
                number += 1
    print("def splice: %d nets spliced into %s" % (len(changed), arguments.final))


if __name__ == "__main__":
    main()
