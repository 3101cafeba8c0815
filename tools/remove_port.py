"""Copies a flat netlist without one output port, for the equivalence check of a netlist with scan."""
import re
import sys

netlist, port, copy = sys.argv[1:4]
text = open(netlist).read()
text = re.sub(rf"^\s*assign {port}\[\d+\] = .*;\n", "", text, flags=re.M)
# a port buffer that drove the port is left with its output open
text = re.sub(rf"(\.\w+)\({port}(\[\d+\])?\)", r"\1()", text)
text = re.sub(rf"^\s*output (\[\d+:\d+\] )?{port};\n", "", text, count=1, flags=re.M)
text = re.sub(rf"(\(|,)\s*{port}\s*(,|\))", lambda m: m.group(1) if m.group(2) == "," else m.group(2), text, count=1)
if re.search(rf"\b{port}\b", text):
    sys.exit(f"{netlist}: {port} is still named after removal")
open(copy, "w").write(text)
