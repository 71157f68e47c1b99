#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Brings the nets found for the ECO out as output ports of a copy of the netlist.")
parser.add_argument("netlist")
parser.add_argument("found")
parser.add_argument("output")
parser.add_argument("--prefix", default="probe_")
parser.add_argument("--swap", help="JSON map from a signal to the signal whose net it is given instead")
args = parser.parse_args()

found = json.load(open(args.found))
nets = {}
for signal in found["signals"]:
    if "net" not in signal:
        sys.exit("probe_ports: %s has no net in %s" % (signal["name"], args.found))
    nets[signal["name"]] = signal["net"]

# A wrong net on purpose, to show that the check fails.
if args.swap:
    for name, other in json.load(open(args.swap)).items():
        if name not in nets or other not in nets:
            sys.exit("probe_ports: %s or %s is not a found signal" % (name, other))
        nets[name] = nets[other]

text = open(args.netlist).read()
header_end = text.index(");")
body_end = text.rindex("endmodule")
header = text[:header_end].rstrip()
body = text[header_end + 2:body_end]

declared = set(re.findall(r"^\s*wire\s+(\S+)\s*;", body, re.M))
ports = []
assigns = []
for name, net in nets.items():
    port = args.prefix + name
    if re.search(r"\b%s\b" % re.escape(port), text):
        sys.exit("probe_ports: %s is already a name in %s" % (port, args.netlist))
    if net not in declared and not re.search(r"\.\w+\(%s\)" % re.escape(net), body):
        sys.exit("probe_ports: net %s of %s is not in %s" % (net, name, args.netlist))
    ports.append(port)
    assigns.append(" assign %s = %s;\n" % (port, net))

header += "".join(",\n    %s" % port for port in ports) + ");"
declarations = "".join("\n output %s;" % port for port in ports)
open(args.output, "w").write(header + declarations + body + "".join(assigns) + text[body_end:])
print("probe ports: %d written to %s" % (len(ports), args.output))
