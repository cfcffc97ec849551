#!/usr/bin/env python3
import argparse
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

# PIN GROUPS
# First match wins. Every signal pin must fall in a group, so a renamed port
# stops the picture instead of leaving the edge unmarked.
PIN_GROUPS = [
    ("agu", r"^agu", "AGU ports", "#c0392b"),
    ("ft_in", r"^ft_in_", "ft_in", "#e67e22"),
    ("ft_out", r"^ft_out_", "ft_out", "#e67e22"),
    ("dc", r"^dc_", "data cache", "#7d3c98"),
    ("ptw", r"^ptw_", "walker", "#138d75"),
    ("south", r"^(apb_|pclk$|presetn$|scan_|clk$|rst_n$)", "APB, scan, clock, reset", "#2e4053"),
]

# COLOURS
CELL_COLOUR = (88, 110, 140)
STATION_COLOUR = (120, 58, 10)
BUS_WIRE_COLOUR = (245, 105, 0)
BUS_COLOUR = "#e67e22"
L2_FILL, L2_EDGE = "#d6e4f5", "#285a9b"
WC_FILL, WC_EDGE = "#d8eed2", "#3c7a33"
LAYER_COLOURS = {
    "M2": (40, 90, 220), "M3": (0, 150, 60), "M4": (210, 40, 40),
    "M5": (150, 60, 200), "M6": (0, 160, 170), "M7": (235, 60, 130),
}
ADDED_FILL, ADDED_EDGE = "#ffd400", "#1b1b1b"
REMOVED_EDGE = "#d0006f"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


# LEF

def read_lef(paths):
    masters, layers = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             kind.group(1), kind.group(2) or "")
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE ROUTING", body):
                layers[name] = float(re.search(r"WIDTH (\S+)", body).group(1))
    if not masters:
        sys.exit("floorplan_picture: no MACRO in the LEF files")
    return masters, layers


# DEF

def section(text, name, required=True):
    start = text.find(f"\n{name} ")
    if start < 0:
        if required:
            sys.exit(f"floorplan_picture: no {name} section in the DEF")
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def read_components(text, units, masters):
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        if master not in masters:
            sys.exit(f"floorplan_picture: {master} of {name} is in no LEF")
        width, height, kind, subclass = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units,
                           width, height, kind, subclass))
    return components


