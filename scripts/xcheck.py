#!/usr/bin/env python3
"""One PASS or FAIL line from the four-state reset check's log: xcheck.py LOG EXIT_CODE NETLIST"""
import re
import sys
from pathlib import Path


def verdict(log, code, netlist):
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    done = re.search(r"^xcheck done: (\d+) controls and (\d+) payloads over (\d+) samples, (\d+) unknown", text, flags=re.M)
    unknown = [line.split(":", 1)[1].split(" in ")[0].strip() for line in text.splitlines() if line.startswith("unknown:")]
    if code == 0 and done and int(done.group(4)) == 0 and not unknown:
        print(f"PASS xcheck: {netlist}, {done.group(1)} control outputs known and {done.group(2)} payloads known "
              f"while valid, over {done.group(3)} samples after each reset")
        return 0
    if unknown:
        print(f"FAIL xcheck: {netlist}, unknown after reset: {', '.join(unknown)}")
    elif not done:
        print(f"FAIL xcheck: {netlist}, the simulation ended early (exit {code}), see {log}")
    else:
        print(f"FAIL xcheck: {netlist}, simulation exit {code}, see {log}")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    sys.exit(verdict(sys.argv[1], int(sys.argv[2]), sys.argv[3]))
