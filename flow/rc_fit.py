"""Unit resistance and capacitance of each routing layer, fitted to the extraction of a routed
database: every signal net's extracted wire capacitance and resistance against its routed length on
each layer and its vias on each cut layer, by least squares.

Run with `openroad -python -exit flow/rc_fit.py` and RC_FIT_DB (the routed database), RC_FIT_SPEF (its
extraction by flow/extract.tcl), RC_FIT_RUN (the run's name, for the header) and RC_FIT_OUT (the Tcl
file of set_layer_rc commands to write).
"""
import os
import re

import odb
from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def solve(rows, values):
    """Least squares without intercept, by the normal equations."""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0:
                continue
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-30:
            raise RuntimeError(f"no routed length on {(LAYERS + CUTS)[column]}: the fit is undetermined")
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[r][j] -= factor * matrix[column][j]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def read_spef(path):
    """{net name: (wire capacitance in fF, resistance in ohm)}"""
    names = {}
    nets = {}
    name = None
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, index)
                nets[name] = [float(total) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                name = None
                section = None
            elif section == "res" and name is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[name][1] += float(fields[3])
            elif line.startswith("*") and name is None:
                match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    return nets


def routed_lengths(block):
    """{net name: ([um on each of LAYERS], [vias on each of CUTS])}"""
    dbu = block.getDbUnitsPerMicron()
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = [0.0] * len(LAYERS)
        vias = [0] * len(CUTS)
        path_itr.begin(net.getWire())
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    cut = via.getBottomLayer().getUpperLayer().getName() if via else None
                    if cut in CUTS:
                        vias[CUTS.index(cut)] += 1
                    continue
                layer = shape.getTechLayer().getName()
                if layer in LAYERS:
                    box = shape.getBox()
                    width = shape.getTechLayer().getWidth()
                    lengths[LAYERS.index(layer)] += (max(box.dx(), box.dy()) - width) / dbu
        found[net.getName()] = (lengths, vias)
    return found


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["RC_FIT_DB"])
    block = design.getBlock()
    lengths = routed_lengths(block)
    extracted = read_spef(os.environ["RC_FIT_SPEF"])
    common = [name for name in lengths if name in extracted and sum(lengths[name][0]) > 1.0]
    missing = [name for name in lengths if name not in extracted]
    print(f"rc_fit: {len(lengths)} routed nets, {len(common)} fitted, {len(missing)} not in the extraction")
    capacitance = solve([lengths[name][0] for name in common], [extracted[name][0] for name in common])
    resistance = solve([lengths[name][0] + lengths[name][1] for name in common],
                       [extracted[name][1] for name in common])
    total_length = [sum(lengths[name][0][i] for name in common) for i in range(len(LAYERS))]
    with open(os.environ["RC_FIT_OUT"], "w") as channel:
        channel.write(f"# generated by flow/rc_fit.py from the extraction of {os.environ['RC_FIT_RUN']}; resistance\n"
                      "# in kohm and capacitance in fF per um, the kit's own units\n")
        for index, layer in enumerate(LAYERS):
            channel.write(f"set_layer_rc -layer {layer} -resistance {resistance[index] / 1000:.5e} "
                          f"-capacitance {capacitance[index]:.5e}\n")
            print(f"rc_fit: {layer} {total_length[index]:10.0f} um, {resistance[index]:7.2f} ohm/um, "
                  f"{capacitance[index]:.4f} fF/um")
        for index, cut in enumerate(CUTS):
            value = resistance[len(LAYERS) + index]
            print(f"rc_fit: {cut} {value:7.2f} ohm")
            if value > 0:
                channel.write(f"set_layer_rc -via {cut} -resistance {value / 1000:.5e}\n")
        # average over the routed length, for estimates that know no layer
        length = sum(total_length)
        average_r = sum(r * l for r, l in zip(resistance, total_length)) / length
        average_c = sum(c * l for c, l in zip(capacitance, total_length)) / length
        channel.write(f"set_wire_rc -signal -resistance {average_r / 1000:.5e} -capacitance {average_c:.5e}\n")
        channel.write("set_wire_rc -clock -layer M5\n")
    # residual of the capacitance fit
    ratios = sorted(sum(c * l for c, l in zip(capacitance, lengths[name][0])) / extracted[name][0]
                    for name in common if extracted[name][0] > 1.0)
    print(f"rc_fit: fitted over extracted capacitance, median {ratios[len(ratios) // 2]:.3f}, "
          f"10% {ratios[len(ratios) // 10]:.3f}, 90% {ratios[9 * len(ratios) // 10]:.3f}")


main()
