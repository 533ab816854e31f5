import argparse
import json
import re
import sys

SIM_LINE = re.compile(
    r"^SCAN chain (\d+) flops (\d+) latency (\d+) parity (\d+) compared (\d+) (PASS|FAIL)"
    r"(?: mismatches (\d+) first at pass (\d+) cycle (\d+) bit (-?\d+) expected (\d+))?"
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        traced = json.load(handle)
    flushed = {}
    try:
        with open(args.run) as handle:
            for line in handle:
                match = SIM_LINE.match(line)
                if match:
                    flushed[int(match.group(1))] = match
    except FileNotFoundError:
        pass

    # TABLE
    header = ("chain", "ports", "flops", "latency", "parity", "clock", "trace", "flush", "first mismatch")
    rows = []
    failed = bool(traced["errors"]) or not traced["chains"]
    for chain in traced["chains"]:
        result = flushed.get(chain["index"])
        if result is None:
            flush = "not run"
            mismatch = "-"
        elif result.group(6) == "PASS":
            flush = "PASS"
            mismatch = "-"
        else:
            flush = "FAIL"
            mismatch = (f"{result.group(7)} bits, first pass {result.group(8)} cycle {result.group(9)}"
                        f" bit {result.group(10)} expected {result.group(11)}")
        trace = f"{len(chain['errors'])} errors" if chain["errors"] else "ok"
        failed = failed or bool(chain["errors"]) or flush != "PASS"
        rows.append((str(chain["index"]), f"{chain['scan_in']} -> {chain['scan_out'] or '-'}", str(chain["flops"]),
                     str(chain["latency"]), str(chain["parity"]), chain["clock"] or "-", trace, flush, mismatch))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
