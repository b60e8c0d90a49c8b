#!/usr/bin/env python3
# Cell accounting from the synthesized netlist to the final layout

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter

SCAN_PAIR = re.compile(r"sg13g2_(df\w+)_\d+$")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Categories of placed cells: key, label, kind
PLACED = [
    ("kept", "synthesized cells, unchanged", "function"),
    ("scan_swap", "flops swapped for scan flops (replaced, not added)", "function"),
    ("resized", "synthesized cells resized (counted, add nothing)", "function"),
    ("port_buffer", "port buffers (``port_buffer_``)", "implementation"),
    ("scan_out", "scan-out gates (``scan_out_gate``)", "implementation"),
    ("clock_buffer", "clock tree buffers (``clkbuf_``)", "implementation"),
    ("clock_inverter", "clock tree inverters (``clkbuf_``)", "implementation"),
    ("clock_wire", "repeaters on long clock wires (``wire`` on a clock net)", "implementation"),
    ("sram_head", "SRAM clock branch heads (``sram_clock_head``)", "implementation"),
    ("sram_buffer", "SRAM clock buffers at the macros (``MACRO_clock_buffer``)", "implementation"),
    ("gate_delay", "delay cells behind the macro clock gates (``GATE_delayN``)", "implementation"),
    ("sram_repeater", "SRAM clock branch drivers and repeaters (``MACRO_clock_repeaterN``)", "implementation"),
    ("sram_delay", "SRAM clock branch balancing delays (``MACRO_delayN``)", "implementation"),
    ("tree_delay", "register tree balancing delays at the root (``tree_delayN``)", "implementation"),
    ("gate_balance", "delays ahead of balanced clock gates (``GATE_balanceN``)", "implementation"),
    ("hold", "hold cells (``hold``)", "implementation"),
    ("slew", "repair buffers for slew (``load_slew``)", "implementation"),
    ("capacitance", "repair buffers for capacitance (``max_cap``)", "implementation"),
    ("fanout", "repair buffers for fanout (``fanout``)", "implementation"),
    ("long_wire", "repair buffers for long wires (``wire`` on a signal net)", "implementation"),
    ("rebuffer", "setup repair buffers and inverters (``rebuffer``)", "implementation"),
    ("tie", "tie cells, one for each load (``LOAD_N``)", "implementation"),
    ("spare", "spare gates (``spare_``)", "implementation"),
    ("spare_tie", "tie cells of the spare gates (``spare_tie_``)", "implementation"),
    ("macro_diode", "antenna diodes at macro pins (``macro_diode``)", "implementation"),
    ("antenna_repair", "antenna diodes of antenna repair (``ANTENNA_``)", "implementation"),
]

# Categories and log steps that only some levels have, left out where empty
OPTIONAL = {"gate_balance", "loadless tree cells", "gate balance"}

# Cells that the placed count leaves out
EXCLUDED = [
    ("fill", "filler cells (not counted as placed)", "implementation"),
    ("decap", "decap cells (not counted as placed)", "implementation"),
    ("tap", "tap cells (not counted as placed)", "implementation"),
    ("macro", "macros (not counted as placed)", "function"),
]

# Synthesized cells that are gone from the final layout
REMOVED = [
    ("removed_buffer", "synthesis buffers taken out", "implementation"),
    ("removed_inverter", "synthesis inverters taken out", "function"),
    ("removed_tie", "synthesis tie cells taken out", "function"),
]

# Figures of the stage logs: stage, step and a pattern for each column
# The patterns are OpenROAD's messages and the flow scripts' own lines. A figure whose message
# is absent counts 0, which the checks below then catch where cells are missing. Cells inserted
# and removed by the repair commands, and the tie cells among them, come from the flow's own
# "cells:" lines (proc counted in flow/settings.tcl), which compare instance names before and
# after each command; the setup repair's own summary can differ from the cells that it leaves, and
# repair_design's leaves out its tie cells. Limits and resized cells come from the repair
# commands' messages.
def counted(step):
    line = r"^cells: " + re.escape(step) + r": "
    return [("inserted", line + r"(\d+) inserted"), ("removed", line + r"\d+ inserted, (\d+) removed"),
            ("ties inserted", line + r".*; tie cells: (\d+) inserted"),
            ("ties removed", line + r".*; tie cells: \d+ inserted, (\d+) removed")]


