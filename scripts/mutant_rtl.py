#!/usr/bin/env python3
"""Writes a copy of a level's RTL in which one instance, and no other, carries a patch."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--instance", required=True, help="path below the top, such as u_north.u_bist.u_march")
parser.add_argument("--patch", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("files", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()

# One module per file
modules = {}
for path in arguments.files:
    for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
        modules[name] = path
if arguments.top not in modules:
    sys.exit(f"no module {arguments.top} in the files given")


def instance_type(text, instance):
    found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*" + re.escape(instance) + r"\s*\(", text, re.M)
    if len(found) != 1:
        return None
    return found[0]


# Modules along the path, each under a name of its own, so that other
# instances of the same modules stay as they are
chain = [arguments.top]
for instance in arguments.instance.split("."):
    module = instance_type(modules[chain[-1]].read_text(), instance)
    if module not in modules:
        sys.exit(f"{chain[-1]} has no instance {instance} of a module in the files given")
    chain.append(module)

arguments.out.mkdir(parents=True, exist_ok=True)
texts = {name: modules[name].read_text() for name in chain}

# The patch applies to the source file of the last module. It runs in a
# folder of its own, since patch refuses a path through a symbolic link.
last = chain[-1]
with tempfile.TemporaryDirectory() as folder:
    source = pathlib.Path(folder) / "source.sv"
    source.write_text(texts[last])
    result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", str(source), str(arguments.patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip() or result.stdout.strip():
        sys.exit(f"{arguments.patch} does not apply to {modules[last]}: {result.stdout}{result.stderr}")
    texts[last] = source.read_text()
if texts[last] == modules[last].read_text():
    sys.exit(f"{arguments.patch} changes nothing")

renamed = {name: f"{name}_mutant" for name in chain[1:]}
for parent, instance, child in zip(chain, arguments.instance.split("."), chain[1:]):
    pattern = r"^(\s*)" + re.escape(child) + r"(\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*" + re.escape(instance) + r"\s*\()"
    texts[parent], count = re.subn(pattern, r"\g<1>" + renamed[child] + r"\2", texts[parent], flags=re.M)
    if count != 1:
        sys.exit(f"instance {instance} of {parent} was not renamed")
for name in chain[1:]:
    texts[name], count = re.subn(r"^module\s+" + name + r"\b", "module " + renamed[name], texts[name], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"module {name} was not renamed")

# File list: the originals, the top's copy in place of its own, and the renamed copies
files = []
for path in arguments.files:
    if path == modules[arguments.top]:
        copy = arguments.out / path.name
        copy.write_text(texts[arguments.top])
        files.append(copy)
    else:
        files.append(path)
for name in chain[1:]:
    copy = arguments.out / f"{renamed[name]}.sv"
    copy.write_text(texts[name])
    files.append(copy)
(arguments.out / "files.f").write_text("".join(f"{path}\n" for path in files))
print(" ".join(chain) + f": {arguments.patch.name} on {arguments.instance}")
