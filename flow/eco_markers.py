#!/usr/bin/env python3
"""ECO route markers"""

import argparse
import re
import sys

MARGIN_UM = 5.0


def read_markers(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type:\s*(.*\S)", text)
            if match:
                current = {"type": match.group(1), "sources": [], "box": None, "layer": None}
                markers.append(current)
                continue
            if current is None:
                raise ValueError(f"{path}:{number}: line before the first marker: {text}")
            match = re.match(r"srcs:\s*(.*)$", text)
            if match:
                current["sources"] = match.group(1).split()
                continue
            match = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", text)
            if match:
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
    for marker in markers:
        if marker["box"] is None:
            raise ValueError(f"{path}: a {marker['type']} marker has no box")
    return markers


def read_names(path):
    with open(path) as names:
        return {line.strip() for line in names if line.strip()}


def read_boxes(path):
    boxes = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: expected a name and four coordinates: {line.strip()}")
            boxes[fields[0]] = tuple(float(value) for value in fields[1:])
    return boxes


def is_own(marker, nets, boxes):
    for source in marker["sources"]:
        kind, _, name = source.partition(":")
        if (kind == "net" and name in nets) or (kind == "inst" and name in boxes):
            return True
    x0, y0, x1, y1 = marker["box"]
    for bx0, by0, bx1, by1 in boxes.values():
        if x1 >= bx0 - MARGIN_UM and x0 <= bx1 + MARGIN_UM and y1 >= by0 - MARGIN_UM and y0 <= by1 + MARGIN_UM:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Sort the ECO route's markers into its own and the rest")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", required=True)
    args = parser.parse_args()

    try:
        markers = read_markers(args.report)
        nets = read_names(args.nets)
        boxes = read_boxes(args.cells)
    except (OSError, ValueError) as error:
        print(f"eco_markers: ERROR, {error}")
        return 2
    if not nets:
        print(f"eco_markers: ERROR, no ECO net in {args.nets}")
        return 2

    # Count the markers by kind
    kinds = {}
    own = []
    for marker in markers:
        key = f"{marker['type']} on {marker['layer']}"
        kinds[key] = kinds.get(key, 0) + 1
        if is_own(marker, nets, boxes):
            own.append(marker)
    for key in sorted(kinds):
        print(f"eco_markers: {kinds[key]:5d} {key}")
    for marker in own:
        x0, y0, _, _ = marker["box"]
        print(f"eco_markers: ECO marker {marker['type']} on {marker['layer']} at ({x0:.3f}, {y0:.3f}): "
              f"{' '.join(marker['sources'])}")

    # Judge the ECO's own markers only
    print(f"eco_markers: {len(markers)} markers, {len(own)} on the {len(nets)} ECO nets, "
          f"the {len(boxes)} ECO cells or within {MARGIN_UM:g} um of them")
    if own:
        print("eco_markers: FAIL")
        return 1
    print("eco_markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
