#!/usr/bin/env python3
"""Four-state check of the RTL's control outputs after reset."""

import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
import time

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]


def run_with_timeout(command, log, timeout):
    """Exit status of command, or None when it ran past timeout and was stopped."""
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def fail(message):
    print(f"four state: {message}")
    print("FAIL: four state")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list with -f")
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--register", action="append", default=[], metavar="ADDRESS=VALUE",
                        help="read this register after reset and expect VALUE, both in hex")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as design_file:
            design = json.load(design_file)
        files = list(design["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"cannot read the file list of {arguments.design}: {error}")
    for replacement in arguments.replace:
        original, _, copy = replacement.partition("=")
        if original not in files or not copy:
            return fail(f"--replace {replacement} names no design file")
        files[files.index(original)] = copy
        print(f"four state: {copy} stands in for {original}")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return fail(f"missing design files: {' '.join(missing)}")
    plusargs = []
    registers = ""
    for index, register in enumerate(arguments.register):
        address, _, value = register.partition("=")
        try:
            address, value = int(address, 16), int(value, 16)
        except ValueError:
            return fail(f"--register {register} is not ADDRESS=VALUE in hex")
        plusargs += [f"+read_address{index}={address:03x}", f"+read_value{index}={value:08x}"]
        registers += f", register {address:03X} reads {value:X}"

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return fail("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "four_state.f")
    with open(file_list, "w") as listing:
        listing.write("-DFUNCTIONAL\n")
        for model in SRAM_MODELS:
            listing.write(os.path.join(kit, "sg13g2_sram", "verilog", model) + "\n")
        listing.write(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v") + "\n")
        listing.write("-v " + os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v") + "\n")
        for path in files:
            listing.write(os.path.abspath(path) + "\n")
        listing.write(TESTBENCH + "\n")

    log_path = os.path.join(arguments.build, "four_state.log")
    command = shlex.split(arguments.simulator) + ["-f", file_list] + plusargs
    start = time.time()
    with open(log_path, "w") as log:
        status = run_with_timeout(command, log, arguments.timeout)
    elapsed = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("four state:"):
            print(line)

    problems = []
    if status is None:
        problems.append(f"simulation timed out after {arguments.timeout:.0f} s")
    elif status != 0:
        problems.append(f"simulation exited with {status} (log {log_path})")
    if "FOUR STATE PASS" not in lines:
        problems.append(f"simulation did not pass (log {log_path})")
        for line in lines[-5:]:
            if not line.startswith(("four state", "scan chain")):
                print(f"four state: | {line}")
    print(f"four state: simulation took {elapsed:.0f} s")
    for problem in problems:
        print(f"four state: {problem}")
    if problems:
        print("FAIL: four state")
        return 1
    print(f"PASS: four state, no control output unknown after reset{registers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
