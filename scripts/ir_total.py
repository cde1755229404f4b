#!/usr/bin/env python3
import json
import sys

# the partition's drop adds to the top's
LIMIT_PCT = 3.0


def drop_of(path):
    with open(path) as report:
        figures = json.load(report)["figures"]
    value = figures["ir_drop_pct"]
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path}: ir_drop_pct is not a number")
    return float(value)


def main(port_report, top_report):
    try:
        port = drop_of(port_report)
        top = drop_of(top_report)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir total: cannot read a drop: {error}")
        print("ir total: FAIL")
        return 1
    total = port + top
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"partition {port:.2f}%, top {top:.2f}%, total {total:.2f}% of VDD, limit {LIMIT_PCT:.1f}%")
    print(f"ir total: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: ir_total.py PARTITION_REPORT TOP_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