REPAIR_DESIGN = [
    ("slew", r"RSZ-0034\] Found (\d+) slew violations"),
    ("fanout", r"RSZ-0035\] Found (\d+) fanout violations"),
    ("capacitance", r"RSZ-0036\] Found (\d+) capacitance violations"),
    ("long wires", r"RSZ-0047\] Found (\d+) long wires"),
    ("resized", r"RSZ-0039\] Resized (\d+) instances"),
] + counted("repair_design")
REPAIR_SETUP = [("resized", r"RSZ-0051\] Resized (\d+) instances")] + counted("repair_timing -setup")
REPAIR_HOLD = counted("repair_timing -hold")
ANTENNA_REPAIR = [("inserted", r"GRT-0015\] Inserted (\d+) diodes")]
FILLERS = [("inserted", r"DPL-0001\] Placed (\d+) filler")]
LOG_STEPS = [
    ("scan_swap", "scan swap", [("resized", r"^scan swap: (\d+) flops")]),
    ("global_place", "remove_buffers", [("removed", r"RSZ-0026\] Removed (\d+) buffers")]),
    ("global_place", "repair_design", REPAIR_DESIGN),
    ("spares", "spare gates, each with a tie cell", [("inserted", r"^spares: (\d+) gates")]),
    ("spares", "spare groups", [("gates", r"^spares: total: \d+ groups, (\d+) gates"),
                                ("flops", r"^spares: total: .*, (\d+) flops"),
                                ("ties", r"^spares: total: .*, (\d+) tie cells")]),
    ("detail_place", "repair_design", REPAIR_DESIGN),
    ("detail_place", "repair_timing -setup", REPAIR_SETUP),
    ("cts", "port buffers", [("inserted", r"^port buffers: (\d+)")]),
    ("cts", "clock_tree_synthesis", [("inserted", r"CTS-0018\]\s+Created (\d+) clock buffers")]),
    ("cts", "loadless tree cells", [("removed", r"^loadless tree cells removed: (\d+)")]),
    ("cts", "gate balance", [("removed", r"^gate balance: .*tree buffers removed: (\d+)")]),
    ("cts", "repair_clock_nets", [("long wires", r"RSZ-0047\] Found (\d+) long wires"),
                                  ("inserted", r"RSZ-0048\] Inserted (\d+) buffers in")]),
    ("repair_timing", "repair_design", REPAIR_DESIGN),
    ("repair_timing", "repair_timing -setup", REPAIR_SETUP),
    ("repair_timing", "repair_timing -hold", REPAIR_HOLD),
    ("global_route", "macro diodes", [("inserted", r"^macro diodes: (\d+)")]),
    ("global_route", "repair_antennas", ANTENNA_REPAIR),
    ("detail_route", "repair_antennas", ANTENNA_REPAIR),
    ("fill", "filler_placement", FILLERS),
    ("eco_fix", "repair_design", REPAIR_DESIGN),
    ("eco_fix", "repair_timing -setup", REPAIR_SETUP),
    ("eco_fix", "repair_timing -hold", REPAIR_HOLD),
    ("eco_fix", "repair_antennas", ANTENNA_REPAIR),
    ("eco_fix", "filler_placement", FILLERS),
]
LIMITS = ["slew", "fanout", "capacitance", "long wires"]
STAGES = ["scan_swap", "global_place", "spares", "detail_place", "cts", "repair_timing",
          "global_route", "detail_route", "fill", "eco_fix"]


