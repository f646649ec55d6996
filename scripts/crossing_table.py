#!/usr/bin/env python3
"""Write the crossing table of doc/integration.rst from a log of scripts/check_crossing_arrivals.sh.

For each mode, corner, scope and clock pair it keeps the worst of the eight lanes, with its
register pair. Fails on a log with no session or no pair, or with a pair line it cannot read.
"""
import re
import sys

SESSION = re.compile(r"^crossings: (func|shift) at (SS|FF) from ")
PAIR = re.compile(r"^crossings: (.+?), (\S+) to (\S+), (\d+) pairs\s+(-?[\d.]+) ps\s+limit \+-([\d.]+)\s+(pass|FAIL)$")
UNLIMITED = re.compile(r"^crossings: (.+?), (\S+) to (\S+), (\d+) pairs\s+(-?[\d.]+) ps\s+no limit$")
FROM = re.compile(r"^crossings:\s+from (\S+) to (\S+)$")


def clock(name):
    return name.split("/")[-1]


def plain(name):
    return name.replace("$_", " ").split(" ")[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_table.py CROSSING_LOG")
    rows = {}
    session = None
    last = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SESSION.match(line)
            if match:
                session = f"{match.group(1)} {match.group(2)}"
                continue
            match = PAIR.match(line)
            if match:
                if session is None:
                    sys.exit("crossing_table: a pair before any session")
                scope, launch, capture, pairs, worst, limit, _ = match.groups()
                if " to " in scope:
                    kind = "lane to top" if scope.endswith("to top") else "top to lane"
                else:
                    kind = "in a lane"
                key = (session, kind, clock(launch), clock(capture))
                value = float(worst)
                last = [value, int(pairs), float(limit), None]
                if key not in rows or abs(value) > abs(rows[key][0]):
                    rows[key] = last
                continue
            if UNLIMITED.match(line):
                # The top's own crossings carry no limit; the table leaves them out
                last = [0.0, 0, 0.0, ("", "")]
                continue
            match = FROM.match(line)
            if match:
                if last is None:
                    sys.exit(f"crossing_table: a register pair before its figure: {line}")
                last[3] = (plain(match.group(1)), plain(match.group(2)))
                continue
            if line.startswith("crossings:") and " pairs " in line and " ps " in line:
                sys.exit(f"crossing_table: unread pair line: {line}")
    if not rows:
        sys.exit("crossing_table: no pair in the log")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for title in ("Mode, corner", "Scope", "Launch to capture", "Pairs", "Worst (ps)", "Limit", "Register pair that sets it"):
        print(f"   {'*' if title == 'Mode, corner' else ' '} - {title}")
    for key in sorted(rows):
        session, kind, launch, capture = key
        value, pairs, limit, pair = rows[key]
        if pair is None:
            sys.exit(f"crossing_table: no register pair for {key}")
        print(f"   * - {session}")
        print(f"     - {kind}")
        print(f"     - ``{launch}`` to ``{capture}``")
        print(f"     - {pairs} a lane")
        print(f"     - {value:+.1f}")
        print(f"     - {limit:.0f}")
        print(f"     - ``{pair[0]}`` to ``{pair[1]}``")


if __name__ == "__main__":
    main()
