#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a plain wire (stdin to stdout)."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
module = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not module:
    sys.exit("drop_port: no module header")
ports = [name.strip() for name in module.group(1).split(",")]
kept = [name for name in ports if name.lstrip("\\") != port]
if len(kept) != len(ports) - 1:
    sys.exit(f"drop_port: {port} is not a port")
header = module.group(1).replace(module.group(1), ",\n    ".join(kept))
body = text[module.end():]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port),
                      lambda match: f"wire {match.group(1) or ''}{port};", body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text[:module.start(1)] + header + text[module.end(1):module.end()] + body)