class AccountingError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
                    master = None
    if not classes:
        raise AccountingError("no MACRO classes found in the LEF files")
    return classes


def read_verilog_cells(path, classes):
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            match = statement.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master, name = match.groups()
            if master not in classes:
                raise AccountingError(f"{path}:{number}: no LEF class for cell {master}")
            cells[name[1:] if name.startswith("\\") else name] = master
    if not cells:
        raise AccountingError(f"{path}: no cell instances found")
    return cells


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    components = {}
    clock_pins = Counter()
    signal_pins = Counter()
    declared = {}
    section = None
    statement = ""
    nets = 0
    pins = []
    use = None
    head_open = False

    def finish_net():
        for inst, _ in pins:
            if inst != "PIN":
                (clock_pins if use == "CLOCK" else signal_pins)[def_name(inst)] += 1

    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and nets:
                    finish_net()
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.endswith(";"):
                    parts = statement.split()
                    if parts[0] != "-" or len(parts) < 3:
                        raise AccountingError(f"{path}: unparsed component: {statement.strip()}")
                    components[def_name(parts[1])] = parts[2]
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    if nets:
                        finish_net()
                    nets += 1
                    pins = []
                    use = None
                    head_open = True
                if head_open:
                    pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+", 1)[0])
                    head_open = "+" not in line and not line.rstrip().endswith(";")
                found = re.search(r"\+ USE (\w+)", line)
                if found:
                    use = found.group(1)

    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise AccountingError(f"{path}: no {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise AccountingError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {len(components)} read")
    if nets != declared["NETS"]:
        raise AccountingError(f"{path}: NETS declares {declared['NETS']}, {nets} read")
    return components, clock_pins, signal_pins


def classify_added(name, master, lef_class, final, synth, macros, on_clock):
    if lef_class == "CORE ANTENNACELL":
        if name.startswith("macro_diode"):
            return "macro_diode"
        if name.startswith("ANTENNA_"):
            return "antenna_repair"
        return None
    if name.startswith("port_buffer_"):
        return "port_buffer"
    if name.startswith("scan_out_gate"):
        return "scan_out"
    if name.startswith("clkbuf_"):
        if not on_clock:
            raise AccountingError(f"{name} is named as a clock tree cell but is not on clock nets alone")
        return "clock_inverter" if "_inv_" in master else "clock_buffer"
    if name.startswith("sram_clock_head"):
        return "sram_head"
    if name.endswith("_clock_buffer") and name[:-len("_clock_buffer")] in macros:
        return "sram_buffer"
    repeater = re.match(r"(.+)_clock_repeater\d+$", name)
    if repeater and repeater.group(1) in macros:
        return "sram_repeater"
    delay = re.match(r"(.+)_delay\d+$", name)
    if delay and "gcp" in synth.get(delay.group(1), ""):
        return "gate_delay"
    if delay and delay.group(1) in macros:
        return "sram_delay"
    if re.match(r"tree_delay\d+$", name):
        return "tree_delay"
    balance = re.match(r"(.+)_balance\d+$", name)
    if balance and "gcp" in synth.get(balance.group(1), "") and on_clock:
        return "gate_balance"
    if re.match(r"wire\d+$", name):
        return "clock_wire" if on_clock else "long_wire"
    if re.match(r"hold\d+$", name):
        return "hold"
    for prefix, key in (("load_slew", "slew"), ("max_cap", "capacitance"), ("fanout", "fanout"), ("rebuffer", "rebuffer")):
        if re.match(prefix + r"\d+$", name):
            return key
    if name.startswith("spare_tie_") and TIE_MASTER.match(master):
        return "spare_tie"
    if name.startswith("spare_"):
        return "spare"
    load = re.match(r"(.+)_\d+$", name)
    if TIE_MASTER.match(master) and load and (load.group(1) in final or load.group(1) in synth):
        return "tie"
    return None