def def_units(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def read_def(path, masters, with_nets):
    text = Path(path).read_text()
    units = def_units(text)
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = read_components(text, units, masters)

    regions = {}
    for name, x1, y1, x2, y2 in re.findall(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                           section(text, "REGIONS", required=False)):
        regions[name] = [float(v) / units for v in (x1, y1, x2, y2)]

    pins = []
    for block in section(text, "PINS").split("\n    - ")[1:]:
        if "+ SPECIAL" in block:
            continue
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not place or not shape:
            sys.exit(f"floorplan_picture: pin {name} has no placed shape")
        pins.append((name, float(place.group(1)) / units, float(place.group(2)) / units, shape.group(1)))

    routes = read_routes(section(text, "NETS"), units) if with_nets else ({}, {}, {})
    return units, die, components, regions, pins, routes


def read_routes(text, units):
    nets, blocks = {}, {}
    for block in text.split("\n    - ")[1:]:
        head = block.split("+ ", 1)[0]
        name = head.split(None, 1)[0].replace("\\", "")
        nets[name] = [(member.replace("\\", ""), pin) for member, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        blocks[name] = block
    return segments(text, units), nets, blocks


def segments(text, units):
    # Wire segments only. Vias, patches and pin stubs are below a pixel at
    # these scales and are not drawn.
    found = re.findall(r"NEW M(\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text)
    found += re.findall(r"ROUTED M(\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text)
    wires = {}
    if not found:
        return wires
    table = np.fromstring(" ".join(" ".join(row) for row in found).replace("*", "-1"), dtype=np.int64, sep=" ")
    table = table.reshape(-1, 5)
    x2 = np.where(table[:, 3] < 0, table[:, 1], table[:, 3])
    y2 = np.where(table[:, 4] < 0, table[:, 2], table[:, 4])
    coords = np.stack([table[:, 1], table[:, 2], x2, y2], axis=1) / units
    for layer in np.unique(table[:, 0]):
        wires[f"M{layer}"] = coords[table[:, 0] == layer]
    return wires


# RASTER

class Raster:
    def __init__(self, window, scale, oversample):
        self.x0, self.y0, self.x1, self.y1 = window
        self.scale = scale * oversample
        self.oversample = oversample
        self.width = int(round((self.x1 - self.x0) * scale)) * oversample
        self.height = int(round((self.y1 - self.y0) * scale)) * oversample

    def coverage(self, boxes):
        # Boxes thinner than a pixel add their fraction of it to one row or
        # column, so that sub-pixel wires and cells still sum to a density.
        grid = np.zeros((self.height + 1, self.width + 1), dtype=np.float32)
        if len(boxes) == 0:
            return grid[:-1, :-1]
        boxes = np.asarray(boxes, dtype=np.float64)
        left = (boxes[:, 0] - self.x0) * self.scale
        right = (boxes[:, 2] - self.x0) * self.scale
        top = (self.y1 - boxes[:, 3]) * self.scale
        bottom = (self.y1 - boxes[:, 1]) * self.scale
        weight = np.ones(len(boxes))
        spans = []
        for low, high in ((left, right), (top, bottom)):
            thin = (high - low) < 1.0
            start = np.where(thin, np.floor((low + high) / 2), np.round(low))
            end = np.where(thin, start + 1, np.round(high))
            weight = weight * np.where(thin, high - low, 1.0)
            spans.append((start, end))
        (c0, c1), (r0, r1) = spans
        limit_c, limit_r = self.width, self.height
        c0, c1 = np.clip(c0, 0, limit_c).astype(int), np.clip(c1, 0, limit_c).astype(int)
        r0, r1 = np.clip(r0, 0, limit_r).astype(int), np.clip(r1, 0, limit_r).astype(int)
        keep = (c1 > c0) & (r1 > r0)
        c0, c1, r0, r1, weight = c0[keep], c1[keep], r0[keep], r1[keep], weight[keep]
        stride = self.width + 1
        corners = np.concatenate([r0 * stride + c0, r0 * stride + c1, r1 * stride + c0, r1 * stride + c1])
        signs = np.concatenate([weight, -weight, -weight, weight])
        grid = np.bincount(corners, signs, minlength=grid.size).reshape(grid.shape).astype(np.float32)
        grid = np.cumsum(np.cumsum(grid, axis=0), axis=1)
        return grid[:-1, :-1]

    def reduce(self, grid):
        k = self.oversample
        return grid.reshape(self.height // k, k, self.width // k, k).mean(axis=(1, 3))


def wire_boxes(coords, width):
    half = width / 2
    return np.stack([np.minimum(coords[:, 0], coords[:, 2]) - half, np.minimum(coords[:, 1], coords[:, 3]) - half,
                     np.maximum(coords[:, 0], coords[:, 2]) + half, np.maximum(coords[:, 1], coords[:, 3]) + half],
                    axis=1)


def smooth(grid, radius):
    if radius < 1:
        return grid
    kernel = np.ones(2 * radius + 1) / (2 * radius + 1)
    for axis in (0, 1):
        grid = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, grid)
    return grid


def blend(image, colour, alpha):
    # Straight colour over a premultiplied image
    alpha = np.clip(alpha, 0.0, 1.0)[..., None]
    colour = np.array(colour, dtype=np.float32) / 255
    image[..., :3] = image[..., :3] * (1 - alpha) + colour * alpha
    image[..., 3:] = image[..., 3:] * (1 - alpha) + alpha


def png_bytes(image):
    alpha = image[..., 3:]
    straight = np.concatenate([image[..., :3] / np.maximum(alpha, 1e-6), alpha], axis=2)
    data = np.clip(straight * 255 + 0.5, 0, 255).astype(np.uint8)
    height, width = data.shape[:2]
    rows = b"".join(b"\x00" + data[row].tobytes() for row in range(height))

    def chunk(kind, payload):
        return (struct.pack(">I", len(payload)) + kind + payload
                + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF))

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


# DRAWING
# Written as ImageMagick vector graphics (MVG), whose renderer draws strokes,
# fills and fonts reliably, where its SVG reader drops rectangle outlines.

class Drawing:
    def __init__(self, width, height, font_size):
        self.width, self.height = width, height
        self.font_size = font_size
        self.items = []

    def rect(self, x, y, width, height, fill="none", stroke="none", stroke_width=1.0, opacity=1.0, dash=None):
        # An opacity after "fill none" turns the fill black in this renderer.
        paint = f"fill {fill}" if fill == "none" else f"fill {fill}\nfill-opacity {opacity}"
        pattern = f"stroke-dasharray {dash[0]:.1f} {dash[1]:.1f}\n" if dash else ""
        self.items.append(f"push graphic-context\n{paint}\nstroke {stroke}\n"
                          f"stroke-width {stroke_width}\n{pattern}"
                          f"rectangle {x:.2f},{y:.2f} {x + width:.2f},{y + height:.2f}\npop graphic-context")

    def line(self, x1, y1, x2, y2, stroke, stroke_width=1.0):
        self.lines([(x1, y1, x2, y2)], stroke, stroke_width)

    def lines(self, ends, stroke, stroke_width=1.0):
        body = "\n".join(f"line {x1:.2f},{y1:.2f} {x2:.2f},{y2:.2f}" for x1, y1, x2, y2 in ends)
        self.items.append(f"push graphic-context\nstroke {stroke}\nstroke-width {stroke_width}\n"
                          f"{body}\npop graphic-context")

    def text(self, x, y, content, size=None, anchor="middle", weight="normal", fill="#1b1b1b", backing=None):
        size = size or self.font_size
        if backing:
            width = text_width(content, size, weight)
            left = {"start": x, "middle": x - width / 2, "end": x - width}[anchor]
            self.rect(left - 2, y - size * 0.82, width + 4, size * 1.08, fill=backing, opacity=0.85)
        font = "DejaVu-Sans-Bold" if weight == "bold" else "DejaVu-Sans"
        content = content.replace("\\", "\\\\").replace("'", "\\'")
        self.items.append(f"push graphic-context\nfont {font}\nfont-size {size:.1f}\nfill {fill}\n"
                          f"stroke none\ntext-anchor {anchor}\ntext {x:.2f},{y:.2f} '{content}'\n"
                          f"pop graphic-context")

    def image(self, x, y, width, height, path):
        self.items.append(f"push graphic-context\nimage over {x:.2f},{y:.2f} {width:.2f},{height:.2f} "
                          f"'{path}'\npop graphic-context")

    def write(self, path):
        Path(path).write_text(f"viewbox 0 0 {self.width} {self.height}\n"
                              f"push graphic-context\nfill white\nrectangle 0,0 {self.width},{self.height}\n"
                              f"pop graphic-context\n" + "\n".join(self.items) + "\n")


def text_width(content, size, weight="normal"):
    return len(content) * size * (0.64 if weight == "bold" else 0.58)


# FLOORPLAN OBJECTS

def macro_labels(components):
    l2, walk = [], []
    for name, master, x, y, width, height, kind, _ in components:
        if kind != "BLOCK":
            continue
        way = re.search(r"way\[(\d+)\]", name)
        word = re.search(r"u_(tag|data)", name)
        if not way or not word:
            sys.exit(f"floorplan_picture: macro {name} has no way index or tag/data in its name")
        label = ("T" if word.group(1) == "tag" else "D") + way.group(1)
        target = walk if "walk_cache" in name else l2
        target.append((label, x, y, width, height))
    if not l2:
        sys.exit("floorplan_picture: no L2 TLB macro in the DEF")
    return l2, walk


def columns(macros):
    groups = {}
    for macro in macros:
        groups.setdefault(round(macro[1], 1), []).append(macro)
    return [groups[x] for x in sorted(groups)]


def pin_groups(pins, die):
    groups = {}
    for name, x, y, layer in pins:
        for key, pattern, label, colour in PIN_GROUPS:
            if re.search(pattern, name):
                break
        else:
            sys.exit(f"floorplan_picture: pin {name} is in no pin group")
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        groups.setdefault((key, side), []).append((x, y, layer))
    return groups


def runs(values, gap):
    values = sorted(values)
    pieces = [[values[0], values[0], 0]]
    for value in values:
        if value - pieces[-1][1] > gap:
            pieces.append([value, value, 0])
        pieces[-1][1] = value
        pieces[-1][2] += 1
    return pieces


# PICTURE

def draw(args):
    masters, layer_widths = read_lef(args.lef)
    units, die, components, regions, pins, (wires, nets, blocks) = read_def(args.def_file, masters, args.routes)
    added, removed = changed_cells(components, args.changes, masters) if args.changes else ([], [])
    if args.around == "changes":
        if not args.changes:
            sys.exit("floorplan_picture: --around changes needs --changes")
        if not added and not removed:
            sys.exit(f"floorplan_picture: no cell differs from {args.changes}")
        window = args.window or around_changes(added + removed, die)
    else:
        if args.around and args.around not in regions:
            sys.exit(f"floorplan_picture: no region {args.around} in the DEF")
        window = args.window or (around(regions[args.around], die) if args.around else die)
    x0, y0, x1, y1 = window
    font = args.font_size

    l2_macros, walk_macros = macro_labels(components)
    stations = {side: regions.get(f"station_{side}") for side in ("north", "south")}
    if None in stations.values():
        sys.exit("floorplan_picture: station_north or station_south missing from the DEF REGIONS")
    groups = pin_groups(pins, die)
    bus_pins = [(x, layer) for (key, side), members in groups.items() if key in ("ft_in", "ft_out")
                for x, _, layer in members]
    if not bus_pins:
        sys.exit("floorplan_picture: no ft_in or ft_out pins")
    bus_low, bus_high = min(x for x, _ in bus_pins), max(x for x, _ in bus_pins)
    bus_width = sum(len(members) for (key, _), members in groups.items() if key == "ft_in")
    bus_layer_names = {layer for _, layer in bus_pins}

    # Page geometry
    margin_left = font * 5.2 if x0 <= die[0] else font * 1.0
    margin_right = font * 5.0 if x1 >= die[2] else font * 1.0
    caption_height = font * 1.9
    pin_band = font * 2.4
    top = caption_height + (pin_band if y1 >= die[3] else font)
    legend_rows = 2
    bottom_margin = (pin_band if y0 <= die[1] else font) + legend_rows * font * 1.7 + font
    scale = (args.width - margin_left - margin_right) / (x1 - x0)
    plot_width = (x1 - x0) * scale
    plot_height = (y1 - y0) * scale
    drawing = Drawing(args.width, int(round(top + plot_height + bottom_margin)), font)

    def px(x):
        return margin_left + (x - x0) * scale

    def py(y):
        return top + (y1 - y) * scale

    def clipped(box):
        bx0, by0, bx1, by1 = max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1)
        return (bx0, by0, bx1, by1) if bx1 > bx0 and by1 > by0 else None

    drawing.rect(px(max(die[0], x0)), py(min(die[3], y1)), plot_width, plot_height, fill="#fbfbf8")

    # Macro fill below the raster
    for macros, fill in ((l2_macros, L2_FILL), (walk_macros, WC_FILL)):
        for label, x, y, width, height in macros:
            box = clipped((x, y, x + width, y + height))
            if box:
                drawing.rect(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale,
                             fill=fill)

    # Cells and routes
    oversample = 2 if scale < 4 else 1
    raster = Raster(window, scale, oversample)
    image = np.zeros((raster.height // oversample, raster.width // oversample, 4), dtype=np.float32)
    station_pattern = re.compile(args.station_cells)
    cells, station_cells = [], []
    for name, master, x, y, width, height, kind, subclass in components:
        if kind == "BLOCK" or subclass in PHYSICAL_CLASSES:
            continue
        (station_cells if station_pattern.search(name) else cells).append((x, y, x + width, y + height))
    cell_density = raster.reduce(raster.coverage(cells))
    station_density = raster.reduce(raster.coverage(station_cells))
    if scale < 8:
        radius = max(1, int(round(2.0 * scale / 2.2)))
        cell_density = smooth(cell_density, radius)
        station_density = smooth(station_density, radius)
    blend(image, CELL_COLOUR, cell_density * args.cell_opacity)
    blend(image, STATION_COLOUR, station_density * 0.9)

    highlighted = set()
    if args.routes:
        if not wires:
            sys.exit("floorplan_picture: the DEF has no routed wires")
        highlighted = bus_nets(nets, components, station_pattern)
        if not highlighted:
            sys.exit("floorplan_picture: no net reaches the feedthrough stations")
        bus_wires = segments("\n".join(blocks[name] for name in highlighted), units)
        for layer, colour in sorted(LAYER_COLOURS.items()):
            if layer in wires:
                density = raster.reduce(raster.coverage(wire_boxes(wires[layer], layer_widths[layer])))
                blend(image, colour, density * args.route_opacity)
        bus_boxes = [wire_boxes(coords, layer_widths[layer]) for layer, coords in bus_wires.items()]
        bus_density = raster.reduce(raster.coverage(np.concatenate(bus_boxes)))
        blend(image, BUS_WIRE_COLOUR, bus_density * 0.9)
    raster_path = Path(args.output).with_suffix(".raster.png")
    raster_path.write_bytes(png_bytes(image))
    drawing.image(px(x0), py(y1), plot_width, plot_height, raster_path)

    # Feedthrough band
    if not args.routes:
        box = clipped((bus_low, die[1], bus_high, die[3]))
        if box:
            drawing.rect(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale,
                         fill=BUS_COLOUR, opacity=0.22)
            for edge in (box[0], box[2]):
                if x0 < edge < x1:
                    drawing.line(px(edge), py(box[3]), px(edge), py(box[1]), BUS_COLOUR, 1.2)

    # Macro outlines and labels
    edge_width = max(1.0, font / 10)
    for macros, edge in ((l2_macros, L2_EDGE), (walk_macros, WC_EDGE)):
        for label, x, y, width, height in macros:
            box = clipped((x, y, x + width, y + height))
            if not box:
                continue
            drawing.rect(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale,
                         stroke=edge, stroke_width=edge_width)
            centre_x, centre_y = px((box[0] + box[2]) / 2), py((box[1] + box[3]) / 2)
            size = font * 1.1
            drawing.text(centre_x, centre_y + size * 0.35, label, size=size, weight="bold", fill=edge,
                         backing="white" if args.routes else None)

    # Station fences
    # Labels sit just outside the fence on the field side, to keep its flops in view.
    for side, label in (("north", "station 1"), ("south", "station 2")):
        box = clipped(stations[side])
        if not box:
            continue
        drawing.rect(px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale,
                     stroke="#a04000", stroke_width=edge_width * 1.3)
        if side == "north":
            label_y = py(box[1]) + font * 1.15
        else:
            label_y = py(box[3]) - font * 0.45
        drawing.text(px((box[0] + box[2]) / 2), label_y, label, weight="bold", fill="#7a3000", backing="white")

    # Frame around the changes
    # A wide view frames them as well, because there they are a few pixels
    # across.
    if added or removed:
        changed = added + removed
        box = clipped((min(cell[2] for cell in changed), min(cell[3] for cell in changed),
                       max(cell[2] + cell[4] for cell in changed), max(cell[3] + cell[5] for cell in changed)))
        if box and (box[2] - box[0]) * (box[3] - box[1]) < (x1 - x0) * (y1 - y0) / 16:
            gap = font * 0.8
            drawing.rect(px(box[0]) - gap, py(box[3]) - gap, (box[2] - box[0]) * scale + 2 * gap,
                         (box[3] - box[1]) * scale + 2 * gap, stroke=ADDED_EDGE, stroke_width=edge_width * 1.3,
                         dash=(font * 0.4, font * 0.25))

    # Bus label over the middle channel
    if x0 < (bus_low + bus_high) / 2 < x1 and not args.routes:
        middle = px((bus_low + bus_high) / 2)
        bus_layers = "/".join(sorted(bus_layer_names))
        drawing.text(middle, py((y0 + y1) / 2) - font * 0.2, "feedthrough", weight="bold", fill="#7a3000",
                     backing="white")
        drawing.text(middle, py((y0 + y1) / 2) + font * 1.0, f"{bus_width} bits on {bus_layers}", size=font * 0.9,
                     fill="#7a3000", backing="white")

    # Changed cells
    # Cells are drawn at least a few pixels wide, so that a single added
    # buffer still shows on the whole-die view.
    smallest = max(3.0, font * 0.3)

    def marker(cell):
        _, _, x, y, width, height, _, _ = cell
        box = clipped((x, y, x + width, y + height))
        if not box:
            return None
        left, right, upper, lower = px(box[0]), px(box[2]), py(box[3]), py(box[1])
        grow_x, grow_y = max(0.0, smallest - (right - left)) / 2, max(0.0, smallest - (lower - upper)) / 2
        return left - grow_x, upper - grow_y, right - left + 2 * grow_x, lower - upper + 2 * grow_y

    for box in filter(None, map(marker, added)):
        drawing.rect(*box, fill=ADDED_FILL, stroke=ADDED_EDGE, stroke_width=max(0.6, font / 24))
    for box in filter(None, map(marker, removed)):
        drawing.rect(*box, stroke="white", stroke_width=max(1.2, font / 10) + 2)
        drawing.rect(*box, stroke=REMOVED_EDGE, stroke_width=max(1.2, font / 10))

    drawing.rect(px(max(die[0], x0)), py(min(die[3], y1)), plot_width, plot_height, stroke="#333333",
                 stroke_width=edge_width)

    # Column captions
    all_columns = columns(l2_macros) + ([walk_macros] if walk_macros else [])
    caption_y = font * 1.3
    whole_width = x0 <= die[0] and x1 >= die[2]
    if whole_width:
        drawing.text(margin_left - font * 0.4, caption_y, "column", anchor="end", size=font * 0.95, fill="#444444")
    for index, column in enumerate(all_columns):
        centre = px(column[0][1] + column[0][3] / 2)
        if not (margin_left <= centre <= margin_left + plot_width):
            continue
        if column is walk_macros:
            drawing.text(px(column[0][1]), caption_y, "walk cache", anchor="start", size=font * 0.95,
                         weight="bold", fill=WC_EDGE)
        else:
            caption = str(index) if whole_width else f"column {index}"
            drawing.text(centre, caption_y, caption, size=font * 0.95, weight="bold", fill=L2_EDGE)

    # Pin groups
    tick = font * 0.7
    edge_labels = {}
    for (key, side), members in sorted(groups.items()):
        _, _, label, colour = next(group for group in PIN_GROUPS if group[0] == key)
        across = side in ("north", "south")
        if {"north": y1 < die[3], "south": y0 > die[1], "west": x0 > die[0], "east": x1 < die[2]}[side]:
            continue
        low_limit, high_limit = (x0, x1) if across else (y0, y1)
        along = [x if across else y for x, y, _ in members]
        visible = [value for value in along if low_limit <= value <= high_limit]
        if not visible:
            continue
        edge = {"north": py(die[3]), "south": py(die[1]), "west": px(die[0]), "east": px(die[2])}[side]
        outward = -1 if side in ("north", "west") else 1
        bar = edge + outward * (tick + 3)
        if across:
            drawing.lines([(px(value), edge, px(value), edge + outward * tick) for value in visible], colour)
            drawing.lines([(px(low) - 0.5, bar, px(high) + 0.5, bar)
                           for low, high, _ in runs(visible, gap=6.0)], colour, 2.0)
        else:
            drawing.lines([(edge, py(value), edge + outward * tick, py(value)) for value in visible], colour)
            drawing.lines([(bar, py(high) + 0.5, bar, py(low) - 0.5)
                           for low, high, _ in runs(visible, gap=6.0)], colour, 2.0)

        # The label goes on the stretch with most pins, taking gaps under 30 um as one.
        low, high, _ = max(runs(visible, gap=30.0), key=lambda piece: piece[2])
        if across:
            text = f"{label} ({len(members)})"
            text_y = bar - font * 0.4 if side == "north" else bar + font * 1.05
            edge_labels.setdefault(side, []).append(
                [px((low + high) / 2), text_width(text, font * 0.95, "bold"), text_y, text, colour])
        else:
            lines = label.split(" ") + [f"({len(members)})"]
            text_x = bar + outward * 4
            anchor = "end" if side == "west" else "start"
            middle = py((low + high) / 2)
            for row, word in enumerate(lines):
                drawing.text(text_x, middle + (row - (len(lines) - 1) / 2) * font * 1.1 + font * 0.35,
                             word, anchor=anchor, fill=colour, weight="bold", size=font * 0.95)

    # Labels along one edge are pushed apart where they would overlap.
    for labels in edge_labels.values():
        labels.sort()
        labels[0][0] = max(labels[0][0], labels[0][1] / 2 + 2)
        for before, after in zip(labels, labels[1:]):
            after[0] = max(after[0], before[0] + (before[1] + after[1]) / 2 + font)
        overflow = labels[-1][0] + labels[-1][1] / 2 - (drawing.width - 2)
        for label in labels if overflow > 0 else []:
            label[0] -= overflow
        for centre, _, text_y, text, colour in labels:
            drawing.text(centre, text_y, text, fill=colour, weight="bold", size=font * 0.95)

    # Legend
    outside = sum(1 for _, _, x, y, width, height, _, _ in added + removed
                  if not clipped((x, y, x + width, y + height)))
    legend_y = top + plot_height + (pin_band if y0 <= die[1] else font) + font * 1.2
    walk_visible = any(clipped((x, y, x + width, y + height)) for _, x, y, width, height in walk_macros)
    entries = []
    if args.changes:
        entries += [(ADDED_FILL, ADDED_EDGE, f"{len(added)} cells added"),
                    ("none", REMOVED_EDGE, f"{len(removed)} removed")]
        if outside:
            entries.append((None, None, f"{outside} changed {'cell' if outside == 1 else 'cells'} outside this view"))
    entries.append((L2_FILL, L2_EDGE, "L2 TLB way n: Tn tag, Dn data"))
    if walk_visible:
        entries.append((WC_FILL, WC_EDGE, "walk cache"))
    entries += [("#a8b4c4", "none", "placed cells"), ("#783a0a", "#a04000", "station fence and flops")]
    if args.routes:
        entries += [("#%02x%02x%02x" % colour, "none", layer)
                    for layer, colour in sorted(LAYER_COLOURS.items())]
        entries.append(("#%02x%02x%02x" % BUS_WIRE_COLOUR, "none", "feedthrough nets"))
    else:
        entries.append(("#f6d2ad", BUS_COLOUR, "feedthrough bus"))
    entries.append((None, None, "power grid not drawn"))
    cursor, row = margin_left, 0
    for fill, stroke, text in entries:
        swatch = font * 1.6 if fill else 0
        width = swatch + text_width(text, font * 0.95) + font * 1.2
        if cursor + width > args.width - font and cursor > margin_left:
            cursor, row = margin_left, row + 1
        y = legend_y + row * font * 1.7
        if fill:
            drawing.rect(cursor, y - font * 0.8, font * 1.2, font * 0.9, fill=fill, stroke=stroke)
        drawing.text(cursor + swatch, y, text, anchor="start", size=font * 0.95,
                     fill="#1b1b1b" if fill else "#666666")
        cursor += width
    if row + 1 > legend_rows:
        drawing.height = int(round(drawing.height + (row + 1 - legend_rows) * font * 1.7))

    drawing_path = Path(args.output).with_suffix(".mvg")
    drawing.write(drawing_path)
    # A 256-colour palette keeps the committed pictures small.
    subprocess.run(["convert", "-limit", "thread", "4", "-size", f"{drawing.width}x{drawing.height}",
                    f"mvg:{drawing_path}", "-alpha", "off", "+dither", "-colors", "256", f"png8:{args.output}"],
                   check=True)
    print(f"floorplan_picture: {args.output} {drawing.width} x {drawing.height} px, "
          f"{len(l2_macros)} + {len(walk_macros)} macros, {len(cells) + len(station_cells)} cells, "
          f"{len(pins)} pins, {len(highlighted)} feedthrough nets"
          + (f", {len(added)} cells added, {len(removed)} removed, {outside} outside the view"
             if args.changes else ""))


def around(box, die, margin=6.0, aspect=0.75):
    # The close-up reaches from the region toward the middle of the die, so
    # that it shows where the region's nets enter the macro field.
    x0, y0, x1, y1 = max(box[0] - margin, die[0]), max(box[1] - margin, die[1]), \
        min(box[2] + margin, die[2]), min(box[3] + margin, die[3])
    height = (x1 - x0) * aspect
    if (y0 + y1) / 2 > (die[1] + die[3]) / 2:
        y0 = max(y1 - height, die[1])
    else:
        y1 = min(y0 + height, die[3])
    return [x0, y0, x1, y1]


def changed_cells(components, start_path, masters):
    # Fill is inserted afresh with new names after every change, so it is left
    # out of both lists.
    start_text = Path(start_path).read_text()
    start = read_components(start_text, def_units(start_text), masters)

    def logic(cells):
        return {cell[0]: cell for cell in cells if cell[7] != "SPACER" and not cell[1].startswith("FILLER")}

    now, before = logic(components), logic(start)
    added = [now[name] for name in sorted(now.keys() - before.keys())]
    removed = [before[name] for name in sorted(before.keys() - now.keys())]
    return added, removed


def around_changes(cells, die, margin=10.0):
    # The window is widened or heightened to between 1:2 and 1:1, so that a
    # column of changes does not give a sliver.
    cells = largest_group(cells)
    x0 = min(cell[2] for cell in cells) - margin
    y0 = min(cell[3] for cell in cells) - margin
    x1 = max(cell[2] + cell[4] for cell in cells) + margin
    y1 = max(cell[3] + cell[5] for cell in cells) + margin
    width = max(x1 - x0, y1 - y0)
    height = min(max(y1 - y0, width / 2), width)
    window = []
    for low, high, size, die_low, die_high in ((x0, x1, width, die[0], die[2]), (y0, y1, height, die[1], die[3])):
        size = min(size, die_high - die_low)
        start = min(max((low + high - size) / 2, die_low), die_high - size)
        window += [start, start + size]
    return [window[0], window[2], window[1], window[3]]


def largest_group(cells, link=30.0):
    # A buffer that repair adds far from the rest would stretch the close-up
    # to most of the die, so only the largest group of changes is framed.
    # Changes whose 30 um squares touch are in one group.
    squares = {}
    for cell in cells:
        squares.setdefault((int(cell[2] // link), int(cell[3] // link)), []).append(cell)
    largest, seen = [], set()
    for square in squares:
        if square in seen:
            continue
        seen.add(square)
        frontier, group = [square], []
        while frontier:
            column, row = frontier.pop()
            group += squares[(column, row)]
            for neighbour in ((column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
                if neighbour in squares and neighbour not in seen:
                    seen.add(neighbour)
                    frontier.append(neighbour)
        if len(group) > len(largest):
            largest = group
    return largest


def bus_nets(nets, components, station_pattern):
    # The bus is followed forward from the ft_in pins and the station outputs
    # through buffers and inverters, which carry it from input A to output Y.
    repeaters = {name for name, master, *_ in components if master.startswith(("BUF", "INV", "HB"))}
    outputs = {}
    for net, members in nets.items():
        for member, pin in members:
            if member in repeaters and pin == "Y":
                outputs[member] = net
    found = {net for net, members in nets.items()
             if net.startswith("ft_in_") or
             any(station_pattern.search(member) and pin.startswith("Q") for member, pin in members)}
    frontier = list(found)
    while frontier:
        net = frontier.pop()
        for member, pin in nets.get(net, []):
            following = outputs.get(member) if pin == "A" else None
            if following and following not in found:
                found.add(following)
                frontier.append(following)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--font-size", type=float, default=12)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--around", metavar="REGION", help="a DEF region, or changes")
    parser.add_argument("--changes", metavar="START_DEF")
    parser.add_argument("--routes", action="store_true")
    parser.add_argument("--cell-opacity", type=float, default=0.55)
    parser.add_argument("--route-opacity", type=float, default=0.5)
    parser.add_argument("--station-cells", default=r"^u_feedthrough\.station[12]")
    draw(parser.parse_args())


main()
