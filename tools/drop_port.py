#!/usr/bin/env python3
# ============================================================================
# drop_port.py   Copy a netlist with one output port made internal
# ============================================================================

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_port: no module header in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {port} is not a port of {source}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
text, count = declaration.subn(r"wire \1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
