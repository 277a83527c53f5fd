#!/usr/bin/env python3
"""Copy a gate netlist with one output port of the top turned into a wire,
as the equivalence job needs when the reference drops that port."""
import re
import sys

netlist, top, port, output = sys.argv[1:5]
text = open(netlist).read()
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
if not start:
    sys.exit(f"remove_port: no module {top} in {netlist}")
end = text.index(";", start.end())
header = text[start.start():end]
header, count = re.subn(r",\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
if not count:
    header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header, count=1)
if not count:
    sys.exit(f"remove_port: {port} is not in the port list of {top}")
body_end = text.index("endmodule", end)
body = text[end:body_end]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if not count:
    sys.exit(f"remove_port: no output declaration of {port} in {top}")
open(output, "w").write(text[:start.start()] + header + body + text[body_end:])
