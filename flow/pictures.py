# Layout pictures, drawing
import bisect
import collections
import math
import os
import re

import pya

picture_dir = os.environ["PICTURE_DIR"]
pictures = os.environ.get("PICTURES", "units congestion clock").split()

width = 600
margin = 10
title_height = 28
legend_width = 112
note_height = 34
font_family = "DejaVu Sans"

# Units in data-flow order, west to east, then the south band
unit_order = ["tok_in", "parser", "name_hash", "dict", "dict_sort", "serializer", "value_delay", "var_out",
              "shredder", "col_out", "apb_regs", "core_reset", "apb_reset"]
unit_palette = ["#1f77b4", "#aec7e8", "#17becf", "#d62728", "#ff9896", "#2ca02c", "#98df8a", "#9467bd",
                "#ff7f0e", "#ffbb78", "#8c564b", "#e377c2", "#bcbd22", "#c49c94", "#f7b6d2", "#dbdb8d"]
neutral_colours = {"clock tree": "#000000", "repair buffers": "#7f7f7f", "hold buffers": "#c7c7c7",
                   "spare cells": "#4a4a4a", "unassigned": "#f0e68c"}

# Gcells per side of a square in the congestion picture
congestion_bin = 2

# Nets with more pins than this carry no vote on a cell's unit
vote_fanout = 40


def read_rows(name):
    with open(os.path.join(picture_dir, name)) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def plain(name):
    return name.replace("\\", "")


def colour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def pen(line_colour, line_width):
    result = pya.QPen(line_colour)
    result.setWidthF(line_width)
    return result


def font(pixels, bold=False):
    result = pya.QFont(font_family)
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


# Outline and memories
block = {row[0]: row[1:] for row in read_rows("block.tsv")}
die = [float(value) for value in block["die"]]
macros = []
for name, master, orient, *box in read_rows("macros.tsv"):
    macros.append((plain(name), master, [float(value) for value in box]))

scale = (width - 2 * margin - legend_width) / (die[2] - die[0])
plot_width = round((die[2] - die[0]) * scale)
plot_height = round((die[3] - die[1]) * scale)
height = title_height + plot_height + note_height + margin
legend_x = margin + plot_width + 12


def to_pixel(x, y):
    return margin + (x - die[0]) * scale, title_height + (die[3] - y) * scale


def rect_pixel(box):
    x0, y1 = to_pixel(box[0], box[1])
    x1, y0 = to_pixel(box[2], box[3])
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)


# Short memory name: the unit, then the bank, without the wrapper levels
def short_name(name):
    parts = [part for part in name.split(".") if part not in ("macro", "sram", "bank")]
    parts = [re.sub(r"^bank_|_bank(?=\[|$)", "", part) for part in parts]
    return parts[0], ".".join(parts[1:])


