import argparse
import collections
import csv
import itertools
import math
import os
import re
import sys

from openroad import Design, Tech

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20.0  # um
SHOWN = 40


def fail(message):
    print("FAIL " + message)


def read_limits(lef_path):
    limits = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            start = re.match(r"\s*LAYER\s+(\S+)", line)
            if start:
                layer = start.group(1)
                continue
            if layer and re.match(r"\s*END\s+" + re.escape(layer) + r"\b", line):
                layer = None
                continue
            density = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if layer and density:
                limits[layer] = float(density.group(1))
    return limits


class Shapes:
    """Rectangles of one net, by layer, in a coarse grid for lookup."""

    def __init__(self):
        self.grid = collections.defaultdict(list)

    def add(self, layer, x0, y0, x1, y1, cuts=0, pin=False):
        shape = (layer, x0, y0, x1, y1, cuts, pin)
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.grid[(layer, i, j)].append(shape)

    def containing(self, layer, x, y):
        found = []
        for shape in self.grid.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), []):
            _, x0, y0, x1, y1, _, _ = shape
            if x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                found.append(shape)
        return found

    def nearest(self, layer, x0, y0, x1, y1):
        """The via array on a cut layer closest to a connection, within one bucket."""
        best = None
        for i in range(math.floor(min(x0, x1) / BUCKET) - 1, math.floor(max(x0, x1) / BUCKET) + 2):
            for j in range(math.floor(min(y0, y1) / BUCKET) - 1, math.floor(max(y0, y1) / BUCKET) + 2):
                for shape in self.grid.get((layer, i, j), []):
                    _, sx0, sy0, sx1, sy1, cuts, _ = shape
                    if not cuts:
                        continue
                    gap_x = max(sx0 - max(x0, x1), min(x0, x1) - sx1, 0.0)
                    gap_y = max(sy0 - max(y0, y1), min(y0, y1) - sy1, 0.0)
                    gap = math.hypot(gap_x, gap_y)
                    if gap <= BUCKET and (best is None or gap < best[0]):
                        best = (gap, shape)
        return best[1] if best else None


