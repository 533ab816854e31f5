import re
import sys

# write_timing_model gives each clock-to-output arc the latest path to the
# output. The fast view is where the top reads hold, so each of its
# clock-to-output tables is moved down by that output's spread between its
# latest and earliest path, as flow/lib/abstract.tcl measures them without
# derates. Transitions and checks stay as written.


def read_spreads(path):
    spreads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                raise SystemExit(f"early_view: {path}:{number}: unreadable line")
            earliest, latest = float(fields[2]), float(fields[3])
            if earliest > latest:
                raise SystemExit(f"early_view: {path}:{number}: earliest path after the latest")
            spreads[(fields[0], fields[1])] = latest - earliest
    if not spreads:
        raise SystemExit(f"early_view: {path} is empty")
    return spreads


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: early_view.py VIEW SPREADS OUTPUT")
    view_path, spreads_path, output_path = sys.argv[1:]
    spreads = read_spreads(spreads_path)
    with open(view_path) as handle:
        lines = handle.readlines()

    # SHIFT
    # The tables of interest sit in a pin's timing() group of type
    # rising_edge, as cell_rise and cell_fall groups with one values line.
    pin = None
    kind = None
    table = None
    shifted = 0
    used = set()
    output = []
    for line in lines:
        found = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            kind = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if found:
            table = found.group(1)
        found = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        if found and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            edge = "rise" if table == "cell_rise" else "fall"
            if (pin, edge) not in spreads:
                raise SystemExit(f"early_view: no spread for {pin} {edge}")
            spread = spreads[(pin, edge)]
            values = [float(value) - spread for value in found.group(2).split(",")]
            line = found.group(1) + ",".join(f"{value:.5f}" for value in values) + found.group(3)
            used.add((pin, edge))
            shifted += 1
        output.append(line)

    unused = set(spreads) - used
    if unused:
        raise SystemExit(f"early_view: {len(unused)} spreads match no table of {view_path}, first {sorted(unused)[0]}")
    with open(output_path, "w") as handle:
        handle.writelines(output)
    print(f"early_view: {shifted} clock-to-output tables moved down by {min(spreads.values()):.1f} to {max(spreads.values()):.1f} ps")


if __name__ == "__main__":
    main()
