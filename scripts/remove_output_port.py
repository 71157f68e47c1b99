#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module_end = text.index(");")
header = text[:module_end]
body = text[module_end:]

for port in args.port:
    before = header
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
    if header == before:
        sys.exit("port %s not in the module header" % port)
    declaration = re.compile(r"^\s*output\s*(\[[^\]]*\])?\s*%s\s*;\s*$\n" % re.escape(port), re.M)
    body, found = declaration.subn("", body)
    if found != 1:
        sys.exit("port %s declared %d times" % (port, found))
    body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*$\n" % re.escape(port), "", body, flags=re.M)

header = re.sub(r",\s*$", "", header)
open(args.output, "w").write(header + body)
