"""Per-layer wire capacitance fitted to a routed level's extraction.

Reads the routed DEF and the extracted wire capacitance of each signal net at the slow corner
(flow/ftr_top/wire_rc_dump.tcl) and fits capacitance per micron on each routing layer by least
squares. The slow corner's 1.12 scale is taken out, so the figures are at the typical corner,
as set_layer_rc takes them in flow/ftr_top/route.tcl.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# The platform's setRC.tcl; it gives TopMetal1 none, which counts as zero here
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-5,
            "TopMetal1": 0.0}
SLOW_SCALE = 1.12
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(def_path):
    lengths = {}
    net = None
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", text)
            if net is None or not match or match.group(1) not in LAYERS:
                continue
            total = 0
            last = None
            for x, y in POINT.findall(text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            lengths[net][match.group(1)] += total / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--caps", required=True)
    parser.add_argument("--min-ff", type=float, default=0.0, help="fit only nets above this capacitance")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    rows = []
    caps = []
    missing = 0
    with open(args.caps) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"wire_rc_fit: unparsed line: {line.strip()}")
            name = fields[0]
            if name not in lengths:
                name = name.replace("\\", "")
            if name not in lengths:
                missing += 1
                continue
            rows.append([lengths[name][layer] for layer in LAYERS])
            caps.append(float(fields[1]) * 1e12 / SLOW_SCALE)
    if missing:
        sys.exit(f"wire_rc_fit: {missing} nets of the capacitance list are not in the DEF")
    if len(caps) < 1000:
        sys.exit(f"wire_rc_fit: only {len(caps)} nets")
    lengths_um = np.array(rows)
    caps_pf = np.array(caps)
    chosen = caps_pf >= args.min_ff * 1e-3
    fit, *_ = np.linalg.lstsq(lengths_um[chosen], caps_pf[chosen], rcond=None)
    platform = np.array([PLATFORM[layer] for layer in LAYERS])
    large = caps_pf >= 0.05

    print(f"{len(caps_pf)} nets, {int(chosen.sum())} fitted")
    print(f"{'layer':10s} {'length um':>12s} {'platform pF/um':>15s} {'fit pF/um':>12s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:10s} {lengths_um[:, index].sum():12.0f} {platform[index]:15.3e} {fit[index]:12.3e}")
    for label, values in (("platform", platform), ("fit", fit)):
        predicted = lengths_um @ values
        ratio = caps_pf[large] / np.maximum(predicted[large], 1e-9)
        print(f"nets over 50 fF, extracted over {label}: median {np.median(ratio):.2f}, "
              f"10th {np.percentile(ratio, 10):.2f}, 90th {np.percentile(ratio, 90):.2f}")


if __name__ == "__main__":
    main()