def net_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        return None
    scale = block.getDefUnits()
    shapes = Shapes()

    # WIRES AND VIAS
    # A via array stands for its cut layer with its count of cuts, and its
    # outline for the metal on either side.
    for swire in net.getSWires():
        for box in swire.getWires():
            x0, y0, x1, y1 = (value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = collections.Counter()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    layers[(layer.getName(), layer.getType())] += 1
                for (name, kind), count in layers.items():
                    if kind == "CUT":
                        shapes.add(name, x0, y0, x1, y1, count)
                    else:
                        shapes.add(name, x0, y0, x1, y1)
            else:
                shapes.add(box.getTechLayer().getName(), x0, y0, x1, y1)

    # PINS
    # The analysis also places nodes on cell and macro supply pins. A
    # connection inside a pin is the cell's own and is not judged.
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.add(layer.getName(), rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale,
                       rect.yMax() / scale, pin=True)
    return shapes


def cut_layer(lower, upper, via_layers):
    return via_layers.get(frozenset((lower, upper)))


def width_of(shape):
    return min(shape[3] - shape[1], shape[4] - shape[2])


def overlap(first, second):
    return first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def check_file(path, block, limits, via_layers):
    net_name = os.path.basename(path).split(".")[0]
    shapes = net_shapes(block, net_name)
    if shapes is None:
        fail(f"{path}: net {net_name} is not in the database")
        return 1
    worst = {}
    over = {}
    rows = 0
    inside_pins = 0
    errors = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != HEADER:
            fail(f"{path}: unexpected header {header}")
            return 1
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamps = abs(float(current)) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
                errors += 1
                if errors > 10:
                    return errors
                continue
            rows += 1

            # Same layer: the widest shape that holds both ends gives the
            # width. Between layers: the via array at that point.
            if layer0 == layer1:
                layer = layer0
                near_end = shapes.containing(layer, x0, y0)
                far_end = shapes.containing(layer, x1, y1)
                found = [shape for shape in near_end if shape in far_end and not shape[5] and not shape[6]]
                if not found and any(shape[6] for shape in near_end + far_end) and near_end and far_end:
                    inside_pins += 1
                    continue
                if not found:
                    # A connection from one shape into an overlapping one is
                    # given to the narrower of the two.
                    found = [min(pair, key=width_of) for pair in itertools.product(near_end, far_end)
                             if not pair[0][6] and not pair[1][6] and overlap(*pair)]
                if not found:
                    kind = None
                else:
                    shape = max(found, key=width_of)
                    width = width_of(shape)
                    density = milliamps / width
                    kind = "wire"
            else:
                layer = cut_layer(layer0, layer1, via_layers)
                # The analysis snaps via nodes to its own node grid and joins
                # each cell pin to the nearest via node, so a connection may
                # end outside the array. It is given to the nearest array.
                shape = shapes.nearest(layer, x0, y0, x1, y1) if layer else None
                if shape is None:
                    kind = None
                else:
                    kind = "via"
            if kind is None:
                fail(f"{path}:{number}: no {net_name} shape holds the connection {row[:6]}")
                errors += 1
                if errors > 10:
                    return errors
                continue
            if layer not in limits:
                fail(f"{path}:{number}: the technology LEF gives {layer} no DCCURRENTDENSITY")
                return errors + 1

            # Connections through one via array run in parallel, so their
            # currents add before they are shared among the cuts.
            if kind == "via":
                over.setdefault(("via", shape), [0.0, None])[0] += milliamps
                continue
            ratio = density / limits[layer]
            record = over.setdefault(("wire", shape), [0.0, None])
            # A shape that carries no current still gets its detail: on r41's
            # currents such a shape left none, and the report crashed.
            if record[1] is None or ratio > record[0]:
                record[0] = ratio
                record[1] = (density, milliamps, width, x0, y0, x1, y1)

    if rows == 0:
        fail(f"{path}: no connections")
        return errors + 1

    # SHAPES OVER THEIR LIMIT
    failures = []
    for (kind, shape), (value, detail) in over.items():
        layer, x0, y0, x1, y1, cuts, _ = shape
        if kind == "via":
            density = value / cuts
            ratio = density / limits[layer]
            text = (f"{net_name} {layer} via at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}): {value:.3f} mA over "
                    f"{cuts} cuts, {density:.3f} mA a cut, limit {limits[layer]}")
        else:
            ratio = value
            density, milliamps, width, sx0, sy0, sx1, sy1 = detail
            text = (f"{net_name} {layer} shape ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}): {milliamps:.3f} mA at "
                    f"({sx0:.2f}, {sy0:.2f}) over {width:.2f} um, {density:.3f} mA/um, limit {limits[layer]}")
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)
        if ratio > 1.0:
            failures.append((ratio, text))

    failures.sort(reverse=True)
    for ratio, text in failures[:SHOWN]:
        fail(f"{text} (ratio {ratio:.2f})")
    if len(failures) > SHOWN:
        fail(f"{net_name}: {len(failures)} shapes over their limit in all")

    print(f"{net_name}: {rows} connections, {len(over)} grid shapes judged, {inside_pins} connections inside "
          f"cell pins not judged")
    print(f"{'layer':<10} {'worst ratio':>11}  where")
    for layer in sorted(worst, key=lambda name: -worst[name][0]):
        ratio, text = worst[layer]
        print(f"{layer:<10} {ratio:11.3f}  {text}")
    return errors + len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    database = parser.add_mutually_exclusive_group(required=True)
    database.add_argument("--db")
    database.add_argument("--def", dest="def_file")
    parser.add_argument("currents", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.lef, arguments.db or arguments.def_file] + arguments.currents:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
            sys.exit(1)

    limits = read_limits(arguments.lef)
    if not limits:
        fail(f"{arguments.lef} gives no DCCURRENTDENSITY")
        sys.exit(1)

    tech = Tech()
    if arguments.def_file:
        tech.readLef(arguments.lef)
    design = Design(tech)
    if arguments.db:
        design.readDb(arguments.db)
    else:
        design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None:
        fail("no design read")
        sys.exit(1)

    # Cut layer between each pair of adjacent routing layers.
    via_layers = {}
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
        if lower.getType() == "ROUTING" and cut.getType() == "CUT" and upper.getType() == "ROUTING":
            via_layers[frozenset((lower.getName(), upper.getName()))] = cut.getName()

    failures = 0
    for path in arguments.currents:
        failures += check_file(path, block, limits, via_layers)
    if failures:
        print(f"check_em: {failures} failed")
        sys.exit(1)
    print("check_em: all passed")


main()
