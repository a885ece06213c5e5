#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports."""

import re
import sys

if len(sys.argv) < 4:
    raise SystemExit("usage: remove_ports.py NETLIST COPY PORT...")
source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()

# Drop each port from the module's port list, its declaration and the assigns that drive it
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
    if count == 0:
        raise SystemExit(f"remove_ports: no port {port} in {source}")
header = re.sub(r",\s*$", "", header)
body = text[header_end:]
for port in ports:
    body, declared = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % re.escape(port), "", body, flags=re.M)
    if declared != 1:
        raise SystemExit(f"remove_ports: {port} is not declared once as an output")
    body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*\n" % re.escape(port), "", body, flags=re.M)
    # Leave the port buffers' outputs open
    body = re.sub(r"\.(X|Y|Q|Q_N)\(\s*%s(\[\d+\])?\s*\)" % re.escape(port), r".\1()", body)
    if re.search(r"\b%s\b" % re.escape(port), body):
        raise SystemExit(f"remove_ports: {port} is still used in {source}")
open(copy, "w").write(header + body)
print(f"remove_ports: {', '.join(sorted(ports))} taken off {copy}")
