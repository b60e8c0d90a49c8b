#!/usr/bin/env python3
"""Iteration cycles of 4K and 2K symbols, from the testbench's workload and modes runs."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

# A 4K iteration must fit 32,000 cycles, and a 2K one the 2K symbol at guard 1/32
# (2,048 samples x 33/32 x 10 clk cycles per sample = 21,120 cycles).
LIMIT_4K = 32000
LIMIT_2K = 2048 * 33 // 32 * 10
MODE_NAMES = {0: "2K", 1: "4K", 2: "8K"}
LIMITS = {"2K": LIMIT_2K, "4K": LIMIT_4K}

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]
RUNS = ("workload", "modes")

FIGURE = re.compile(r"^FIGURE iter_cycles_(4k|2k) (\d+)$")
CASE = re.compile(r"^(\w+): case (\w+): mode (\d+),")
CASE_THRESHOLD = re.compile(r", threshold (\d+)$")
AFTER_CASE = re.compile(r"^(\w+): ITERATION (\d+) cycles after (\w+)$")
PER_SYMBOL = re.compile(r"^(\w+): symbol (\d+): (\d+) cycles from the last carrier of symbol \d+ "
                        r"to the first word out, ITERATION (\d+)$")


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


def parse_log(path):
    """Figures of one run: (the 4K figure or None, [(mode, cycles, what, threshold)], bench verdict), with the
    threshold of a figure's case where the bench prints it and None where it does not."""
    if not os.path.isfile(path):
        raise CheckError(f"no log {path}")
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    figure = None
    iterations = []
    case_modes = {}
    case_thresholds = {}
    current_mode = None
    current_threshold = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = CASE.match(line)
        if match:
            current_mode = int(match.group(3))
            case_modes[match.group(2)] = current_mode
            threshold = CASE_THRESHOLD.search(line)
            current_threshold = int(threshold.group(1)) if threshold else None
            case_thresholds[match.group(2)] = current_threshold
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                raise CheckError(f"{where}: unparsed figure line: {line}")
            if match.group(1) == "2k":
                iterations.append((0, int(match.group(2)), f"2K figure ({where})", current_threshold))
                continue
            if figure is not None:
                raise CheckError(f"{where}: a second 4K figure")
            figure = (int(match.group(2)), current_threshold)
        elif "ITERATION" in line and not line.startswith("ERROR"):
            match = AFTER_CASE.match(line)
            if match:
                case = match.group(3)
                if case not in case_modes:
                    raise CheckError(f"{where}: ITERATION after case {case}, whose mode was not printed")
                iterations.append((case_modes[case], int(match.group(2)), f"{case} ({where})", case_thresholds[case]))
                continue
            match = PER_SYMBOL.match(line)
            if match:
                if current_mode is None:
                    raise CheckError(f"{where}: ITERATION before any case was printed")
                iterations.append((current_mode, int(match.group(4)), f"symbol {match.group(2)} ({where})",
                                   current_threshold))
                continue
            raise CheckError(f"{where}: unparsed ITERATION line: {line}")
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return figure, iterations, passed


def at_threshold(thresholds):
    """The THRESHOLD values of some figures, or nothing for a bench that prints none."""
    known = sorted({threshold for threshold in thresholds if threshold is not None})
    return f" at THRESHOLD {' and '.join(map(str, known))}" if known else ""


def case_threshold(threshold):
    return "whose THRESHOLD the bench did not print" if threshold is None else f"at THRESHOLD {threshold}"


def bench_runs(design_path):
    with open(design_path) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    plusargs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        for run in RUNS:
            if f"+test={run}" in words and run not in plusargs:
                plusargs[run] = words
    missing = [run for run in RUNS if run not in plusargs]
    if missing:
        raise CheckError(f"{design_path} has no bench run {' '.join('+test=' + run for run in missing)}")
    period = design["clocks"][0]["period_ns"]
    files = list(design["files"]) + list(bench["files"])
    absent = [path for path in files if not os.path.isfile(path)]
    if absent:
        raise CheckError(f"missing files: {' '.join(absent)}")
    folders = list(design.get("inc") or []) + list(bench.get("inc") or [])
    absent = [path for path in folders if not os.path.isdir(path)]
    if absent:
        raise CheckError(f"missing include folders: {' '.join(absent)}")
    return files, folders, plusargs, period