def account(synth, final, classes, clock_pins, signal_pins):
    counts = Counter()
    unknown = Counter()
    resized_flops = 0
    macros = {name for name, master in synth.items() if classes[master] == "BLOCK"}
    for name, master in final.items():
        lef_class = classes.get(master)
        if lef_class is None:
            raise AccountingError(f"no LEF class for cell {master} of {name}")
        if lef_class == "BLOCK":
            counts["macro"] += 1
        elif lef_class == "CORE SPACER":
            counts["decap" if "decap" in master else "fill"] += 1
        elif lef_class == "CORE WELLTAP":
            counts["tap"] += 1
        elif lef_class not in ("CORE", "CORE ANTENNACELL"):
            raise AccountingError(f"no rule for LEF class {lef_class} of {master}")
        elif name in synth:
            before = SCAN_PAIR.match(synth[name])
            if before and re.sub(r"_\d+$", "", master) == "sg13g2_s" + before.group(1):
                counts["scan_swap"] += 1
                resized_flops += master != "sg13g2_s" + synth[name][len("sg13g2_"):]
            elif master != synth[name]:
                counts["resized"] += 1
            else:
                counts["kept"] += 1
        else:
            on_clock = clock_pins[name] > 0 and signal_pins[name] == 0
            key = classify_added(name, master, lef_class, final, synth, macros, on_clock)
            if key is None:
                unknown[re.sub(r"\d+", "N", name)[:60] + " " + master] += 1
            else:
                counts[key] += 1
    for name, master in synth.items():
        if name in final or classes[master] == "BLOCK":
            continue
        if re.match(r"sg13g2_buf_", master):
            counts["removed_buffer"] += 1
        elif re.match(r"sg13g2_inv_", master):
            counts["removed_inverter"] += 1
        elif TIE_MASTER.match(master):
            counts["removed_tie"] += 1
        else:
            unknown["removed synthesized " + master] += 1
    return counts, unknown, resized_flops


def read_logs(log_dir):
    figures = {}
    for stage in STAGES:
        path = os.path.join(log_dir, stage + ".log")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise AccountingError(f"stage log {path} is missing or empty")
        with open(path) as log:
            lines = log.read().splitlines()
        for log_stage, step, columns in LOG_STEPS:
            if log_stage != stage:
                continue
            for column, pattern in columns:
                values = [int(found.group(1)) for found in map(re.compile(pattern).search, lines) if found]
                # Fillers placed again within a stage replace the earlier ones, so the last count stands.
                value = (values[-1] if values else 0) if step == "filler_placement" else sum(values)
                figures[(stage, step, column)] = value
    return figures


def log_total(figures, step, column):
    return sum(value for (_, log_step, log_column), value in figures.items()
               if log_step == step and log_column == column)


