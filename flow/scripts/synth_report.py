import re
import sys

stat_path, report_path = sys.argv[1], sys.argv[2]
cells = {}
chip_area = None
with open(stat_path) as handle:
    for line in handle:
        area_match = re.match(r"\s+Chip area for module .*: ([0-9.]+)", line)
        if area_match:
            chip_area = float(area_match.group(1))
        match = re.match(r"\s+(\d+)\s+([0-9.]+(?:E[+-]?\d+)?)\s+(sg13g2_\S+|RM_\S+)\s*$", line)
        if match:
            count, area, name = match.groups()
            cells[name] = (int(count), float(area))

def total(names):
    return sum(cells[name][0] for name in names), sum(cells[name][1] for name in names)

macros = [name for name in cells if name.startswith("RM_IHPSG13")]
buffers = [name for name in cells if name.startswith("sg13g2_buf_")]
flops = [name for name in cells if re.match(r"sg13g2_s?df", name)]
standard = [name for name in cells if name.startswith("sg13g2_")]
logic = [name for name in standard if name not in buffers]

rows = [
    ("SRAM macros", total(macros)),
    ("standard cells", total(standard)),
    ("buffers", total(buffers)),
    ("standard cells without buffers", total(logic)),
    ("flip-flops", total(flops)),
]
with open(report_path, "w") as report:
    report.write(f"{'group':34s} {'cells':>8s} {'area um2':>12s}\n")
    for label, (count, area) in rows:
        report.write(f"{label:34s} {count:8d} {area:12.1f}\n")
    report.write(f"{'chip area (exact)':34s} {'':8s} {chip_area:12.1f}\n")
    report.write("Areas per group are summed from the rounded figures of the Yosys statistics.\n")
print(open(report_path).read(), end="")
