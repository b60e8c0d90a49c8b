#!/usr/bin/env python3
"""Scan shift check on a stitched netlist, against the chain report of the scan stitch step or
with the chains traced from the netlist alone."""

import argparse
import collections
import hashlib
import os
import re
import shlex
import signal
import subprocess
import sys
import time

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]
REPORT_LINE = re.compile(r"^scan chain (\d+): (\d+) flops, (\S+) to (\S+)\s*$")
REPORT_HASH = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64})")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", re.S)
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


class CheckError(Exception):
    pass


def run_with_timeout(command, log, timeout):
    """Exit status of command, or None when it ran past timeout and was stopped."""
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    netlist_hash = None
    with open(path) as report:
        for line in report:
            if line.startswith("scan chain"):
                match = REPORT_LINE.match(line)
                if not match:
                    raise CheckError(f"unparsed chain report line: {line.strip()}")
                index, length, first, last = match.groups()
                chains[int(index)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
            match = REPORT_HASH.match(line)
            if match and match.group(1).endswith("scan_stitch.v"):
                netlist_hash = match.group(2)
    if not chains:
        raise CheckError(f"{path} lists no scan chain")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path} lists chains {sorted(chains)}")
    return chains, netlist_hash


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    assigns = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = PORT.match(statement)
        if match:
            direction, high, low, port = match.groups()
            ports[port] = (direction, int(high) - int(low) + 1 if high is not None else 1)
            continue
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns[name(match.group(2))] = name(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if match:
            master, instance, body = match.groups()
            instances[name(instance)] = (master, {pin: name(net) for pin, net in PIN.findall(body)})
    return instances, assigns, ports, text


def chain_count(ports):
    """Chains of a netlist without a report: one per bit of scan_in, matched by scan_out."""
    widths = {port: ports.get(port, (None, 0)) for port in ("scan_in", "scan_out")}
    if widths["scan_in"] != ("input", widths["scan_out"][1]) or widths["scan_out"][0] != "output":
        raise CheckError(f"no scan_in and scan_out ports of one width: {widths}")
    return widths["scan_in"][1]


def trace_chains(instances, assigns, count):
    sinks = collections.defaultdict(list)
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y"):
                sinks[net].append((instance, pin))

    # Sinks that see the value of a net, through buffers and inverter pairs
    def value_sinks(net, inverted=False, depth=0):
        found = []
        for instance, pin in sinks.get(net, []):
            master, pins = instances[instance]
            if master.startswith(BUFFERS) and pin == "A" and depth < 8:
                found += value_sinks(pins.get("X", ""), inverted, depth + 1)
            elif master.startswith("sg13g2_inv_") and pin == "A" and depth < 8:
                found += value_sinks(pins.get("Y", ""), not inverted, depth + 1)
            elif not inverted:
                found.append((instance, pin))
        return found

    def port_of(net, inverted=False, depth=0):
        if not inverted and net in assigns:
            return assigns[net]
        if not inverted and net.startswith("scan_out["):
            return net
        for instance, pin in sinks.get(net, []):
            master, pins = instances[instance]
            port = None
            if master.startswith(BUFFERS) and pin == "A" and depth < 8:
                port = port_of(pins.get("X", ""), inverted, depth + 1)
            elif master.startswith("sg13g2_inv_") and pin == "A" and depth < 8:
                port = port_of(pins.get("Y", ""), not inverted, depth + 1)
            if port:
                return port
        return None

    problems = []
    traced = {}
    for index in range(count):
        net = f"scan_in[{index}]"
        chain = []
        seen = set()
        port = None
        while True:
            next_flops = [instance for instance, pin in value_sinks(net) if pin == "SCD"]
            gates = [instance for instance, pin in value_sinks(net)
                     if pin == "A" and instances[instance][0].startswith("sg13g2_and2_")]
            if len(next_flops) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops into {next_flops[:3]}")
                break
            if not next_flops:
                for gate in gates:
                    port = port_of(instances[gate][1].get("X", "")) or port
                break
            flop = next_flops[0]
            if flop in seen:
                problems.append(f"chain {index} loops back to {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = instances[flop][1].get("Q", "")
        if port != f"scan_out[{index}]":
            problems.append(f"chain {index} ends after {len(chain)} flops on {port or 'no port'}, not scan_out[{index}]")
        traced[index] = chain
    return traced, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report of the scan stitch step; without one the chains are traced")
    parser.add_argument("--compare", metavar="NETLIST",
                        help="netlist of the revision before, whose chains must stay in order within these")
    parser.add_argument("--unchanged", action="store_true",
                        help="the chains must hold exactly the flops of the --compare netlist, none added")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list with -f")
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()
    if arguments.unchanged and not arguments.compare:
        parser.error("--unchanged needs --compare")

    problems = []
    try:
        chains, report_hash = read_report(arguments.report) if arguments.report else (None, None)
        instances, assigns, ports, text = read_netlist(arguments.netlist)
        count = len(chains) if chains else chain_count(ports)
        if arguments.compare:
            before = read_netlist(arguments.compare)
            before_chains, before_problems = trace_chains(before[0], before[1], chain_count(before[2]))
            if before_problems:
                raise CheckError(f"cannot trace {arguments.compare}: {before_problems[0]}")
    except CheckError as error:
        print(f"scan shift: {error}")
        print("FAIL: scan shift")
        return 1

    # Chains of the netlist, against the report where there is one
    netlist_hash = hashlib.sha256(text.encode()).hexdigest()
    if report_hash and report_hash != netlist_hash:
        print(f"scan shift: note: the chain report was written with another netlist ({report_hash[:12]})")
    traced, trace_problems = trace_chains(instances, assigns, count)
    problems += trace_problems
    scan_flops = sum(1 for master, pins in instances.values() if "SCD" in pins and "Q" in pins)
    in_chains = sum(len(chain) for chain in traced.values())
    if in_chains != scan_flops:
        problems.append(f"{in_chains} of {scan_flops} scan flops of the netlist are in chains")
    if chains:
        for index, (length, first, last) in sorted(chains.items()):
            chain = traced[index]
            print(f"scan shift: chain {index}: report {length} flops, netlist {len(chain)}")
            if len(chain) != length:
                problems.append(f"chain {index}: netlist has {len(chain)} flops, the report {length}")
            elif chain[0] != first or chain[-1] != last:
                problems.append(f"chain {index}: netlist runs {chain[0]} to {chain[-1]}, the report {first} to {last}")
    else:
        chains = {index: (len(chain), chain[0] if chain else None, chain[-1] if chain else None)
                  for index, chain in traced.items()}
        for index, (length, first, last) in sorted(chains.items()):
            print(f"scan shift: chain {index}: {length} flops traced, {first} to {last}")

    # Chains of the revision before, each in its order, with the added flops between
    if arguments.compare:
        known = {flop for chain in before_chains.values() for flop in chain}
        if len(before_chains) != len(traced):
            problems.append(f"{len(traced)} chains, {len(before_chains)} in {arguments.compare}")
        for index, chain in sorted(traced.items()):
            old_chain = before_chains.get(index, [])
            added = [position for position, flop in enumerate(chain) if flop not in known]
            print(f"scan shift: chain {index}: {len(chain)} flops, {len(old_chain)} in {arguments.compare}, "
                  f"{len(added)} added")
            for position in added:
                following = chain[position + 1] if position + 1 < len(chain) else f"scan_out[{index}]"
                print(f"scan shift: chain {index}: {chain[position]} added before {following}")
            if [flop for flop in chain if flop in known] != old_chain:
                problems.append(f"chain {index}: the flops of {arguments.compare} are not in their order there")
            if arguments.unchanged and added:
                problems.append(f"chain {index}: {len(added)} flops added to a chain that must stay as it was")
        missing = len(known - set(instances))
        if missing:
            problems.append(f"{missing} flops of {arguments.compare} are not in {arguments.netlist}")

    # Simulation with the chain lengths
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("scan shift: PDK_ROOT is not set")
        print("FAIL: scan shift")
        return 1
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "scan_shift.f")
    with open(file_list, "w") as listing:
        listing.write("-DFUNCTIONAL\n")
        for model in SRAM_MODELS:
            listing.write(os.path.join(kit, "sg13g2_sram", "verilog", model) + "\n")
        listing.write(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v") + "\n")
        listing.write("-v " + os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v") + "\n")
        listing.write(os.path.abspath(arguments.netlist) + "\n")
        listing.write(TESTBENCH + "\n")
    command = shlex.split(arguments.simulator) + ["-f", file_list]
    command += [f"+length{index}={length}" for index, (length, _, _) in sorted(chains.items())]
    log_path = os.path.join(arguments.build, "scan_shift.log")
    start = time.time()
    with open(log_path, "w") as log:
        status = run_with_timeout(command, log, arguments.timeout)
    elapsed = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("scan chain"):
            print(f"scan shift: {line}")
    if status is None:
        problems.append(f"simulation timed out after {arguments.timeout:.0f} s")
    elif status != 0:
        problems.append(f"simulation exited with {status} (log {log_path})")
    if "SCAN SHIFT PASS" not in lines:
        problems.append(f"simulation did not pass (log {log_path})")
        for line in lines[-5:]:
            if not line.startswith(("scan shift", "scan chain")):
                print(f"scan shift: | {line}")

    print(f"scan shift: simulation took {elapsed:.0f} s")
    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        print(f"FAIL: scan shift, {len(problems)} problems")
        return 1
    print(f"PASS: scan shift through {len(chains)} chains of {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
