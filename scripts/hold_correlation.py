#!/usr/bin/env python3
"""FF hold slack on the guides against the extracted layout, endpoint by endpoint.

Usage: python3 scripts/hold_correlation.py GUIDES_REPORT EXTRACTED_REPORT [--worst N]

Reads two reports of scripts/hold_correlation.tcl, one on the final global
route (global-routing estimate) and one on the routed layout (sign-off
extraction), and prints the number of endpoints in each and in both, the
mean, median and largest loss of slack from the guides to the extraction,
and the N endpoints of least extracted slack with both figures (first and
second report). Two reports on guides, such as those of the hold sessions'
database and of the final global route, can be compared the same way. It stops
with an error on a report with no rows, a line in the table that it cannot
read, or no endpoint in common.
"""

import re
import statistics
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Endpoint\s+Delay\s+Delay\s+Slack|-+|Required\s+Actual|min_delay/hold group \S+|)$")


def read(path):
    """Endpoint slacks of one report, and a label from its layout and parasitics."""
    slack = {}
    lines = Path(path).read_text().splitlines()
    head = re.match(r"^# FF hold, mode func, (\S+), (extraction|global-routing estimate)", lines[0]) if lines else None
    if not head:
        raise SystemExit(f"{path}: not a report of hold_correlation.tcl")
    label = Path(head.group(1)).stem + (" extracted" if head.group(2) == "extraction" else " guides")
    for number, line in enumerate(lines[1:], start=2):
        row = ROW.match(line.strip())
        if row:
            slack[row.group(1)] = float(row.group(4))
        elif not HEADER.match(line.strip()):
            raise SystemExit(f"{path}:{number}: unread line: {line}")
    if not slack:
        raise SystemExit(f"{path}: no endpoint rows")
    return label, slack


def main(argv):
    worst = 10
    if "--worst" in argv:
        at = argv.index("--worst")
        worst = int(argv[at + 1])
        del argv[at:at + 2]
    if len(argv) != 2:
        raise SystemExit(__doc__)
    (first, guides), (second, extracted) = read(argv[0]), read(argv[1])
    common = [name for name in extracted if name in guides]
    if not common:
        raise SystemExit("no endpoint in both reports")
    loss = [guides[name] - extracted[name] for name in common]
    print(f"Endpoints: {len(guides)} in {first}, {len(extracted)} in {second}, {len(common)} in both")
    print(f"Loss of hold slack, {first} to {second} (ps): mean {statistics.mean(loss):.1f}, "
          f"median {statistics.median(loss):.1f}, largest {max(loss):.1f}, smallest {min(loss):.1f}")
    print(f"Least slack: {min(extracted.values()):.2f} ps in {second}; {min(guides.values()):.2f} ps in {first}")
    print(f"{'Endpoint':60s} {'first':>8s} {'second':>10s} {'loss':>6s}")
    for name in sorted(extracted, key=extracted.get)[:worst]:
        on_guides = f"{guides[name]:8.2f}" if name in guides else f"{'-':>8s}"
        lost = f"{guides[name] - extracted[name]:6.1f}" if name in guides else f"{'-':>6s}"
        print(f"{name:60s} {on_guides} {extracted[name]:10.2f} {lost}")


if __name__ == "__main__":
    main(sys.argv[1:])
