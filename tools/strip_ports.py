import re
import sys

# eqcheck compares the outputs of both designs, so ports that only the scan-stitched netlist drives are
# turned into plain wires of a copy.
source, target = sys.argv[1], sys.argv[2]
names = sys.argv[3:]
text = open(source).read()
header_end = text.index(";")
header = text[:header_end]
for name in names:
    header = re.sub(r",?\s*\b%s\b" % re.escape(name), "", header, count=1)
    header = header.replace("(,", "(")
body = text[header_end:]
for name in names:
    body = re.sub(r"\boutput(\s+\[[^]]*\])?\s+%s\s*;" % re.escape(name), r"wire\1 %s;" % name, body, count=1)
open(target, "w").write(header + body)
