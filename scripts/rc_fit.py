#!/usr/bin/env python3
"""Fit the flow's wire estimate to the extraction of a routed database.

    rc_fit.py ROUTED.def NOMINAL.spef RUN OUT.tcl

Reads the routed nets of a DEF and the nominal SPEF extracted from the same
database (flow/extract.tcl), and fits, by least squares over every signal
net with at least 5 um of wire:

    capacitance = sum over Metal2..Metal5 of c_layer * length_layer
    resistance  = sum over Metal2..Metal5 of r_layer * length_layer
                  + sum over Via1..Via4 of r_via * cuts_via

where a net's resistance is the sum of its SPEF resistors. It writes OUT.tcl,
a generated file that flow/settings.tcl sources: the values for
set_layer_rc at each corner of the flow, with the capacitance scaled as sign-off scales the
nominal extraction rules (1.12 at slow, 0.88 at fast). A DEF without units
or nets, a SPEF in other units, or fewer than 1,000 matched nets stop it.
"""
import re
import sys

import numpy as np

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = {"slow": 1.12, "fast": 0.88}
MIN_NETS = 1000


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Return {net: (metal lengths in um, via cuts)} for routed nets."""
    columns = {name: i for i, name in enumerate(METALS + VIAS)}
    nets = {}
    units = None
    in_nets = False
    net = layer = last = None
    with open(path) as f:
        for line in f:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                nets[net] = np.zeros(len(columns))
                layer = last = None
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text)
            if match:
                layer = match.group(1)
                last = None
            if net is not None:
                for via in re.findall(r"\)\s+(Via[1-4])_", text):
                    nets[net][columns[via]] += 1
                if layer in METALS:
                    body = text.split("RECT")[0]
                    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", body):
                        if last is None:
                            last = (float(x), float(y))
                            continue
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        nets[net][columns[layer]] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
            if text.endswith(";"):
                net = None
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


def read_spef(path):
    """Return {net: (total capacitance in fF, resistance in ohm)}."""
    names = {}
    result = {}
    units = {}
    section = current = None
    with open(path) as f:
        for line in f:
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                key, value, unit = line.split()
                units[key] = (float(value), unit)
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = names.get(key, key).replace("\\", "")
                result[current] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    result[current][1] += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: units {units}, expected *C_UNIT 1 PF and *R_UNIT 1 OHM")
    return result


def main():
    if len(sys.argv) != 5:
        fail("usage: rc_fit.py ROUTED.def NOMINAL.spef RUN OUT.tcl")
    def_path, spef_path, run, out_path = sys.argv[1:]
    wires = read_def(def_path)
    parasitics = read_spef(spef_path)
    rows, caps, resistances = [], [], []
    for net, row in wires.items():
        if net in parasitics and row[: len(METALS)].sum() >= 5.0:
            rows.append(row)
            caps.append(parasitics[net][0])
            resistances.append(parasitics[net][1])
    if len(rows) < MIN_NETS:
        fail(f"only {len(rows)} routed nets of {def_path} found in {spef_path} (at least {MIN_NETS})")
    a = np.array(rows)
    c_fit, *_ = np.linalg.lstsq(a[:, : len(METALS)], np.array(caps), rcond=None)
    r_fit, *_ = np.linalg.lstsq(a, np.array(resistances), rcond=None)
    c_rms = np.sqrt(np.mean((a[:, : len(METALS)] @ c_fit - caps) ** 2))
    r_rms = np.sqrt(np.mean((a @ r_fit - resistances) ** 2))
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        fail(f"a fitted value is not positive: c {c_fit}, r {r_fit}")

    lines = [
        "# GENERATED by scripts/rc_fit.py from the routed DEF and nominal extraction",
        f"# of run {run}; do not edit. {len(rows)} nets fitted, rms error",
        f"# {c_rms:.2f} fF and {r_rms:.1f} ohm.",
        "#   layer   fF/um   ohm/um (ohm a cut for vias)",
    ]
    for i, layer in enumerate(METALS):
        lines.append(f"#   {layer}  {c_fit[i]:.4f}  {r_fit[i]:.4f}")
    for i, via in enumerate(VIAS):
        lines.append(f"#   {via}    -       {r_fit[len(METALS) + i]:.3f}")
    lines.append("# Per corner: layer {resistance capacitance}, via {resistance}, in the")
    lines.append("# Liberty's units (kohm and pF per um, kohm a cut).")
    lines.append("set layer_rc_fit {")
    for corner, scale in CORNERS.items():
        lines.append(f"    {corner} {{")
        for i, layer in enumerate(METALS):
            lines.append(f"        {layer} {{{r_fit[i] * 1e-3:.6e} {c_fit[i] * scale * 1e-3:.6e}}}")
        for i, via in enumerate(VIAS):
            lines.append(f"        {via} {{{r_fit[len(METALS) + i] * 1e-3:.6e}}}")
        lines.append("    }")
    lines.append("}")
    with open(out_path, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


if __name__ == "__main__":
    main()
