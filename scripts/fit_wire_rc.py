#!/usr/bin/env python3
# Wire RC fit helpers

import sys

import numpy

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


def unescape(name):
    out = []
    skip = False
    for char in name:
        if char == "\\" and not skip:
            skip = True
            continue
        out.append(char)
        skip = False
    return "".join(out)


def spef_totals(spef_path, out_path):
    """Write each net's total capacitance (fF), total resistance (kohm) and resistor count."""
    names = {}
    cap_scale = res_scale = None
    nets = []
    section = None
    net = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = [unescape(names.get(key, key)), float(fields[2]), 0.0, 0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                nets.append(net)
                net = None
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    net[2] += float(fields[3])
                    net[3] += 1
    if cap_scale is None or res_scale is None:
        sys.exit(f"{spef_path}: no *C_UNIT or *R_UNIT line")
    if net is not None:
        sys.exit(f"{spef_path}: net {net[0]} has no *END, the file is cut short")
    if not nets:
        sys.exit(f"{spef_path}: no *D_NET found")
    with open(out_path, "w") as out:
        for name, cap, res, count in nets:
            out.write(f"{name}\t{cap * cap_scale:.6g}\t{res * res_scale:.6g}\t{count}\n")
    print(f"{len(nets)} nets read from {spef_path}")


def nnls(matrix, target, iterations=200):
    """Non-negative least squares by the Lawson and Hanson active set method."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    free = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if free.all() or gradient[~free].max(initial=0) <= 1e-12 * abs(gradient).max(initial=1):
            break
        candidates = numpy.where(~free, gradient, -numpy.inf)
        free[numpy.argmax(candidates)] = True
        while True:
            trial = numpy.zeros(columns)
            trial[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                solution = trial
                break
            blocked = free & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            step = steps.min()
            solution = solution + step * (trial - solution)
            free &= solution > 1e-15
            solution[~free] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def spread(ratio):
    return "mean %.3f, standard deviation %.3f, 10%% %.3f, median %.3f, 90%% %.3f" % (
        ratio.mean(), ratio.std(), numpy.percentile(ratio, 10), numpy.median(ratio), numpy.percentile(ratio, 90))


def fit(table_path, out_path, long_net):
    """Fit per-layer and placement RC on the net table and write them as Tcl variables."""
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    column = {name: index for index, name in enumerate(header)}
    layers = [name[2:] for name in header if name.startswith("L_")]
    vias = [name[2:] for name in header if name.startswith("V_")]
    kinds = numpy.array([row[column["class"]] for row in rows])
    data = numpy.array([[float(value) for value in row[2:]] for row in rows])
    value = {name: data[:, index - 2] for name, index in column.items() if index >= 2}
    fitted_layers = [layer for layer in layers if layer not in ("M1", "M8", "M9")]

    results = {}
    lines = []
    for kind in ("signal", "clock"):
        select = kinds == kind
        count = int(select.sum())
        if count < 20:
            sys.exit(f"only {count} {kind} nets in {table_path}, too few to fit")
        cap = value["cap"][select]
        res = value["res"][select]
        routed = numpy.column_stack([value["L_" + layer][select] for layer in fitted_layers])
        cuts = numpy.column_stack([value["V_" + via][select] for via in vias])
        total_length = routed.sum(axis=1)
        long_nets = total_length > long_net

        # capacitance on routed length by layer
        cap_per_um = nnls(routed, cap)
        cap_model = routed @ cap_per_um
        # resistance on routed length by layer and via count by cut layer
        used_cuts = cuts.sum(axis=0) > 0
        res_coefficients = nnls(numpy.column_stack([routed, cuts[:, used_cuts]]), res)
        res_per_um = res_coefficients[:len(fitted_layers)]
        via_res = numpy.zeros(len(vias))
        via_res[used_cuts] = res_coefficients[len(fitted_layers):]
        res_model = routed @ res_per_um + cuts @ via_res

        lines.append(f"{kind} nets: {count}, {int(long_nets.sum())} with over {long_net:g} um routed")
        for index, layer in enumerate(fitted_layers):
            lines.append(f"  {layer}: {routed[:, index].sum():12.1f} um routed, C {cap_per_um[index]:.5f} fF/um,"
                         f" R {res_per_um[index]:.5f} kohm/um")
        for index, via in enumerate(vias):
            if used_cuts[index]:
                lines.append(f"  {via}: {int(cuts[:, index].sum()):10d} vias, R {via_res[index] * 1e3:.2f} ohm")
        for name, model, actual in (("C", cap_model, cap), ("R", res_model, res)):
            error = model - actual
            rms = numpy.sqrt((error ** 2).mean())
            relative = error[long_nets] / actual[long_nets]
            lines.append(f"  {name} fit: rms error {rms:.4g}, total {model.sum() / actual.sum():.4f} of extracted;"
                         f" long nets, model over extracted minus 1: {spread(relative)}")

        # placement estimate on long Steiner nets
        steiner = value["steiner"][select]
        long_steiner = steiner > long_net
        if long_steiner.sum() < 10:
            sys.exit(f"only {int(long_steiner.sum())} {kind} nets over {long_net:g} um of Steiner length")
        wire_cap = cap[long_steiner].sum() / steiner[long_steiner].sum()
        wire_res = res[long_steiner].sum() / steiner[long_steiner].sum()
        lines.append(f"  placement: {int(long_steiner.sum())} nets over {long_net:g} um Steiner,"
                     f" C {wire_cap:.5f} fF/um, R {wire_res:.5f} kohm/um")
        lines.append(f"    extracted C over placement estimate: {spread(cap[long_steiner] / (wire_cap * steiner[long_steiner]))}")
        lines.append(f"    extracted R over placement estimate: {spread(res[long_steiner] / (wire_res * steiner[long_steiner]))}")
        lines.append(f"    routed over Steiner length: {spread(total_length[long_steiner] / steiner[long_steiner])}")
        results[kind] = {
            "layers": dict(zip(fitted_layers, zip(res_per_um, cap_per_um))),
            "vias": {via: via_res[index] for index, via in enumerate(vias) if used_cuts[index]},
            "wire": (wire_res, wire_cap),
            "count": count,
        }

    print("\n".join(lines))
    with open(out_path, "w") as out:
        for kind, result in results.items():
            for layer, (res_value, cap_value) in result["layers"].items():
                out.write(f"set fit({kind},{layer}) {{{res_value:.5e} {cap_value:.5e}}}\n")
            for via, res_value in result["vias"].items():
                out.write(f"set fit({kind},{via}) {res_value:.5e}\n")
            out.write(f"set fit({kind},wire) {{{result['wire'][0]:.5e} {result['wire'][1]:.5e}}}\n")
            out.write(f"set fit({kind},count) {result['count']}\n")
        out.write("set fit(summary) {%s}\n" % "\n".join(lines).replace("{", "(").replace("}", ")"))


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "totals":
        spef_totals(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "fit":
        fit(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    else:
        sys.exit("usage: fit_wire_rc.py totals SPEF OUT | fit TABLE OUT LONG_NET_UM")


if __name__ == "__main__":
    main()
