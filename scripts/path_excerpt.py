#!/usr/bin/env python3
"""Short excerpt of the worst paths in a timing report of the sign-off run."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def paths(text):
    for block in ("\n" + text).split("\nStartpoint: ")[1:]:
        lines = ("Startpoint: " + block).splitlines()
        start = lines[0].split(": ", 1)[1].split()[0]
        end = next((l.split(": ", 1)[1].split()[0] for l in lines if l.startswith("Endpoint: ")), None)
        group = next((l.split(": ", 1)[1].strip() for l in lines if l.startswith("Path Group: ")), None)
        slack = next((float(l.split()[0]) for l in lines if l.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if end is None or group is None or slack is None:
            raise ValueError(f"path from {start}: no end point, group or slack")

        # Data arrival: the rows after the launching clock pin up to 'data arrival time'
        arrival = []
        for line in lines:
            if "data arrival time" in line:
                break
            found = ROW.match(line)
            if found:
                arrival.append((float(found.group(2)), found.group(5), found.group(6) or ""))
        launch = next((i for i, row in enumerate(arrival) if row[1].startswith(start + "/") or row[1] == start), None)
        if launch is None:
            raise ValueError(f"path from {start}: launch point not found among its rows")
        steps = arrival[launch:]
        largest = max(steps, key=lambda row: row[0])
        total = sum(row[0] for row in steps)
        yield {"start": start, "end": end, "group": group, "slack": slack,
               "largest": largest, "total": total, "count": len(steps)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        found = sorted(paths(open(args.report).read()), key=lambda p: p["slack"])
    except (OSError, ValueError) as error:
        print(f"path excerpt: FAIL: {error}")
        return 1
    if not found:
        print(f"path excerpt: FAIL: no path in {args.report}")
        return 1
    if args.title:
        print(args.title)
    for rank, path in enumerate(found[:args.count], 1):
        delay, pin, cell = path["largest"]
        print(f"{rank}  slack {path['slack']:.3f} ns  group {path['group']}")
        print(f"   start  {path['start']}")
        print(f"   end    {path['end']}")
        print(f"   largest step {delay:.3f} of {path['total']:.3f} ns over {path['count']} steps, at {pin} {cell}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
