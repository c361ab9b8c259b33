#!/usr/bin/env python3
"""Compare an estimated SPEF with an extracted one, net by net.

Usage: rc_fit.py ESTIMATED.spef EXTRACTED.spef [MIN_CAP_PF]

Prints, over the nets in both files whose extracted total capacitance is at
least MIN_CAP_PF (default 0.05 pF), the median ratio extracted/estimated of
each net's total wire capacitance and of the sum of its resistors. The ECO
stage scales its estimates by these two medians (flow/scripts/eco.tcl).
Both files must give the units in their header; each is read into ohms and
picofarads. A file with no net in common, or a net line that cannot be
read, stops the script with an error.
"""
import statistics
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3}


def load(path):
    names, nets = {}, {}
    r_unit = c_unit = None
    net, cap, res, section, in_map = None, 0.0, 0.0, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("*R_UNIT"):
                r_unit = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*C_UNIT"):
                c_unit = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                if r_unit is None or c_unit is None:
                    sys.exit(f"{path}: no units before the first net")
                net = names.get(words[1], words[1])
                cap, res, section = float(words[2]) * c_unit, 0.0, None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                nets[net] = (cap, res)
                net = None
            elif section == "res" and words:
                if len(words) != 4:
                    sys.exit(f"{path}:{number}: unread resistor line")
                res += float(words[3]) * r_unit
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimated, extracted = load(sys.argv[1]), load(sys.argv[2])
    min_cap = float(sys.argv[3]) if len(sys.argv) == 4 else 0.05
    common = [n for n, (c, r) in extracted.items()
              if c >= min_cap and n in estimated and estimated[n][0] > 0 and estimated[n][1] > 0]
    if not common:
        sys.exit("no net over the capacitance floor in both files")
    cap_ratio = statistics.median(extracted[n][0] / estimated[n][0] for n in common)
    res_ratio = statistics.median(extracted[n][1] / estimated[n][1] for n in common)
    print(f"nets {len(common)} capacitance_ratio {cap_ratio:.3f} resistance_ratio {res_ratio:.3f}")


if __name__ == "__main__":
    main()