def checks(counts, figures, synth_cells, placed):
    added = sum(counts[key] for key, _, _ in PLACED[3:])
    removed = sum(counts[key] for key, _, _ in REMOVED)
    kept = sum(counts[key] for key, _, _ in PLACED[:3])
    category_sum = sum(counts[key] for key, _, _ in PLACED)

    # The repair commands take out buffers and inverters of every origin, and the synthesized
    # cells among them are those that remove_buffers left. repair_design also gives each load of a
    # tie cell its own, which the names count apart.
    repair_names = sum(counts[key] for key in ("slew", "capacitance", "fanout", "long_wire", "rebuffer", "hold"))
    removed_by_repair = counts["removed_buffer"] + counts["removed_inverter"] - log_total(figures, "remove_buffers", "removed")
    repair_steps = ("repair_design", "repair_timing -setup", "repair_timing -hold")

    def repair_total(column):
        return sum(log_total(figures, step, column) for step in repair_steps)

    repair_ties = repair_total("ties inserted") - repair_total("ties removed")
    repair_net = repair_total("inserted") - repair_total("removed") - repair_ties
    fill_stage = "eco_fix" if figures[("eco_fix", "filler_placement", "inserted")] else "fill"

    return [
        ("categories add up to the placed cells (names)", category_sum, placed),
        ("synthesized - removed + added = placed (names)", synth_cells - removed + added, placed),
        ("synthesized - removed = kept (names)", synth_cells - removed, kept),
        ("flops swapped (log) = scan flops (names)", log_total(figures, "scan swap", "resized"), counts["scan_swap"]),
        ("remove_buffers (log) = synthesis buffers taken out (names)",
         log_total(figures, "remove_buffers", "removed"), counts["removed_buffer"]),
        ("port buffers (log) = port buffers (names)", log_total(figures, "port buffers", "inserted"), counts["port_buffer"]),
        ("clock buffers created less loadless ones and those removed by gate balancing (log) = clock tree cells (names)",
         log_total(figures, "clock_tree_synthesis", "inserted") - log_total(figures, "loadless tree cells", "removed")
         - log_total(figures, "gate balance", "removed"),
         counts["clock_buffer"] + counts["clock_inverter"]),
        ("repair_clock_nets buffers (log) = clock wire repeaters (names)",
         log_total(figures, "repair_clock_nets", "inserted"), counts["clock_wire"]),
        ("cells inserted less cells removed by the repair commands, tie cells aside (logs) = "
         "repair and hold cells less the synthesized cells that the repair commands took out (names)",
         repair_net, repair_names - removed_by_repair),
        ("tie cells inserted less those removed by the repair commands (logs) = tie cells, one for each load (names)",
         repair_ties, counts["tie"]),
        ("spare gates with their tie cells (log) = spare gates and spare tie cells (names)",
         2 * log_total(figures, "spare gates, each with a tie cell", "inserted")
         + sum(log_total(figures, "spare groups", column) for column in ("gates", "flops", "ties")),
         counts["spare"] + counts["spare_tie"]),
        ("macro diodes (log) = macro diodes (names)", log_total(figures, "macro diodes", "inserted"), counts["macro_diode"]),
        ("repair_antennas diodes (logs) = antenna repair diodes (names)",
         log_total(figures, "repair_antennas", "inserted"), counts["antenna_repair"]),
        (f"filler cells placed in {fill_stage} (log) = filler cells (names)",
         figures[(fill_stage, "filler_placement", "inserted")], counts["fill"]),
    ]


