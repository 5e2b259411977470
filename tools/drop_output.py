"""Turns an output port of a flat structural netlist into an internal wire, in place."""

import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{path}: no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"{path}: no output declaration of {port}")

open(path, "w").write(text)
