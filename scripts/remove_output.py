#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: remove_output.py NETLIST TOP PORT OUTPUT")
netlist, top, port, output = sys.argv[1:]
text = open(netlist).read()

header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_output.py: no module {top} in {netlist}")
body_end = text.find("endmodule", header.end())
ports = [word.strip() for word in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"remove_output.py: {top} has no port {port}")
kept = ", ".join(word for word in ports if word != port)

body = text[header.end():body_end]
body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
if not count:
    sys.exit(f"remove_output.py: no output declaration of {port} in {top}")

head = text[:header.start()] + f"module {top}({kept});"
open(output, "w").write(head + body + text[body_end:])