def number(value, signed=False):
    return f"{value:+,}" if signed else f"{value:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def log_rows(figures):
    rows = []
    for stage, step, columns in LOG_STEPS:
        value = {column: figures[(stage, step, column)] for column, _ in columns}
        if not any(value.values()):
            continue
        found = ", ".join(f"{value[limit]:,} {limit}" for limit in LIMITS if value.get(limit))
        command = f"``{step}``" if re.match(r"[a-z]+_[a-z_]+( -\w+)?$", step) else step
        rows.append([stage, command] + [number(value[column]) if column in value else ""
                                     for column in ("inserted", "ties inserted", "removed", "resized")] + [found])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cell accounting from synthesis to the final layout")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--synth", help="synthesized netlist (default FLOW_DIR/synth.v)")
    parser.add_argument("--def", dest="layout", help="final DEF (default FLOW_DIR/final.def)")
    parser.add_argument("--logs", help="stage logs (default FLOW_DIR/logs)")
    parser.add_argument("--lef", action="append", help="LEF file with the cells' classes, repeatable")
    parser.add_argument("--rst", help="also write the tables to this file")
    parser.add_argument("--csv", help="also write the figures as CSV to this file")
    args = parser.parse_args()

    synth_path = args.synth or os.path.join(args.flow_dir, "synth.v")
    def_path = args.layout or os.path.join(args.flow_dir, "final.def")
    log_dir = args.logs or os.path.join(args.flow_dir, "logs")
    lefs = args.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/*.lef"))
                              + glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))

    try:
        if not lefs:
            raise AccountingError("no LEF files: give --lef or set FLOW_HOME and PDK_ROOT")
        classes = read_lef_classes(lefs)
        synth = read_verilog_cells(synth_path, classes)
        final, clock_pins, signal_pins = read_def(def_path)
        counts, unknown, resized_flops = account(synth, final, classes, clock_pins, signal_pins)
        figures = read_logs(log_dir)
    except (AccountingError, OSError) as error:
        print(f"cell accounting: FAIL: {error}", file=sys.stderr)
        return 1

    if unknown:
        print("cell accounting: FAIL: cells with no category, by name pattern and master:", file=sys.stderr)
        for pattern, count in sorted(unknown.items()):
            print(f"  {count:8,}  {pattern}", file=sys.stderr)
        return 1

    synth_cells = sum(1 for master in synth.values() if classes[master] != "BLOCK")
    placed = sum(1 for master in final.values() if classes[master] in ("CORE", "CORE ANTENNACELL"))
    added = sum(counts[key] for key, _, _ in PLACED[3:])
    removed = sum(counts[key] for key, _, _ in REMOVED)
    results = checks(counts, figures, synth_cells, placed)

    # Tables
    synth_file = os.path.basename(synth_path)
    def_file = os.path.basename(def_path)
    placed_rows = [[label, number(counts[key]), kind] for key, label, kind in PLACED
                   if counts[key] or key not in OPTIONAL]
    placed_rows[1][0] += f", {resized_flops:,} of them resized later"
    placed_rows.append(["placed cells (sum of the rows above)", number(placed), ""])
    placed_rows += [[label, number(counts[key]), kind] for key, label, kind in EXCLUDED]
    balance_rows = [[f"standard cells of {synth_file}", number(synth_cells), "function"]]
    balance_rows += [[label, number(-counts[key], True), kind] for key, label, kind in REMOVED]
    balance_rows.append(["cells added by the layout flow", number(added, True), "implementation"])
    balance_rows.append([f"placed cells of {def_file}", number(placed), ""])

    text = "\n".join([
        list_table(f"Placed cells of {def_file} by category, from instance names",
                   ["category", "cells", "function or implementation"], placed_rows),
        list_table(f"From {synth_file} to {def_file}, from instance names",
                   ["step", "cells", "function or implementation"], balance_rows),
        list_table("Cells inserted, removed and resized by stage, from the stage logs",
                   ["stage", "step", "inserted", "tie cells among them", "removed", "resized or replaced",
                    "limits broken (nets)"],
                   log_rows(figures)),
    ])
    text += (f"\n{synth_cells:,} synthesized - {removed:,} removed + {added:,} added = "
             f"{synth_cells - removed + added:,}, against {placed:,} placed cells in {def_file}, which "
             "counts every component but filler, decap, tap and macro cells. The first two tables come "
             "from instance names, LEF classes and the clock nets of the DEF, the third from the stage "
             "logs, which leave out steps with nothing to report. A repair buffer's name gives the kind "
             "of buffering, and setup repair uses the same names as ``repair_design``, so only the logs tell "
             "which command inserted it. The repair commands' inserted and removed cells are the flow's own "
             "counts by instance name (``cells:`` lines); their limits and resized cells are the commands' "
             "own figures. The logs count broken limits by net, not by buffer.\n")
    print(text)
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["source", "stage", "category", "cells", "kind"])
            for key, label, kind in PLACED + EXCLUDED + REMOVED:
                if key in OPTIONAL and not counts[key]:
                    continue
                writer.writerow(["names", "", label.replace("``", ""), -counts[key] if key.startswith("removed") else counts[key], kind])
            for (stage, step, column), value in figures.items():
                if step in OPTIONAL and not value:
                    continue
                writer.writerow(["logs", stage, f"{step}: {column}", value, ""])

    # Checks
    failed = 0
    for label, left, right in results:
        failed += left != right
        print(f"check {label}: " + ("agrees" if left == right else f"FAIL, {left:,} against {right:,}"))
    print("cell accounting: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
