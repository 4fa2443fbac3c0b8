#!/usr/bin/env python3
"""Wires across the top's channels and west strip, counted from the global route's guides."""

import argparse
import json
import pathlib
import re
import struct
import sys
import zlib

import numpy

# preferred direction and pitch (um) of the top's signal layers
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
BLOCK_LAYERS = {"M2", "M3", "M4", "M5", "M6"}
DBU = 1000.0


def read_guides(path):
    boxes = []
    net = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
        elif len(words) == 5 and words[4] in LAYERS:
            x1, y1, x2, y2 = (int(value) / DBU for value in words[:4])
            boxes.append((x1, y1, x2, y2, words[4], net))
    if not boxes:
        sys.exit(f"no guides in {path}")
    return boxes


def read_congestion(path):
    """Overflowing gcell edges of the router's congestion file, or None where it wrote none."""
    markers = []
    if not pathlib.Path(path).exists():
        return None
    capacity = usage = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and capacity is not None:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            markers.append(((x1 + x2) / 2, (y1 + y2) / 2, usage - capacity))
    return markers


def router_overflow(path):
    text = pathlib.Path(path).read_text()
    found = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", text)
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / (\d+) / (\d+)", text, re.M)
    if total:
        return int(total.group(3))
    return int(found[-1]) if found else 0


def crossing(boxes, region, direction, layers, gcell):
    """Most wires of the given layers that cross one cut through the region, along its run.

    A wire is a guide of two gcells or more along the layer; a net counts once a layer."""
    x1, y1, x2, y2 = region
    if direction == "V":
        inside = [(box[1], box[3], box[4], box[5]) for box in boxes if box[4] in layers
                  and x1 <= (box[0] + box[2]) / 2 <= x2 and box[3] - box[1] > 1.5 * gcell]
        cuts = numpy.arange(y1 + 1.0, y2 - 1.0, 1.0)
    else:
        inside = [(box[0], box[2], box[4], box[5]) for box in boxes if box[4] in layers
                  and y1 <= (box[1] + box[3]) / 2 <= y2 and box[2] - box[0] > 1.5 * gcell]
        cuts = numpy.arange(x1 + 1.0, x2 - 1.0, 1.0)
    if not inside:
        return 0, 0.0
    low = numpy.array([entry[0] for entry in inside])
    high = numpy.array([entry[1] for entry in inside])
    keys = {}
    codes = numpy.array([keys.setdefault((entry[2], entry[3]), len(keys)) for entry in inside])
    best = (0, 0.0)
    for cut in cuts:
        count = numpy.unique(codes[(low < cut) & (high > cut)]).size
        if count > best[0]:
            best = (int(count), float(cut))
    return best


def tracks(region, direction, layers):
    x1, y1, x2, y2 = region
    extent = (x2 - x1) if direction == "V" else (y2 - y1)
    return sum(int(extent / LAYERS[layer][1]) for layer in layers)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                                   + chunk(b"IEND", b""))


