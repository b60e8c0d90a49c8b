"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end])
header = re.sub(r",\s*$", "", header.rstrip())
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:], count=1)
sys.stdout.write(header + body)
