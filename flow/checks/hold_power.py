import argparse
import json
import math
import os
import sys
import tomllib

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELLS_HEADER = ["instance", "cell", "area_um2", "role", "cause", "detail", "final_pins"]
CAUSES = [
    ("scan", "scan stitch (SI pin, scan_out port)"),
    ("functional", "functional data (D, ENA, partition input)"),
    ("memory", "memory input"),
    ("reset", "reset"),
    ("other", "other"),
]
OTHER = [
    ("logic", "  of which at logic gate inputs only"),
    ("port", "  of which at output ports"),
    ("test", "  of which at scan enable or test_mode"),
    ("block", "  of which at other block pins"),
    ("unloaded", "  of which driving nothing"),
]
ROUNDING_MW = 0.005


def fail(message):
    sys.exit(f"hold_power: {message}")


def table(path, header, width):
    """Rows of a tab-separated file with this header and field count."""
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header is {first}, not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path}, line {number}: {len(fields)} fields, not {width}")
            rows.append((number, fields))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}, line {line}: {text!r} is not a number")
    if not math.isfinite(value) or value < 0:
        fail(f"{path}, line {line}: {text!r} is not a power")
    return value


def read_power(path):
    power = {}
    for line, (name, cell, *values) in table(path, POWER_HEADER, len(POWER_HEADER)):
        internal, switching, leakage, total = (number(path, line, value) for value in values)
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path}, line {line}: {name} total {total} is not the sum of its parts")
        if name in power:
            fail(f"{path}, line {line}: {name} twice")
        power[name] = (cell, total, leakage)
    return power


