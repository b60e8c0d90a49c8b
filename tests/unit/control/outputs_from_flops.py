"""Fails unless every output bit of a module is driven straight by a flop's Q.

Usage: outputs_from_flops.py NETLIST.json MODULE
"""
import json
import sys

netlist_file, module_name = sys.argv[1], sys.argv[2]
module = json.load(open(netlist_file))["modules"][module_name]

drivers = {}
for name, cell in module["cells"].items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (name, cell["type"], port)

faults = []
for port, info in module["ports"].items():
    if info["direction"] != "output":
        continue
    for index, bit in enumerate(info["bits"]):
        driver = drivers.get(bit)
        if driver is None or "dff" not in driver[1] or driver[2] != "Q":
            faults.append(f"{port}[{index}] driven by {driver}")

for fault in faults:
    print("NOT FROM A FLOP:", fault)
print(f"{module_name}: {len(faults)} outputs not driven by a flop")
sys.exit(1 if faults else 0)
