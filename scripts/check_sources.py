import argparse
import os
import sys
import tomllib

from openroad import Design, Tech


def fail(message):
    print("FAIL " + message)


def net_boxes(block, net, layer_name):
    """Wires and pin shapes of a supply net on one layer, in um."""
    scale = block.getDefUnits()
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                boxes.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() == layer_name:
                boxes.append((rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("config")
    arguments = parser.parse_args()

    for path in (arguments.db, arguments.config):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
            sys.exit(1)
    with open(arguments.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{arguments.config} names no power.sources")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    if block is None:
        fail("no design read")
        sys.exit(1)

    # SUPPLY NETS
    # Every supply net needs feed points, and each point must lie on a wire or
    # pad pin of its own net on the layer it names.
    failures = 0
    supplies = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for name in supplies:
        if name not in sources:
            fail(f"supply net {name} has no feed point")
            failures += 1
    for name, points in sorted(sources.items()):
        net = block.findNet(name)
        if net is None:
            fail(f"feed points name {name}, which is not a net")
            failures += 1
            continue
        for layer, x, y in points:
            boxes = net_boxes(block, net, layer)
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                print(f"PASS {name} {layer} ({x}, {y})")
            else:
                fail(f"{name} {layer} ({x}, {y}) lies on no shape of the net")
                failures += 1

    if failures:
        print(f"check_sources: {failures} failed")
        sys.exit(1)
    print(f"check_sources: {sum(len(points) for points in sources.values())} feed points on "
          f"{len(sources)} nets passed")


main()