def read_cells(path):
    cells = {}
    for line, (name, cell, area, role, cause, detail, pins) in table(path, CELLS_HEADER, len(CELLS_HEADER)):
        if name in cells:
            fail(f"{path}, line {line}: {name} twice")
        cells[name] = (cell, number(path, line, area), role, cause, detail)
    return cells


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    try:
        figures = json.load(open(path))["figures"]
        return figures["power_mw"], figures["clock_power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def macro_power(path):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(macro_power(name))
    return found


arguments = argparse.ArgumentParser()
arguments.add_argument("--run", required=True)
arguments.add_argument("--command", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--level", nargs=5, action="append", required=True,
                       metavar=("NAME", "CELLS", "INSTANCES", "REPORT", "CONFIG"))
options = arguments.parse_args()

# LEVELS
levels = {}
for name, cells_path, power_path, report_path, config_path in options.level:
    cells = read_cells(cells_path)
    power = read_power(power_path)
    if cells.keys() != power.keys():
        def listed(names, where):
            examples = f", such as {', '.join(names[:3])}" if names else ""
            return f"{len(names)} instances only in {where}{examples}"
        fail(f"{name}: {listed(sorted(cells.keys() - power.keys()), 'the database')}; "
             f"{listed(sorted(power.keys() - cells.keys()), power_path)}")
    for instance, (cell, *_) in cells.items():
        if power[instance][0] != cell:
            fail(f"{name}: {instance} is {cell} in the database and {power[instance][0]} in {power_path}")
    power_mw, clock_mw = read_figures(report_path)
    levels[name] = dict(cells=cells, power=power, power_mw=power_mw, clock_mw=clock_mw,
                        macro_mw=macro_power(config_path))

# POWER
# Sign-off adds power.macro_mw to each instance of that macro, and a hardened
# block counts with its own run's total, which its row in instances.tsv lacks.
figures = {}
for name, level in levels.items():
    cells, power = level["cells"], level["power"]
    added = 0.0
    for instance, (cell, area, role, cause, detail) in cells.items():
        if role != "macro":
            continue
        if cell in level["macro_mw"]:
            added += level["macro_mw"][cell]
        elif cell in levels:
            added += levels[cell]["power_mw"]
    rows = sum(total for cell, total, leakage in power.values()) * 1e3
    if abs(rows + added - level["power_mw"]) > ROUNDING_MW:
        fail(f"{name}: instances.tsv {rows:.4f} mW and macros {added:.4f} mW make {rows + added:.4f} mW, "
             f"report.json has power_mw {level['power_mw']:.4f} mW")

    def group(*roles):
        chosen = [instance for instance, fields in cells.items() if fields[2] in roles]
        return dict(
            count=len(chosen),
            mw=sum(power[instance][1] for instance in chosen) * 1e3,
            leakage_uw=sum(power[instance][2] for instance in chosen) * 1e6,
            area=sum(cells[instance][1] for instance in chosen),
        )

    hold_rows = [fields for fields in cells.values() if fields[2] == "hold"]
    figures[name] = dict(
        rows=rows, added=added, total=rows + added, report=level["power_mw"], clock_report=level["clock_mw"],
        clock=group("clock"), hold=group("hold"), registers=group("register"),
        cells=group("hold", "clock", "register", "logic"),
        causes={cause: sum(1 for fields in hold_rows if fields[3] == cause) for cause, _ in CAUSES},
        other={detail: sum(1 for fields in hold_rows if fields[3] == "other" and fields[4] == detail)
               for detail, _ in OTHER},
    )

# TABLE
names = list(levels)
label_width = 46


def line(label, values):
    return f"{label:<{label_width}}" + "".join(f"{value:>12}" for value in values)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


text = [
    f"Hold buffers and power of {options.run}: each level's final.odb, with the instances.tsv and report.json",
    "of its whole sign-off run (TT, mode func, the workload test).",
    f"Generated by `{options.command}`.",
    "",
    "HOLD BUFFERS BY CAUSE",
    "Each instance named hold* is followed through buffers and inverters to the pins that it finally drives.",
    "A buffer whose final pins are all scan stitches counts as a scan stitch. Otherwise a buffer on a reset",
    "net, or one that reaches a reset pin, counts as reset, and any other buffer counts once, under the first",
    "of scan stitch, memory input, functional data and other that one of its final pins has.",
    "",
    line("cause", names),
    line("-" * (label_width - 2), ["-" * 10] * len(names)),
]
for cause, label in CAUSES:
    text.append(line(label, [figures[name]["causes"][cause] for name in names]))
    if cause == "other":
        for detail, label in OTHER:
            if any(figures[name]["other"][detail] for name in names):
                text.append(line(label, [figures[name]["other"][detail] for name in names]))
text.append(line("total", [figures[name]["hold"]["count"] for name in names]))
text.append(line("cells (not filler, tap or macro)", [figures[name]["cells"]["count"] for name in names]))
text += [
    "",
    "A net carries a reset when, traced back through buffers and inverters, it starts at a reset port",
    "(rst_n, hresetn), at a flop with an asynchronous clear or preset (the synchronizers' stages), at a",
    "flop whose D is a reset net, or at a gate whose every input is a reset net or test_mode. Reset pins",
    "are the partitions' rst_n pins and the flops' asynchronous pins.",
    "",
    "POWER",
    "The clock network is every cell that drives a net of signal type CLOCK (buffers, inverters, clock",
    "gates) and every dummy load on such a net. Registers are the flops, and cell power is that of all",
    "standard cells except fillers and taps. Power in mW, leakage in uW, area in um2.",
    "",
    line("figure", names),
    line("-" * (label_width - 2), ["-" * 10] * len(names)),
    line("report.json power_mw", [f"{figures[name]['report']:.2f}" for name in names]),
    line("instances.tsv, every row", [f"{figures[name]['rows']:.2f}" for name in names]),
    line("macro_mw and partitions' own runs", [f"{figures[name]['added']:.2f}" for name in names]),
    line("total of the two", [f"{figures[name]['total']:.2f}" for name in names]),
    line("cell power", [f"{figures[name]['cells']['mw']:.2f}" for name in names]),
    line("clock network, cells", [figures[name]["clock"]["count"] for name in names]),
    line("clock network, power", [f"{figures[name]['clock']['mw']:.2f}" for name in names]),
    line("clock network, share of cell power", [share(figures[name]["clock"]["mw"], figures[name]["cells"]["mw"]) for name in names]),
    line("report.json clock_power_mw", [f"{figures[name]['clock_report']:.2f}" for name in names]),
    line("hold buffers, cells", [figures[name]["hold"]["count"] for name in names]),
    line("hold buffers, power", [f"{figures[name]['hold']['mw']:.2f}" for name in names]),
    line("hold buffers, power uW", [f"{figures[name]['hold']['mw'] * 1e3:.2f}" for name in names]),
    line("hold buffers, share of cell power", [share(figures[name]["hold"]["mw"], figures[name]["cells"]["mw"]) for name in names]),
    line("hold buffers, leakage uW", [f"{figures[name]['hold']['leakage_uw']:.2f}" for name in names]),
    line("hold buffers, area um2", [f"{figures[name]['hold']['area']:.2f}" for name in names]),
    line("registers, cells", [figures[name]["registers"]["count"] for name in names]),
    line("registers, power", [f"{figures[name]['registers']['mw']:.2f}" for name in names]),
    line("registers, share of cell power", [share(figures[name]["registers"]["mw"], figures[name]["cells"]["mw"]) for name in names]),
]
with open(options.out + ".tmp", "w") as handle:
    handle.write("\n".join(text) + "\n")
os.replace(options.out + ".tmp", options.out)
print("\n".join(text))
