"""Copy the bump source points that ir_sensor.tcl wrote into the [power]
table of the top's sign-off settings.

    python3 flow/pfu_top/power_sources.py build/pfu_top/reports/power_sources.toml signoff/pfu_top.toml

Each sources.NET array in the settings is replaced by the generated one,
four points a line. A net missing from either file stops the script.
"""
import re
import sys

NETS = ("VDD", "VSS", "VDD_SENSOR")


def generated(path):
    found = {}
    for line in open(path).read().splitlines():
        match = re.fullmatch(r"sources\.(\w+) = \[(.*)\]", line)
        if match:
            found[match[1]] = re.findall(r'\["M9", [0-9.]+, [0-9.]+\]', match[2])
    return found


def main(source, settings):
    points = generated(source)
    text = open(settings).read()
    for net in NETS:
        if not points.get(net):
            sys.exit(f"{source}: no points for {net}")
        lines = [", ".join(points[net][i:i + 4]) for i in range(0, len(points[net]), 4)]
        block = f"sources.{net} = [\n" + "".join(f"  {line},\n" for line in lines) + "]"
        text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]", lambda _: block, text, flags=re.S | re.M)
        if count != 1:
            sys.exit(f"{settings}: {count} sources.{net} tables")
    open(settings, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