def congestion_map(boxes, plan, path):
    """Wires over tracks per gcell, the worse of the two directions: blue idle, yellow full, red over.

    A wire is a guide that runs two gcells or more along its layer's direction."""
    sizes = sorted(round(box[2] - box[0], 3) for box in boxes if box[2] - box[0] > 0)
    gcell = min(size for size in sizes if size > 0)
    columns = int(plan["width"] / gcell) + 1
    rows = int(plan["height"] / gcell) + 1
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for x1, y1, x2, y2, layer, _ in boxes:
        direction = LAYERS[layer][0]
        run = (x2 - x1) if direction == "H" else (y2 - y1)
        if run < 1.5 * gcell:
            continue
        column1, row1 = int(x1 / gcell + 1e-6), int(y1 / gcell + 1e-6)
        column2, row2 = max(column1 + 1, int(x2 / gcell + 0.5)), max(row1 + 1, int(y2 / gcell + 0.5))
        demand[direction][row1:row2, column1:column2] += 1
    capacity = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for layer, (direction, pitch) in LAYERS.items():
        capacity[direction] += gcell / pitch
    blocks = [(x, y, x + plan["bank_size"][0], y + plan["bank_size"][1]) for x, y in plan["banks"]]
    park_x, park_y = plan["park"]
    blocks.append((park_x, park_y, park_x + plan["park_size"][0], park_y + plan["park_size"][1]))
    for x1, y1, x2, y2 in blocks:
        window = (slice(int(y1 / gcell), int(y2 / gcell)), slice(int(x1 / gcell), int(x2 / gcell)))
        for layer in BLOCK_LAYERS:
            direction, pitch = LAYERS[layer]
            capacity[direction][window] -= gcell / pitch
    ratio = numpy.maximum(demand["H"] / numpy.maximum(capacity["H"], 0.5),
                          demand["V"] / numpy.maximum(capacity["V"], 0.5))
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    low = numpy.clip(ratio, 0.0, 1.0)
    image[..., 0] = (255 * low).astype(numpy.uint8)
    image[..., 1] = (220 * low).astype(numpy.uint8)
    image[..., 2] = (160 * (1.0 - low)).astype(numpy.uint8)
    over = ratio > 1.0
    image[over] = (255, 0, 0)
    for x1, y1, x2, y2 in blocks:
        column1, column2 = int(x1 / gcell), min(columns - 1, int(x2 / gcell))
        row1, row2 = int(y1 / gcell), min(rows - 1, int(y2 / gcell))
        image[row1:row2 + 1, column1] = image[row1:row2 + 1, column2] = (255, 255, 255)
        image[row1, column1:column2 + 1] = image[row2, column1:column2 + 1] = (255, 255, 255)
    write_png(path, image)
    return gcell, int(numpy.count_nonzero(over))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="plan.json of vas_top")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--log", required=True, help="the global route's log")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True, help="congestion map, PNG")
    args = parser.parse_args()

    plan = json.loads(pathlib.Path(args.plan).read_text())
    boxes = read_guides(args.guides)
    markers = read_congestion(pathlib.Path(args.guides).with_name("groute.congestion.rpt"))
    channels = dict(plan["channels"])
    width, height = plan["bank_size"]
    bank_boxes = [(x, y, x + width, y + height) for x, y in plan["banks"]]
    west_column = (bank_boxes[2][0], bank_boxes[2][1], bank_boxes[0][2], bank_boxes[0][3])
    east_column = (bank_boxes[3][0], bank_boxes[3][1], bank_boxes[1][2], bank_boxes[1][3])
    regions = [
        ("central channel", channels["central"], "V", ["M3", "M5", "M7"], [channels["central"]]),
        ("middle channel", channels["middle"], "H", ["M2", "M4", "M6"], [channels["middle"]]),
        ("upper channel", channels["upper"], "H", ["M2", "M4", "M6"], [channels["upper"]]),
        ("west strip", channels["west_strip"], "V", ["M3", "M5", "M7"], [channels["west_strip"]]),
        ("M7 over banks 0 and 2", west_column, "V", ["M7"], [bank_boxes[0], bank_boxes[2]]),
        ("M7 over banks 1 and 3", east_column, "V", ["M7"], [bank_boxes[1], bank_boxes[3]]),
    ]
    gcell, over = congestion_map(boxes, plan, args.map)
    lines = [f"{'region':24} {'wires':>6} {'tracks':>6} {'use':>6} {'at':>8} {'overflow':>9} {'gcells':>7}"]
    for name, region, direction, layers, marker_boxes in regions:
        wires, at = crossing(boxes, region, direction, layers, gcell)
        capacity = tracks(region, direction, layers)
        axis = "y" if direction == "V" else "x"
        line = f"{name:24} {wires:6d} {capacity:6d} {100.0 * wires / capacity:5.1f}% {axis}={at:6.1f} "
        # without the router's file the overflow by region is unknown, which must not read as zero
        if markers is None:
            lines.append(line + f"{'-':>9} {'-':>7}")
            continue
        inside = [marker for marker in markers
                  if any(x1 <= marker[0] <= x2 and y1 <= marker[1] <= y2 for x1, y1, x2, y2 in marker_boxes)]
        overflow = sum(marker[2] for marker in inside)
        lines.append(line + f"{overflow:9d} {len(inside):7d}")
    edges = "not reported" if markers is None else len(markers)
    lines.append(f"router overflow {router_overflow(args.log)}, congested gcell edges {edges}, "
                 f"gcells over capacity in the map {over} (gcell {gcell:.2f} um)")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
