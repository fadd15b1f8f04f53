#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
RING_CHAIN = 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    arguments = parser.parse_args()

    try:
        with open(arguments.record, encoding="utf-8") as record:
            record_lines = [line for line in record if line.startswith("chain ")]
        with open(arguments.log, encoding="utf-8", errors="replace") as log:
            log_lines = [line.strip() for line in log if line.startswith("SCAN ")]
    except OSError as error:
        print(f"FAIL scan_shift                   simulation status {arguments.status}, {error}")
        return 1

    expected = {}
    for line in record_lines:
        match = re.fullmatch(r"chain (\d+) clock (\S+) in \S+ out \S+ length (\d+) inverting ([01])\s*", line)
        if not match:
            print(f"FAIL scan_shift                   unparsed record line: {line.strip()}")
            return 1
        chain, clock, length, inverting = match.groups()
        expected[int(chain)] = (clock, int(length), int(inverting))

    measured = {}
    done = False
    for line in log_lines:
        match = re.fullmatch(r"SCAN chain (\d+) latency (\d+|none)(?: inverting ([01]))?", line)
        if match:
            chain, latency, inverting = match.groups()
            measured[int(chain)] = None if latency == "none" else (int(latency), int(inverting))
        elif line == "SCAN done":
            done = True
        else:
            print(f"FAIL scan_shift                   unparsed simulation line: {line}")
            return 1
    if arguments.status or not done:
        print(f"FAIL scan_shift                   the simulation ended with status {arguments.status} "
              f"{'after' if done else 'before'} its last line")
        return 1
    if sorted(expected) != list(range(CHAINS)) or expected[RING_CHAIN][0] != "ring_clk":
        print(f"FAIL scan_shift                   the record gives chains {sorted(expected)}, not {CHAINS} with "
              f"chain {RING_CHAIN} on ring_clk")
        return 1

    failures = 0
    for chain in range(CHAINS):
        clock, length, inverting = expected[chain]
        result = measured.get(chain)
        ok = result == (length, inverting)
        failures += not ok
        seen = "no pattern at scan_out" if result is None else f"latency {result[0]}, inverting {result[1]}"
        print(f"{'PASS' if ok else 'FAIL'} scan_shift_chain_{chain}             {seen}; "
              f"record {length} flops on {clock}, inverting {inverting}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
