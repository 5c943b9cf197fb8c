"""Cut a window out of a VCD file, from the first rise of a named signal."""

import argparse
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--start", required=True,
                        help="signal whose first rise opens the window, as scope/scope/name")
    parser.add_argument("--length-ns", type=float, required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    *scope_path, signal = arguments.start.split("/")

    # Header
    header = []
    scopes = []
    start_code = None
    timescale_ps = None
    source = open(arguments.source, "r", errors="replace")
    pending_timescale = False
    for line in source:
        header.append(line)
        words = line.split()
        if pending_timescale and words:
            timescale_ps = timescale_in_ps(words[0])
            pending_timescale = False
        if not words:
            continue
        if words[0] == "$timescale":
            if len(words) > 1 and words[1] != "$end":
                timescale_ps = timescale_in_ps("".join(words[1:3]) if words[1].isdigit() else words[1])
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and scopes == scope_path and words[4] == signal:
            start_code = words[3]
        elif words[0] == "$enddefinitions":
            break
    if start_code is None:
        sys.exit(f"{arguments.start} is not in {arguments.source}")
    if timescale_ps is None:
        sys.exit(f"{arguments.source} gives no timescale")
    length = round(arguments.length_ns * 1000.0 / timescale_ps)

    # Values up to the first rise of the start signal, then the window. The
    # window opens with every signal's value at that time, and its times count
    # from zero, so that the activity reader takes it for a whole run.
    values = {}
    time = 0
    start = None
    target = None
    for line in source:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if start is not None:
                if time > start + length:
                    break
                target.write(f"#{time - start}\n")
            continue
        if head == "$":
            continue
        if head in "bBrR":
            value, code = line.split()
        else:
            value, code = line[0], line[1:].strip()
        if start is None:
            if code == start_code and value == "1" and values.get(code) == "0":
                start = time
                target = open(arguments.target, "w")
                target.writelines(header)
                target.write("#0\n$dumpvars\n")
                values[code] = value
                for known, held in values.items():
                    target.write(f"{held} {known}\n" if len(held) > 1 or held[0] in "bBrR" else f"{held}{known}\n")
                target.write("$end\n")
                continue
            values[code] = value
        else:
            target.write(line)
    if start is None:
        sys.exit(f"{arguments.start} never rises in {arguments.source}")
    target.write(f"#{length}\n")
    target.close()
    print(f"window from {start * timescale_ps / 1000.0:.1f} ns to "
          f"{min(time, start + length) * timescale_ps / 1000.0:.1f} ns of {arguments.source}")
    if time < start + length:
        sys.exit(f"{arguments.source} ends before the window does")


def timescale_in_ps(text):
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    number = "".join(c for c in text if c.isdigit()) or "1"
    unit = text[len(number):] if text.startswith(number) else text
    return int(number) * units[unit]


if __name__ == "__main__":
    main()