def run_bench(arguments):
    files, folders, plusargs, period = bench_runs(arguments.design)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "bench.f")
    with open(file_list, "w") as listing:
        listing.write("-DFUNCTIONAL\n")
        for model in SRAM_MODELS:
            listing.write(os.path.join(kit, "sg13g2_sram", "verilog", model) + "\n")
        listing.write(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v") + "\n")
        listing.write("-v " + os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v") + "\n")
        for folder in folders:
            listing.write("+incdir+" + os.path.abspath(folder) + "\n")
        for path in files:
            listing.write(os.path.abspath(path) + "\n")
    logs = []
    extra = {run: [] for run in RUNS}
    for entry in arguments.plusargs:
        run, _, words = entry.partition("=")
        if run not in RUNS or not words.strip():
            raise CheckError(f"--plusargs {entry} does not name a run of {' '.join(RUNS)} and its plusargs")
        extra[run] += words.split()
    for run in RUNS:
        log_path = os.path.join(arguments.build, f"bench_{run}.log")
        command = shlex.split(arguments.simulator) + ["-f", file_list] + plusargs[run] + extra[run]
        command += [f"+period_ns={period}"]
        start = time.time()
        with open(log_path, "w") as log:
            status = run_with_timeout(command, log, arguments.timeout)
        if status is None:
            raise CheckError(f"the {run} run timed out after {arguments.timeout:.0f} s (log {log_path})")
        print(f"check iteration: {run} run took {time.time() - start:.0f} s, log {log_path}")
        if status != 0:
            raise CheckError(f"the {run} run exited with {status} (log {log_path})")
        logs.append(log_path)
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", default=[], help="read this bench log instead of running")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/checks/iteration")
    parser.add_argument("--simulator", help="simulator command, given a file list with -f")
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--plusargs", action="append", default=[], metavar="RUN=PLUSARGS",
                        help="more plusargs for the workload or the modes run")
    parser.add_argument("--nonzero-threshold", action="store_true",
                        help="every figure must come from a case whose THRESHOLD the bench prints as non-zero")
    arguments = parser.parse_args()

    problems = []
    figure = None
    iterations = []
    try:
        if arguments.log:
            logs = arguments.log
        elif arguments.simulator:
            logs = run_bench(arguments)
        else:
            raise CheckError("give --log or --simulator")
        for path in logs:
            log_figure, log_iterations, passed = parse_log(path)
            if not passed:
                problems.append(f"{path} does not end in BENCH PASS")
            if log_figure is not None:
                if figure is not None:
                    raise CheckError(f"{path}: a second 4K figure")
                figure = log_figure
            iterations += log_iterations
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"check iteration: {error}")
        print("FAIL: check iteration")
        return 1

    # 4K figure at the ports
    if figure is None:
        problems.append("no FIGURE iter_cycles_4k line")
    else:
        figure, threshold = figure
        verdict = "within" if figure <= LIMIT_4K else "above"
        print(f"check iteration: FIGURE iter_cycles_4k {figure}{at_threshold([threshold])}, {verdict} {LIMIT_4K}")
        if figure > LIMIT_4K:
            problems.append(f"iter_cycles_4k {figure} is above {LIMIT_4K}")
        if arguments.nonzero_threshold and not threshold:
            problems.append(f"the 4K figure comes from a case {case_threshold(threshold)}")

    # ITERATION register per mode
    for mode_name, limit in LIMITS.items():
        values = [(cycles, what, threshold) for mode, cycles, what, threshold in iterations
                  if MODE_NAMES.get(mode) == mode_name]
        if not values:
            problems.append(f"no {mode_name} ITERATION value")
            continue
        worst = max(cycles for cycles, _, _ in values)
        verdict = "within" if worst <= limit else "above"
        thresholds = at_threshold(threshold for _, _, threshold in values)
        print(f"check iteration: {mode_name} ITERATION at most {worst} over {len(values)} readings{thresholds}, "
              f"{verdict} {limit}")
        for cycles, what, threshold in values:
            if cycles == 0 or cycles > limit:
                problems.append(f"{mode_name} ITERATION {cycles} after {what}, expected 1 to {limit}")
            if arguments.nonzero_threshold and not threshold:
                problems.append(f"{mode_name} ITERATION after {what} comes from a case {case_threshold(threshold)}")

    for problem in problems:
        print(f"check iteration: {problem}")
    if problems:
        print("FAIL: check iteration")
        return 1
    thresholds = at_threshold([threshold for _, _, _, threshold in iterations] + [threshold])
    print(f"PASS: check iteration{thresholds}, 4K figure {figure} of {LIMIT_4K}, 2K within {LIMIT_2K}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
