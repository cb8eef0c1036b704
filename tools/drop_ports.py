#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
    if not count:
        sys.exit("%s: no output port %s" % (source, port))
open(target, "w").write(text)
