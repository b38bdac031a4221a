#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_correlation.py  Layer RC fit and long-net comparison
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_LAYERS = dict(zip(VIAS, zip(LAYERS, LAYERS[1:])))

# Cut resistances in ohm, as the sign-off extraction sets them
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}

LONG_NETS = 200
MINIMUM_NETS = 1000
MINIMUM_R_SQUARED = 0.9
CORNERS = {"slow": 1.12, "typical": 1.0, "fast": 0.88}


# ==============================================================================
# Routed DEF
# ==============================================================================

def via_cut(name):
    match = re.match(r"(TopVia[12]|Via[1-4])", name)
    return match.group(1) if match else None


def read_def(path):
    """Wire length (um) by layer, via count by cut and use of every routed net."""
    nets = {}
    units = 1000.0
    in_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(" ".join(statement).split(), units)
                if net:
                    nets[net["name"]] = net
                statement = []
    return nets


def parse_net(tokens, units):
    if len(tokens) < 2 or tokens[0] != "-":
        return None
    net = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL",
           "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(VIAS, 0)}
    layer = None
    point = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            net["use"] = tokens[index + 1]
        elif token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            point = None
            index += 1
        elif token == "(" and layer is not None:
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = point[0] if x == "*" else float(x) / units
            y = point[1] if y == "*" else float(y) / units
            if point is not None and layer in net["length"]:
                net["length"][layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = close
        elif layer is not None and via_cut(token):
            cut = via_cut(token)
            net["vias"][cut] += 1
            lower, upper = VIA_LAYERS[cut]
            layer = upper if layer == lower else lower
        index += 1
    return net


# ==============================================================================
# SPEF
# ==============================================================================

UNIT_SCALE = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Nets as total capacitance (fF), resistors (ohm), node capacitances, driver and sinks."""
    names = {}
    nets = {}
    cap_unit = 1e3
    res_unit = 1.0
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = {"total": float(fields[2]) * cap_unit, "caps": {}, "resistors": [],
                       "driver": None, "sinks": []}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                node = resolve(fields[1], names)
                direction = fields[2]
                drives = direction == "O" if key == "*I" else direction == "I"
                if drives and net["driver"] is None:
                    net["driver"] = node
                else:
                    net["sinks"].append(node)
            elif net is not None and section == "*CAP":
                node = resolve(fields[1], names)
                value = float(fields[-1]) * cap_unit
                net["caps"][node] = net["caps"].get(node, 0.0) + value
            elif net is not None and section == "*RES":
                net["resistors"].append((resolve(fields[1], names), resolve(fields[2], names),
                                         float(fields[3]) * res_unit))
    return nets


def resolve(node, names):
    head, separator, tail = node.partition(":")
    return names.get(head, head.replace("\\", "")) + separator + tail


def elmore(net):
    """Wire-only Elmore delay (ps) from the driver to the worst sink.

    The network is walked as a tree from the driver, and a resistor that
    closes a loop is left out.
    """
    if net["driver"] is None or not net["sinks"]:
        return None
    neighbours = {}
    for first, second, ohms in net["resistors"]:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, ohms in neighbours.get(node, []):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {}
    for node in order:
        above, ohms = parent[node]
        delay[node] = 0.0 if above is None else delay[above] + ohms * downstream[node] * 1e-3
    reached = [delay[sink] for sink in net["sinks"] if sink in delay]
    return max(reached) if reached else None


def total_resistance(net):
    return sum(ohms for _, _, ohms in net["resistors"])


# ==============================================================================
# Layer tables
# ==============================================================================

def read_table(path):
    """Layer and via RC of a set_layer_rc table in ohm/um, fF/um and ohm."""
    layers = {}
    vias = {}
    wire = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {words[i]: words[i + 1] for i in range(1, len(words) - 1) if words[i].startswith("-")}
        flags = set(words[1:])
        resistance = float(options.get("-resistance", "nan")) * 1e3
        capacitance = float(options.get("-capacitance", "nan")) * 1e3
        if words[0] == "set_wire_rc":
            wire["clock" if "-clock" in flags else "signal"] = (resistance, capacitance)
        elif "-via" in options:
            vias[options["-via"]] = resistance
        else:
            layers[options["-layer"]] = (resistance, capacitance)
    return layers, vias, wire


def nnls(matrix, target, iterations=500):
    """Lawson and Hanson non-negative least squares."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if active.all() or gradient[~active].max() <= 1e-12 * abs(gradient).max():
            break
        candidate = numpy.where(~active, gradient, -numpy.inf).argmax()
        active[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if trial[active].min() > 0:
                solution = trial
                break
            blocked = active & (trial <= 0)
            step = (solution[blocked] / (solution[blocked] - trial[blocked])).min()
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
            solution[~active] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit_quality(matrix, target, solution):
    predicted = matrix @ solution
    residual = target - predicted
    r_squared = 1.0 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-9)
    return r_squared, numpy.median(relative), numpy.percentile(relative, 95)


# ==============================================================================
# Fit
# ==============================================================================

def fit(routed, extracted, out):
    names = [name for name, net in routed.items()
             if net["use"] == "SIGNAL" and name in extracted and sum(net["length"].values()) >= 5.0]
    lengths = numpy.array([[routed[name]["length"][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[routed[name]["vias"][cut] for cut in VIAS] for name in names], dtype=float)
    capacitance = numpy.array([extracted[name]["total"] for name in names])
    resistance = numpy.array([total_resistance(extracted[name]) for name in names])
    cut_ohms = numpy.array([CUT_OHMS[cut] for cut in VIAS])
    if len(names) < MINIMUM_NETS:
        sys.exit(f"rc_correlation: {len(names)} routed signal nets found in both the DEF and the SPEF,"
                 f" {MINIMUM_NETS} needed")

    per_um_c = nnls(lengths, capacitance)
    wire_ohms = resistance - vias @ cut_ohms
    per_um_r = nnls(lengths, wire_ohms)
    free = nnls(numpy.hstack([lengths, vias]), resistance)

    c_quality = fit_quality(lengths, capacitance, per_um_c)
    r_quality = fit_quality(lengths, wire_ohms, per_um_r)
    if min(c_quality[0], r_quality[0]) < MINIMUM_R_SQUARED:
        sys.exit(f"rc_correlation: fit R2 {c_quality[0]:.3f} (C) and {r_quality[0]:.3f} (R),"
                 f" {MINIMUM_R_SQUARED} needed")
    print(f"Fit over {len(names)} signal nets of 5 um or more (typical extraction)", file=out)
    print(f"  capacitance  R2 {c_quality[0]:.4f}  median |error| {100 * c_quality[1]:.1f}%"
          f"  95th percentile {100 * c_quality[2]:.1f}%", file=out)
    print(f"  resistance   R2 {r_quality[0]:.4f}  median |error| {100 * r_quality[1]:.1f}%"
          f"  95th percentile {100 * r_quality[2]:.1f}%  (cuts at the sign-off values)", file=out)
    print("  cut resistance fitted freely (ohm): "
          + "  ".join(f"{cut} {value:.1f}" for cut, value in zip(VIAS, free[len(LAYERS):])), file=out)

    # Nets that keep 90% of their length on one layer check the joint fit
    single = {}
    shares = lengths / lengths.sum(axis=1, keepdims=True)
    for column, layer in enumerate(LAYERS):
        rows = (shares[:, column] >= 0.9) & (lengths[:, column] >= 20.0)
        if rows.sum() >= 5:
            slope_c = (lengths[rows, column] @ capacitance[rows]) / (lengths[rows, column] @ lengths[rows, column])
            slope_r = (lengths[rows, column] @ wire_ohms[rows]) / (lengths[rows, column] @ lengths[rows, column])
            single[layer] = (int(rows.sum()), slope_r, slope_c)

    signal_share = lengths.sum(axis=0) / lengths.sum()
    clock_names = [name for name, net in routed.items() if net["use"] == "CLOCK" and name in extracted]
    clock_lengths = numpy.array([[routed[name]["length"][layer] for layer in LAYERS] for name in clock_names])
    clock_share = clock_lengths.sum(axis=0) / clock_lengths.sum()
    return {"r": dict(zip(LAYERS, per_um_r)), "c": dict(zip(LAYERS, per_um_c)), "single": single,
            "signal_share": dict(zip(LAYERS, signal_share)), "clock_share": dict(zip(LAYERS, clock_share)),
            "nets": len(names), "c_quality": c_quality, "r_quality": r_quality}


def write_table(result, path, database):
    signal = [sum(result["signal_share"][layer] * result[kind][layer] for layer in LAYERS) for kind in "rc"]
    clock = [sum(result["clock_share"][layer] * result[kind][layer] for layer in LAYERS) for kind in "rc"]
    lines = [
        f"# Generated by scripts/rc_correlation.py from the extraction of {database}",
        "# " + "-" * 78,
        "# layer_rc.tcl  Layer and via RC fitted to extraction",
        "# " + "-" * 78,
        "",
        "# Typical corner, resistance in kohm/um and capacitance in pF/um",
    ]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer:<9} -resistance {result['r'][layer] * 1e-3:.5E}"
                     f" -capacitance {result['c'][layer] * 1e-3:.5E}")
    lines += ["", "# Cut resistance in kohm"]
    for cut in VIAS:
        lines.append(f"set_layer_rc -via {cut:<9} -resistance {CUT_OHMS[cut] * 1e-3:.5E}")
    lines += ["", "# Routed length shares of signal nets and of the clock tree",
              f"set_wire_rc -signal -resistance {signal[0] * 1e-3:.5E} -capacitance {signal[1] * 1e-3:.5E}",
              f"set_wire_rc -clock  -resistance {clock[0] * 1e-3:.5E} -capacitance {clock[1] * 1e-3:.5E}", ""]
    Path(path).write_text("\n".join(lines))


# ==============================================================================
# Long nets
# ==============================================================================

def ratio_line(label, ratios):
    ratios = numpy.array([value for value in ratios if value is not None and numpy.isfinite(value)])
    if not len(ratios):
        return f"  {label:<46} no data"
    return (f"  {label:<46} {len(ratios):>4} {numpy.median(ratios):>7.3f} {ratios.mean():>7.3f}"
            f" {numpy.percentile(ratios, 10):>7.3f} {numpy.percentile(ratios, 90):>7.3f}"
            f" {ratios.min():>7.3f} {ratios.max():>7.3f}")


def compare(routed, extracted, estimates, tables, out, detail):
    signal = [name for name, net in routed.items() if net["use"] == "SIGNAL" and name in extracted]
    signal.sort(key=lambda name: -sum(routed[name]["length"].values()))
    longest = signal[:LONG_NETS]

    rows = {}
    for name in longest:
        net = extracted[name]
        row = {"length": sum(routed[name]["length"].values()), "c_ext": net["total"], "d_ext": elmore(net)}
        for label, (layers, vias, _) in tables.items():
            row[f"c_len_{label}"] = sum(layers.get(layer, (0.0, 0.0))[1] * routed[name]["length"][layer]
                                        for layer in LAYERS)
        for label, nets in estimates.items():
            if name in nets:
                row[f"c_est_{label}"] = nets[name]["total"]
                row[f"d_est_{label}"] = elmore(nets[name])
        rows[name] = row

    print(f"\nRatio of estimate to extraction, {LONG_NETS} longest signal nets"
          f" ({rows[longest[-1]]['length']:.0f} to {rows[longest[0]]['length']:.0f} um routed)", file=out)
    print(f"  {'quantity':<46} {'nets':>4} {'median':>7} {'mean':>7} {'p10':>7} {'p90':>7} {'min':>7} {'max':>7}",
          file=out)
    for label in tables:
        for corner, scale in CORNERS.items():
            print(ratio_line(f"C, routed length x {label}, {corner}",
                             [row[f"c_len_{label}"] / (row["c_ext"] * scale) for row in rows.values()]), file=out)
    for label in estimates:
        for corner, scale in CORNERS.items():
            print(ratio_line(f"C, global-route estimate {label}, {corner}",
                             [row.get(f"c_est_{label}", numpy.nan) / (row["c_ext"] * scale)
                              for row in rows.values()]), file=out)
        for corner, scale in CORNERS.items():
            print(ratio_line(f"Elmore, global-route estimate {label}, {corner}",
                             [row[f"d_est_{label}"] / (row["d_ext"] * scale)
                              if row.get(f"d_est_{label}") and row["d_ext"] else numpy.nan
                              for row in rows.values()]), file=out)

    with open(detail, "w") as stream:
        columns = ["length", "c_ext", "d_ext"] + sorted({key for row in rows.values() for key in row} -
                                                        {"length", "c_ext", "d_ext"})
        stream.write("net " + " ".join(columns) + "\n")
        for name in longest:
            values = [rows[name].get(column) for column in columns]
            stream.write(name + " " + " ".join("-" if value is None else f"{value:.4g}" for value in values) + "\n")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layer RC fit and long-net comparison")
    parser.add_argument("work", type=Path, help="folder of rc_correlation.tcl's extract and estimate steps")
    parser.add_argument("--kit", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--table", required=True, help="fitted table, read or written")
    parser.add_argument("--write", action="store_true", help="fit the extraction and write the table")
    parser.add_argument("--database", default="the routed database", help="named in the table's first line")
    arguments = parser.parse_args()

    out = sys.stdout
    routed = read_def(arguments.work / "routed.def")
    extracted = read_spef(arguments.work / "typical.spef")
    result = fit(routed, extracted, out)
    if arguments.write:
        write_table(result, arguments.table, arguments.database)

    kit = read_table(arguments.kit)
    fitted = read_table(arguments.table)
    print("\nLayer RC, platform table against fit (ohm/um, fF/um, ohm)", file=out)
    print(f"  {'layer':<10} {'kit R':>8} {'fit R':>8} {'kit C':>8} {'fit C':>8} {'signal':>7} {'clock':>7}"
          f" {'1-layer nets':>12} {'R':>8} {'C':>8}", file=out)
    for layer in LAYERS:
        kit_r, kit_c = kit[0].get(layer, (numpy.nan, numpy.nan))
        fit_r, fit_c = fitted[0][layer]
        count, single_r, single_c = result["single"].get(layer, (0, numpy.nan, numpy.nan))
        print(f"  {layer:<10} {kit_r:>8.4f} {fit_r:>8.4f} {kit_c:>8.4f} {fit_c:>8.4f}"
              f" {100 * result['signal_share'][layer]:>6.1f}% {100 * result['clock_share'][layer]:>6.1f}%"
              f" {count:>12} {single_r:>8.4f} {single_c:>8.4f}", file=out)
    for cut in VIAS:
        print(f"  {cut:<10} {kit[1].get(cut, numpy.nan):>8.2f} {fitted[1][cut]:>8.2f}", file=out)
    for use in ("signal", "clock"):
        print(f"  wire {use:<5} {kit[2][use][0]:>8.4f} {fitted[2][use][0]:>8.4f}"
              f" {kit[2][use][1]:>8.4f} {fitted[2][use][1]:>8.4f}", file=out)
    if arguments.write:
        return

    # The comparison needs both estimates on the same global routes
    estimates = {}
    for label, table in (("kit", arguments.kit), ("fitted", arguments.table)):
        path = arguments.work / f"estimate_{Path(table).stem}.spef"
        if not path.exists():
            sys.exit(f"rc_correlation: {path} is missing, run the estimate step")
        estimates[label] = read_spef(path)
    compare(routed, extracted, estimates, {"kit": kit, "fitted": fitted}, out,
            arguments.work / "long_nets.txt")


if __name__ == "__main__":
    main()