def new_picture(title):
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(colour("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    painter.setPen(colour("#000000"))
    painter.setFont(font(14, True))
    painter.drawText(pya.QPointF(margin, 19), title)
    return image, painter


def finish_picture(image, painter, notes, file_name):
    painter.setPen(pen(colour("#000000"), 1))
    painter.setBrush(pya.QBrush())
    painter.drawRect(rect_pixel(die))
    painter.setFont(font(10))
    painter.setPen(colour("#333333"))
    for index, line in enumerate(notes):
        painter.drawText(pya.QPointF(margin, title_height + plot_height + 14 + 13 * index), line)
    painter.end()
    path = os.path.join(picture_dir, file_name)
    if not image.save(path, "PNG"):
        raise RuntimeError(f"pictures: could not write {path}")
    print(f"pictures: wrote {path}, {width} x {height} pixels")


# Put a raster of RGB rows (bytes) over the plot area
def draw_raster(painter, pixels):
    header = f"P6 {plot_width} {plot_height} 255\n".encode()
    raster = pya.QImage()
    if not raster.loadFromData(header + bytes(pixels)):
        raise RuntimeError("pictures: raster not accepted")
    painter.drawImage(pya.QPointF(margin, title_height), raster)


def draw_macros(painter, labelled, fill=None):
    painter.setPen(pen(colour("#000000"), 1.2))
    painter.setBrush(pya.QBrush(fill) if fill else pya.QBrush())
    for name, master, box in macros:
        painter.drawRect(rect_pixel(box))
    if not labelled:
        return
    painter.setPen(colour("#000000"))
    for name, master, box in macros:
        rect = rect_pixel(box)
        parts = short_name(name)

        # Write along the long side, since the memories are tall and
        # narrow, on two lines or one, in the largest size that fits
        for size in (10, 9, 8, 7, 6):
            metrics = pya.QFontMetrics(font(size))
            line_height = metrics.ascent() + 1
            for lines in (parts, [".".join(parts)]):
                longest = max(metrics.horizontalAdvance(line) for line in lines)
                if line_height * len(lines) <= rect.width - 2 and longest <= rect.height - 4:
                    break
            else:
                continue
            break
        painter.setFont(font(size))
        painter.save()
        painter.translate(rect.center())
        painter.rotate(-90)
        for index, line in enumerate(lines):
            baseline = (index + 1 - len(lines) / 2) * line_height - 1
            painter.drawText(pya.QPointF(-metrics.horizontalAdvance(line) / 2, baseline), line)
        painter.restore()


def legend_entry(painter, row, swatch, text):
    y = title_height + 4 + row * 15
    painter.setPen(pen(colour("#000000"), 0.5))
    painter.setBrush(pya.QBrush(swatch))
    painter.drawRect(pya.QRectF(legend_x, y + 1, 10, 10))
    painter.setPen(colour("#000000"))
    painter.drawText(pya.QPointF(legend_x + 15, y + 10), text)


# Colour bar from a colour map, with labelled ticks
def colour_bar(painter, top, bar_height, colour_of, ticks, heading):
    painter.setPen(colour("#000000"))
    painter.setFont(font(10, True))
    painter.drawText(pya.QPointF(legend_x, top - 8), heading)
    painter.setFont(font(10))
    for step in range(bar_height):
        fraction = 1 - step / (bar_height - 1)
        painter.setPen(pen(colour_of(fraction), 1.2))
        painter.drawLine(pya.QLineF(legend_x, top + step + 0.5, legend_x + 14, top + step + 0.5))
    painter.setPen(pen(colour("#000000"), 0.8))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(legend_x, top, 14, bar_height))
    for fraction, label in ticks:
        y = top + (1 - fraction) * (bar_height - 1)
        painter.drawLine(pya.QLineF(legend_x + 14, y, legend_x + 18, y))
        painter.drawText(pya.QPointF(legend_x + 21, y + 4), label)


def interpolate(stops, fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Pixels of the plot that a cell box covers, each with the covered share
# of the pixel, as ((x, y) in plot pixels, share)
def box_coverage(x0, y0, x1, y1):
    px0, py1 = to_pixel(x0, y0)
    px1, py0 = to_pixel(x1, y1)
    for px in range(int(px0), int(px1) + 1):
        cover_x = min(px1, px + 1) - max(px0, px)
        if cover_x <= 0:
            continue
        for py in range(int(py0), int(py1) + 1):
            cover_y = min(py1, py + 1) - max(py0, py)
            if cover_y > 0:
                yield (px - margin, py - title_height), cover_x * cover_y


def rgb(text):
    value = pya.QColor(text)
    return (value.red, value.green, value.blue)


# Units picture
def draw_units():
    print("pictures: units")
    rows = read_rows("cells.tsv")
    labels, boxes, nets = [], [], []
    for name, master, cell_class, x0, y0, x1, y1, output, net_ids in rows:
        name = plain(name)
        output = plain(output)
        if cell_class == "clock":
            label = "clock tree"
        elif re.match(r"hold\d+$", name):
            label = "hold buffers"
        elif name.startswith("spare_"):
            label = "spare cells"
        elif "." in name:
            label = name.split(".")[0]
        elif cell_class == "buffer" and not re.match(r"_\d+_$", name):
            label = "repair buffers"
        elif "." in output:
            label = output.split(".")[0]
        else:
            label = None
        labels.append(label)
        boxes.append((float(x0), float(y0), float(x1), float(y1)))
        nets.append([int(net) for net in net_ids.split(",")] if net_ids else [])

    # Give each unnamed cell the unit that most of its neighbours on small
    # nets belong to, repeating until no cell changes. The synthesized
    # netlist is flat, so most logic cells carry no hierarchical name.
    named = sum(1 for label in labels if label is not None)
    members = collections.defaultdict(list)
    for index, cell_nets in enumerate(nets):
        for net in cell_nets:
            members[net].append(index)
    members = {net: cells for net, cells in members.items() if len(cells) <= vote_fanout}
    is_unit = lambda label: label is not None and label not in neutral_colours
    pending = [index for index, label in enumerate(labels) if label is None]
    rounds = 0
    while pending:
        rounds += 1
        updates = {}
        for index in pending:
            votes = collections.Counter()
            for net in nets[index]:
                for other in members.get(net, ()):
                    if other != index and is_unit(labels[other]):
                        votes[labels[other]] += 1
            if votes:
                updates[index] = max(sorted(votes), key=votes.get)
        if not updates:
            break
        for index, label in updates.items():
            labels[index] = label
        pending = [index for index in pending if labels[index] is None]
    for index in pending:
        labels[index] = "unassigned"
    print(f"pictures: {named} cells named by unit or role, {len(rows) - named - len(pending)} assigned "
          f"by their neighbours in {rounds} rounds, {len(pending)} unassigned")

    found = collections.Counter(labels)
    unit_names = [unit for unit in unit_order if unit in found]
    unit_names += sorted(label for label in found if label not in unit_order and label not in neutral_colours)
    colours = {unit: unit_palette[index % len(unit_palette)] for index, unit in enumerate(unit_names)}
    colours.update(neutral_colours)

    # Colour each pixel after the class with most cell area in it
    area = collections.defaultdict(collections.Counter)
    for label, box in zip(labels, boxes):
        for pixel, share in box_coverage(*box):
            area[pixel][label] += share
    pixels = bytearray(b"\xff" * (plot_width * plot_height * 3))
    rgb_of = {label: rgb(text) for label, text in colours.items()}
    for (px, py), counts in area.items():
        if 0 <= px < plot_width and 0 <= py < plot_height and sum(counts.values()) >= 0.1:
            offset = (py * plot_width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb_of[counts.most_common(1)[0][0]])

    image, painter = new_picture(f"Severn-VSE units, {block['database'][0]}")
    draw_raster(painter, pixels)
    draw_macros(painter, True, colour("#ffffff", 200))
    painter.setFont(font(10))
    entries = unit_names + [label for label in neutral_colours if found[label]]
    print("pictures: " + ", ".join(f"{label} {found[label]}" for label in entries))
    for row, label in enumerate(entries):
        legend_entry(painter, row, colour(colours[label]), label)
    finish_picture(image, painter, [
        f"{len(rows):,} standard cells by unit, {len(macros)} memories outlined, filler and tap cells left out.",
        "Logic without a hierarchical name takes the unit of most of its neighbours."], "units.png")


# Congestion picture
def draw_congestion():
    print("pictures: congestion")
    rows = read_rows("congestion.tsv")
    edges_x = [float(value) for value in rows[0][1:]]
    edges_y = [float(value) for value in rows[1][1:]]

    # Ratio per gcell, and per bin of gcells for the picture
    sums = collections.defaultdict(lambda: [0, 0, 0, 0])
    over = 0
    peak = 0.0
    for i, j, *values in rows[2:]:
        horizontal, horizontal_capacity, vertical, vertical_capacity = (int(value) for value in values)
        ratios = [usage / capacity for usage, capacity in
                  ((horizontal, horizontal_capacity), (vertical, vertical_capacity)) if capacity > 0]
        if ratios:
            over += max(ratios) > 1.0
            peak = max(peak, max(ratios))
        total = sums[(int(i) // congestion_bin, int(j) // congestion_bin)]
        for index, value in enumerate((horizontal, horizontal_capacity, vertical, vertical_capacity)):
            total[index] += value
    ratio = {}
    for key, (horizontal, horizontal_capacity, vertical, vertical_capacity) in sums.items():
        ratios = [usage / capacity for usage, capacity in
                  ((horizontal, horizontal_capacity), (vertical, vertical_capacity)) if capacity > 0]
        if ratios:
            ratio[key] = max(ratios)
    print(f"pictures: {len(rows) - 2} gcells, peak usage {100 * peak:.0f}% of capacity, {over} over capacity")

    stops = [(0.0, rgb("#ffffff")), (0.4, rgb("#c6dbef")), (0.6, rgb("#6baed6")), (0.75, rgb("#fdd835")),
             (0.9, rgb("#fb8c00")), (1.0, rgb("#d7301f"))]
    overflow = rgb("#67000d")
    pixels = bytearray(b"\xff" * (plot_width * plot_height * 3))
    for py in range(plot_height):
        y = die[3] - (py + 0.5) / scale
        j = (bisect.bisect_right(edges_y, y) - 1) // congestion_bin
        for px in range(plot_width):
            x = die[0] + (px + 0.5) / scale
            value = ratio.get(((bisect.bisect_right(edges_x, x) - 1) // congestion_bin, j))
            if value is None:
                continue
            offset = (py * plot_width + px) * 3
            pixels[offset:offset + 3] = bytes(overflow if value > 1.0 else interpolate(stops, value))

    image, painter = new_picture(f"Severn-VSE global route congestion, {block['database'][0]}")
    draw_raster(painter, pixels)
    draw_macros(painter, False, colour("#ffffff", 150))
    bar_colour = lambda fraction: pya.QColor(*interpolate(stops, fraction))
    bar_top = title_height + 24
    colour_bar(painter, bar_top, 300, bar_colour, [(step / 4, f"{25 * step}%") for step in range(5)], "usage")
    painter.setPen(pen(colour("#000000"), 0.8))
    painter.setBrush(pya.QBrush(pya.QColor(*overflow)))
    painter.drawRect(pya.QRectF(legend_x, bar_top + 312, 14, 10))
    painter.drawText(pya.QPointF(legend_x + 21, bar_top + 321), "over 100%")
    side = congestion_bin * (edges_x[1] - edges_x[0])
    notes = [f"Tracks used or blocked over tracks, M2 to M7, larger direction, in squares of {side:.2f} um.",
             f"Per gcell: peak {100 * peak:.0f}%, {over} of {len(rows) - 2:,} over capacity. Memories veiled."]
    finish_picture(image, painter, notes, "congestion.png")


# Clock tree picture
def draw_clock():
    print("pictures: clock")
    rows = read_rows("clock.tsv")
    parasitics = rows[0][1]
    nodes, edges, sinks = {}, [], []
    port = None
    for row in rows[1:]:
        if row[0] == "node":
            nodes[row[1]] = (row[2], int(row[3]), float(row[4]), float(row[5]))
        elif row[0] == "port":
            port = (float(row[2]), float(row[3]))
        elif row[0] == "edge":
            edges.append((row[1], int(row[2]), row[3], row[4], float(row[5]), float(row[6])))
        elif row[0] == "sink":
            sinks.append((row[2], float(row[3]), float(row[4]), float(row[5])))
    # A pin that the timer gives no arrival (reported as -inf or inf) is
    # left out of the colour scale and counted
    timeless = [sink for sink in sinks if not math.isfinite(sink[3])]
    sinks = [sink for sink in sinks if math.isfinite(sink[3])]
    if timeless:
        print(f"pictures: {len(timeless)} clock pins without an arrival left out")
    arrivals = [sink[3] for sink in sinks]
    low, high = min(arrivals), max(arrivals)
    mean = sum(arrivals) / len(arrivals)
    print(f"pictures: {len(sinks)} clock pins from {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")

    stops = [(0.0, rgb("#313695")), (0.25, rgb("#4575b4")), (0.5, rgb("#74add1")), (0.62, rgb("#fee090")),
             (0.8, rgb("#f46d43")), (1.0, rgb("#a50026"))]
    span = max(high - low, 1.0)
    arrival_colour = lambda value: pya.QColor(*interpolate(stops, (value - low) / span))

    image, painter = new_picture(f"Severn-VSE clock tree of clk, {block['database'][0]}")
    draw_macros(painter, False, colour("#f2f2f2"))

    # Tree cells that drive nothing are the tree builder's load cells
    drivers = {edge[0] for edge in edges}
    load_cells = {name for name, node in nodes.items() if node[0] == "buffer" and name not in drivers}
    position = lambda name: port if name == "" else nodes[name][2:4]
    line = lambda driver, x, y: pya.QLineF(pya.QPointF(*to_pixel(*position(driver))), pya.QPointF(*to_pixel(x, y)))

    # Wires to registers and load cells, then the dots, then the trunk
    # from the port to the leaf buffers, wider nearer the root
    painter.setPen(pen(colour("#8c8c8c", 120), 0.4))
    for driver, level, load, kind, x, y in edges:
        if kind in ("register", "macro") or load in load_cells:
            painter.drawLine(line(driver, x, y))
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    for kind, x, y, arrival in sorted(sinks, key=lambda sink: sink[3]):
        painter.setBrush(pya.QBrush(arrival_colour(arrival)))
        radius = 3.0 if kind == "macro" else 1.2
        painter.drawEllipse(pya.QPointF(*to_pixel(x, y)), radius, radius)
    for driver, level, load, kind, x, y in sorted(edges, key=lambda edge: -edge[1]):
        if kind in ("buffer", "gate") and load not in load_cells:
            painter.setPen(pen(colour("#000000", 150), max(0.5, 1.8 - 0.15 * level)))
            painter.drawLine(line(driver, x, y))
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    for name, (kind, level, x, y) in nodes.items():
        px, py = to_pixel(x, y)
        if name in load_cells:
            painter.setBrush(pya.QBrush(colour("#7f7f7f")))
            painter.drawRect(pya.QRectF(px - 0.8, py - 0.8, 1.6, 1.6))
        elif kind == "buffer":
            painter.setBrush(pya.QBrush(colour("#000000")))
            painter.drawRect(pya.QRectF(px - 1.1, py - 1.1, 2.2, 2.2))
    painter.setPen(pen(colour("#000000"), 0.8))
    painter.setBrush(pya.QBrush(colour("#ffffff")))
    for name, (kind, level, x, y) in nodes.items():
        if kind == "gate":
            px, py = to_pixel(x, y)
            painter.drawRect(pya.QRectF(px - 1.8, py - 1.8, 3.6, 3.6))
    if port:
        px, py = to_pixel(*port)
        painter.setFont(font(10, True))
        painter.setPen(colour("#000000"))
        painter.drawText(pya.QPointF(px + 4, py - 4), "clk")

    bar_colour = lambda fraction: pya.QColor(*interpolate(stops, fraction))
    ticks = []
    step = 10 if span <= 120 else 20 if span <= 240 else 50
    tick = step * int(low // step + 1)
    while tick < high:
        ticks.append(((tick - low) / span, f"{tick:.0f}"))
        tick += step
    ticks = [(0.0, f"{low:.0f}")] + [entry for entry in ticks if 0.08 < entry[0] < 0.92] + [(1.0, f"{high:.0f}")]
    colour_bar(painter, title_height + 40, 300, bar_colour, ticks, "arrival, ps")
    legend_top = title_height + 370
    painter.setFont(font(10))
    entries = (("#000000", 2.2, "tree buffer"), ("#7f7f7f", 1.6, "load cell"), ("#ffffff", 3.6, "clock gate"))
    for row, (fill, size, text) in enumerate(entries):
        y = legend_top + 15 * row
        painter.setPen(pen(colour("#000000"), 0.8) if fill == "#ffffff" else pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(colour(fill)))
        painter.drawRect(pya.QRectF(legend_x + 6 - size / 2, y + 6 - size / 2, size, size))
        painter.setPen(colour("#000000"))
        painter.drawText(pya.QPointF(legend_x + 15, y + 10), text)
    buffers = sum(1 for name, node in nodes.items() if node[0] == "buffer" and name not in load_cells)
    gates = sum(1 for node in nodes.values() if node[0] == "gate")
    registers = sum(1 for sink in sinks if sink[0] == "register")
    notes = [f"Late clock arrival at SS, {parasitics}: {registers:,} registers (dots) and "
             f"{len(sinks) - registers} memories,",
             f"{low:.1f} to {high:.1f} ps, mean {mean:.1f} ps. {buffers:,} tree buffers, "
             f"{len(load_cells):,} load cells, {gates} clock gates."]
    finish_picture(image, painter, notes, "clock.png")


# ECO picture: the cells that an ECO added, resized, moved or removed, as
# the ECO count lists them (ECO_LIST), over the density of all cells
def draw_eco():
    print("pictures: eco")
    list_file = os.environ.get("ECO_LIST", "")
    if not list_file or not os.path.exists(list_file):
        raise RuntimeError(f"pictures: no ECO list (ECO_LIST={list_file!r}); run make eco-count first")
    with open(list_file) as handle:
        changes = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    rows = read_rows("cells.tsv")

    # Cell density as a light grey raster
    area = collections.Counter()
    for name, master, cell_class, x0, y0, x1, y1, output, net_ids in rows:
        for pixel, share in box_coverage(float(x0), float(y0), float(x1), float(y1)):
            area[pixel] += share
    pixels = bytearray(b"\xff" * (plot_width * plot_height * 3))
    for (px, py), covered in area.items():
        if 0 <= px < plot_width and 0 <= py < plot_height:
            level = 255 - int(min(1.0, covered) * 45)
            offset = (py * plot_width + px) * 3
            pixels[offset:offset + 3] = bytes((level, level, level))

    image, painter = new_picture(f"Severn-VSE ECO cells, {block['database'][0]}")
    draw_raster(painter, pixels)
    draw_macros(painter, True, colour("#ffffff", 200))
    styles = {"added": "#d62728", "resized": "#1f77b4", "moved": "#2ca02c", "removed": "#000000"}
    counts = collections.Counter(change[1] for change in changes)
    for kind in ("removed", "resized", "moved", "added"):
        painter.setPen(pen(colour(styles[kind]), 1.4))
        painter.setBrush(pya.QBrush(colour(styles[kind], 160)) if kind != "removed" else pya.QBrush())
        for name, change, master, x, y in changes:
            if change != kind:
                continue
            px, py = to_pixel(float(x), float(y))
            if kind == "removed":
                painter.drawLine(pya.QPointF(px - 3, py - 3), pya.QPointF(px + 3, py + 3))
                painter.drawLine(pya.QPointF(px - 3, py + 3), pya.QPointF(px + 3, py - 3))
            else:
                painter.drawEllipse(pya.QPointF(px, py), 2.5, 2.5)
    painter.setFont(font(10))
    for row, kind in enumerate(kind for kind in styles if counts[kind]):
        legend_entry(painter, row, colour(styles[kind]), f"{kind} {counts[kind]}")
    print("pictures: " + ", ".join(f"{kind} {counts[kind]}" for kind in styles))
    finish_picture(image, painter, [
        f"Cells that the ECO changed against the database before it ({os.path.basename(list_file)}), "
        "removed ones where they stood,",
        f"over the density of all {len(rows):,} standard cells (grey); memories outlined."], "eco.png")


for picture in pictures:
    {"units": draw_units, "congestion": draw_congestion, "clock": draw_clock, "eco": draw_eco}[picture]()
