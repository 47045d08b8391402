#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

MIN_SHARE = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_platform(path):
    text = Path(path).read_text()
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text, re.M):
        values[layer] = (float(resistance), float(capacitance))
    for via, resistance in re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)", text, re.M):
        values[via] = (float(resistance), 0.0)
    return values


def read_nets(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail(f"no nets in {path}")
    header = rows[0]
    values = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path} line {number} has {len(row)} fields, not {len(header)}")
        try:
            values.append([float(value) for value in row[2:]])
        except ValueError:
            fail(f"{path} line {number} holds a value that is no number")
    return header[2:], np.array(values)


def fit(matrix, target, platform, share, what, names):
    # Columns with too little use keep the platform value, and so does a column whose fit is not
    # positive, after which the others are fitted again without it.
    fitted = share >= MIN_SHARE
    notes = ["" if use else "under 1% of use, platform kept" for use in fitted]
    values = platform.copy()
    while fitted.any():
        columns = np.flatnonzero(fitted)
        remainder = target - matrix[:, ~fitted] @ platform[~fitted]
        scaled = matrix[:, columns] / np.linalg.norm(matrix[:, columns], axis=0)
        if np.linalg.matrix_rank(scaled) < len(columns):
            fail(f"singular {what} fit over {' '.join(names[column] for column in columns)}")
        solution = np.linalg.lstsq(matrix[:, columns], remainder, rcond=None)[0]
        if solution.min() > 0:
            values[columns] = solution
            break
        worst = columns[solution.argmin()]
        fitted[worst] = False
        notes[worst] = "fit not positive, platform kept"
    return values, notes


def relative_rms(residual, target):
    return 100 * np.sqrt(np.mean(residual ** 2)) / np.mean(target)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance to extracted nets.")
    parser.add_argument("nets", help="CSV of routed nets from rc_correlation.tcl")
    parser.add_argument("--platform", required=True, help="platform set_layer_rc file")
    parser.add_argument("--database", required=True, help="database the nets come from, for the output's title")
    parser.add_argument("--out", required=True, help="set_layer_rc file to write")
    parser.add_argument("--lengths", choices=["detailed", "global"], default="detailed")
    parser.add_argument("--ohm-per-unit", type=float, default=1000.0)
    parser.add_argument("--ff-per-unit", type=float, default=1.0)
    args = parser.parse_args()

    for path in (args.nets, args.platform):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    platform_values = read_platform(args.platform)
    header, data = read_nets(args.nets)

    # COLUMNS
    resistance = data[:, header.index("res_ohm")] / args.ohm_per_unit
    capacitance = (data[:, header.index("cap_ground_ff")] + data[:, header.index("cap_coupling_ff")]) / args.ff_per_unit
    names = [name[3:] for name in header if name.startswith("dr_")]
    layers = [name for name in names if name.startswith("M")]
    cuts = [name for name in names if name.startswith("V")]
    missing = [name for name in names if name not in platform_values]
    if missing:
        fail(f"{args.platform} gives no value for {' '.join(missing)}")

    def block(prefix, columns):
        return data[:, [header.index(prefix + name) for name in columns]]

    prefix = "dr_" if args.lengths == "detailed" else "gr_"
    extracted = (capacitance > 0) & (resistance > 0)
    print(f"{len(data)} nets read, {np.count_nonzero(~extracted)} without extracted parasitics left out")
    if np.count_nonzero(extracted) == 0:
        fail("no net has extracted parasitics")
    lengths = block(prefix, layers)[extracted]
    vias = block(prefix, cuts)[extracted]
    resistance = resistance[extracted]
    capacitance = capacitance[extracted]

    # PLATFORM VALUES ON BOTH ROUTES
    wire_r = np.array([platform_values[name][0] for name in layers])
    wire_c = np.array([platform_values[name][1] for name in layers])
    via_r = np.array([platform_values[name][0] for name in cuts])
    for label, route in (("detailed", "dr_"), ("global", "gr_")):
        route_lengths = block(route, layers)[extracted]
        route_vias = block(route, cuts)[extracted]
        print(f"platform values on {label}-route lengths give "
              f"{100 * (route_lengths @ wire_c).sum() / capacitance.sum():.1f}% of the extracted capacitance and "
              f"{100 * (route_lengths @ wire_r + route_vias @ via_r).sum() / resistance.sum():.1f}% of the resistance, "
              f"over {route_lengths.sum():.0f} um of wire")

    # FITS
    wiring = np.hstack([lengths, vias])
    shares = np.concatenate([lengths.sum(axis=0) / lengths.sum(), vias.sum(axis=0) / max(vias.sum(), 1)])
    r_platform = np.concatenate([wire_r, via_r])
    r_values, r_notes = fit(wiring, resistance, r_platform, shares, "resistance", layers + cuts)
    c_values, c_notes = fit(lengths, capacitance, wire_c, shares[:len(layers)], "capacitance", layers)
    r_residual = resistance - wiring @ r_values
    c_residual = capacitance - lengths @ c_values

    # TABLE
    def fields(platform, fitted, residual, target, used):
        rms = f"{relative_rms(residual[used], target[used]):>8.1f}" if used.any() else f"{'-':>8}"
        return f"{platform:>12.4e}{fitted:>12.4e}{fitted / platform:>7.3f}{rms}"

    print(f"\nPer-layer fit over {len(resistance)} nets on {args.lengths}-route lengths, resistance in "
          f"{args.ohm_per_unit:g} ohm and capacitance in {args.ff_per_unit:g} fF per um or per via")
    print(f"{'layer':<6}{'nets':>7}{'share':>8}{'R platform':>12}{'R fitted':>12}{'ratio':>7}{'R rms%':>8}"
          f"{'C platform':>12}{'C fitted':>12}{'ratio':>7}{'C rms%':>8}  note")
    lines = []
    for index, name in enumerate(layers + cuts):
        used = wiring[:, index] > 0
        row = f"{name:<6}{np.count_nonzero(used):>7}{100 * shares[index]:>7.1f}%"
        row += fields(r_platform[index], r_values[index], r_residual, resistance, used)
        note = r_notes[index]
        if name in layers:
            row += fields(wire_c[index], c_values[index], c_residual, capacitance, used)
            if c_notes[index] != note:
                note = "; ".join(f"{quantity} {text}" for quantity, text in zip("RC", (note, c_notes[index])) if text)
            command = f"set_layer_rc -layer {name} -resistance {r_values[index]:.5e} -capacitance {c_values[index]:.5e}"
        else:
            command = f"set_layer_rc -via {name} -resistance {r_values[index]:.5e}"
        lines.append(command + (f" ;# {note}" if note else ""))
        print(f"{row}  {note}")
    for what, residual, target in (("resistance", r_residual, resistance), ("capacitance", c_residual, capacitance)):
        determination = 1 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
        print(f"{what} fit: rms residual {relative_rms(residual, target):.1f}% of the mean net, R^2 {determination:.4f}")

    # LAYER RC FILE
    script = Path(__file__).resolve()
    title = f"# Written by {script.parent.name}/{script.name} from {args.database} " \
            f"({len(resistance)} nets, {args.lengths}-route lengths)"
    Path(args.out).write_text("\n".join([title] + lines) + "\n")
    print(f"layer RC written to {args.out}")


if __name__ == "__main__":
    main()
