#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from collections import deque

import numpy as np
import klayout.db as kdb


class InputError(Exception):
    pass


# UNITS
# Each class is (key, legend label, colour). Lane classes are made per lane found in the DEF.
LANE_COLOURS = [
    ((20, 60, 170), (110, 160, 235), (0, 170, 190)),
    ((0, 110, 40), (120, 200, 100), (170, 170, 0)),
    ((120, 40, 140), (200, 140, 220), (190, 90, 160)),
    ((150, 80, 0), (230, 170, 90), (200, 120, 60)),
]
FIXED_CLASSES = [
    ("merge", "Merge (u_merge)", (140, 60, 200)),
    ("window", "Prompt window (u_window)", (255, 140, 0)),
    ("delayed", "Delayed window (u_window.u_delayed)", (230, 0, 150)),
    ("registers", "Registers, time base, event port", (130, 90, 50)),
    ("rest", "Clock gates, reset, top-level flops", (90, 90, 90)),
    ("shared", "Logic feeding several units", (175, 175, 175)),
    ("ports", "Output port drivers", (0, 0, 0)),
    ("unclassified", "Unclassified", (255, 230, 0)),
]

GENERATED_NAME = re.compile(r"^[^.$]+$")
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.(.*)$")
SECTOR_NAME = re.compile(r"^g_sector\[(\d+)\]\.")
NAMED_UNITS = [
    ("u_merge.", "merge"),
    ("u_window.u_delayed.", "delayed"),
    ("u_window.", "window"),
    ("u_cfg_regs.", "registers"),
    ("u_core_regs.", "registers"),
    ("u_time_base.", "registers"),
    ("u_event_out.", "registers"),
]
PHYSICAL_ONLY = re.compile(r"fill|decap|antenna|tap", re.IGNORECASE)


def open_text(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"{what} {path} is missing or unreadable")
    return open(path, "r", errors="replace")


# LEF
def read_lef(paths):
    sizes = {}
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        with open_text(path, "LEF") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


# DEF
def def_statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        yield " ".join(text).split()


def read_def(path):
    die = None
    rows = []
    units = 1000.0
    components = {}
    nets = []
    declared = {}
    finished = set()
    with open_text(path, "DEF") as source:
        section = None
        body = []
        for line in source:
            stripped = line.strip()
            if section is not None:
                if stripped.startswith("END " + section):
                    finished.add(section)
                    parse_section(section, body, components, nets)
                    section = None
                    body = []
                else:
                    body.append(stripped)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])

    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path} has no {section} section")
        if section not in finished:
            raise InputError(f"{path}: {section} section is cut off (no END {section})")
    if len(components) != declared["COMPONENTS"]:
        raise InputError(f"{path}: COMPONENTS declares {declared['COMPONENTS']} but holds {len(components)}")
    if len(nets) != declared["NETS"]:
        raise InputError(f"{path}: NETS declares {declared['NETS']} but holds {len(nets)}")
    if die is None:
        raise InputError(f"{path} has no DIEAREA")
    return units, die, rows, components, nets


def parse_section(section, body, components, nets):
    for words in def_statements(body):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            placement = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    placement = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
            components[words[1]] = (words[2], placement)
        else:
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                pins.append((words[at + 1], words[at + 2]))
                at += 4
            nets.append(pins)


# CONGESTION REPORT
def read_congestion(path):
    gcells = {}
    capacity = None
    with open_text(path, "Congestion report") as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("comment:"):
                found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
                if not found:
                    raise InputError(f"{path}:{number}: no capacity and usage in comment")
                capacity = (int(found.group(1)), int(found.group(2)))
            elif line.startswith("bbox"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                if capacity is None or len(numbers) < 4:
                    raise InputError(f"{path}:{number}: bbox without a comment line before it")
                box = tuple(numbers[:4])
                overflow = capacity[1] - capacity[0]
                gcells[box] = max(overflow, gcells.get(box, overflow))
                capacity = None
    return gcells


# CLASSIFICATION
def named_class(name, sectors_per_lane):
    lane = LANE_NAME.match(name)
    if lane:
        inside = lane.group(2)
        if inside.startswith("u_heap.heap_q"):
            return f"root{lane.group(1)}"
        if inside.startswith("u_heap."):
            return f"sram{lane.group(1)}"
        return f"skid{lane.group(1)}"
    sector = SECTOR_NAME.match(name)
    if sector:
        return f"skid{int(sector.group(1)) // sectors_per_lane}"
    for prefix, key in NAMED_UNITS:
        if name.startswith(prefix):
            return key
    return "rest"


def classify(components, nets, outputs, class_keys):
    names = list(components)
    index = {name: number for number, name in enumerate(names)}
    plain = [name.replace("\\", "") for name in names]
    generated = [GENERATED_NAME.match(name) is not None for name in plain]

    lanes = {int(m.group(1)) for m in map(LANE_NAME.match, plain) if m}
    sectors = {int(m.group(1)) for m in map(SECTOR_NAME.match, plain) if m}
    sectors_per_lane = max(1, len(sectors) // max(1, len(lanes)))

    bit = {key: 1 << number for number, key in enumerate(class_keys)}
    mask = [0] * len(names)
    for number, name in enumerate(plain):
        if not generated[number]:
            mask[number] = bit[named_class(name, sectors_per_lane)]

    # Generated cells take the units of the named cells their output reaches.
    sinks = [[] for _ in names]
    drivers = [[] for _ in names]
    for pins in nets:
        members = [(index[inst], pin) for inst, pin in pins if inst != "PIN" and inst in index]
        sources = [cell for cell, pin in members
                   if generated[cell] and pin in outputs.get(components[names[cell]][0], ())]
        reaches_port = any(inst == "PIN" for inst, _ in pins)
        for source in sources:
            if reaches_port:
                mask[source] |= bit["ports"]
            for cell, pin in members:
                if cell != source:
                    sinks[source].append(cell)
                    if generated[cell]:
                        drivers[cell].append(source)

    pending = [sum(1 for s in sinks[c] if generated[s]) if generated[c] else 0 for c in range(len(names))]
    queue = deque(c for c in range(len(names)) if generated[c] and pending[c] == 0)
    done = [not g for g in generated]
    while queue:
        cell = queue.popleft()
        for sink in sinks[cell]:
            mask[cell] |= mask[sink]
        done[cell] = True
        for driver in drivers[cell]:
            pending[driver] -= 1
            if pending[driver] == 0:
                queue.append(driver)

    # Combinational loops leave cells behind; settle them by repeated passes.
    looped = [c for c in range(len(names)) if not done[c]]
    for _ in range(50):
        changed = False
        for cell in looped:
            merged = mask[cell]
            for sink in sinks[cell]:
                merged |= mask[sink]
            if merged != mask[cell]:
                mask[cell] = merged
                changed = True
        if not changed:
            break

    unit_bits = {key: value for key, value in bit.items()
                 if key not in ("rest", "shared", "ports", "unclassified")}
    classes = []
    for number in range(len(names)):
        value = mask[number]
        if not generated[number]:
            classes.append(next(k for k, b in bit.items() if b == value))
            continue
        units = [key for key, b in unit_bits.items() if value & b]
        if len(units) == 1:
            classes.append(units[0])
        elif len(units) == 2 and units[0].startswith("root") and units[1] == "sram" + units[0][4:]:
            classes.append(units[0])
        elif len(units) > 1:
            classes.append("shared")
        elif value & bit["rest"]:
            classes.append("rest")
        elif value & bit["ports"]:
            classes.append("ports")
        else:
            classes.append("unclassified")
    return names, plain, classes, sorted(lanes)


# DRAWING
def text_mask(text, height):
    region = kdb.TextGenerator.default_generator().text(text, 0.001)
    region.merge()
    pixel = 800.0 / height
    width = int(region.bbox().right / pixel) + 3
    area = region.rasterize(kdb.Point(0, -100), kdb.Vector(pixel, pixel), width, height + 1)
    return np.array(area, dtype=float)[::-1] / (pixel * pixel)


def draw_text(image, x, y, text, height, colour):
    alpha = np.clip(text_mask(text, height), 0.0, 1.0)
    rows, columns = alpha.shape
    rows = min(rows, image.shape[0] - y)
    columns = min(columns, image.shape[1] - x)
    if rows <= 0 or columns <= 0:
        return 0
    alpha = alpha[:rows, :columns, None]
    target = image[y:y + rows, x:x + columns]
    target[:] = target * (1 - alpha) + np.array(colour) * alpha
    return columns


def fill(image, x0, y0, x1, y1, colour, alpha=1.0):
    x0, x1 = max(0, int(x0)), min(image.shape[1], int(x1))
    y0, y1 = max(0, int(y0)), min(image.shape[0], int(y1))
    if x1 > x0 and y1 > y0:
        target = image[y0:y1, x0:x1]
        target[:] = target * (1 - alpha) + np.array(colour) * alpha


def outline(image, x0, y0, x1, y1, colour, width=1):
    fill(image, x0, y0, x1, y0 + width, colour)
    fill(image, x0, y1 - width, x1, y1, colour)
    fill(image, x0, y0, x0 + width, y1, colour)
    fill(image, x1 - width, y0, x1, y1, colour)


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.clip(image, 0, 255).astype(np.uint8)
    scanlines = b"".join(b"\x00" + raw[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(scanlines, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("image")
    parser.add_argument("revision")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef"))
    parser.add_argument("--height", type=int, default=1400)
    arguments = parser.parse_args()

    lef_dir = arguments.lef_dir
    lef_files = [os.path.join(lef_dir, name) for name in (
        "sg13g2_stdcell.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
    sizes, outputs = read_lef(lef_files)
    units, die, rows, components, nets = read_def(arguments.def_file)
    gcells = read_congestion(arguments.congestion)

    lanes = sorted({int(m.group(1)) for m in (LANE_NAME.match(n.replace("\\", "")) for n in components) if m})
    if len(lanes) > len(LANE_COLOURS):
        raise InputError(f"{len(lanes)} lanes found, colours are defined for {len(LANE_COLOURS)}")
    legend = []
    for lane in lanes:
        root, sram, skid = LANE_COLOURS[lane]
        legend += [(f"root{lane}", f"Lane {lane} heap root (heap_q)", root),
                   (f"sram{lane}", f"Lane {lane} SRAM levels (rest of u_heap)", sram),
                   (f"skid{lane}", f"Lane {lane} skid buffers and arbiter", skid)]
    legend += FIXED_CLASSES
    names, plain, classes, _ = classify(components, nets, outputs, [key for key, _, _ in legend])

    # COUNTS
    counts = {key: 0 for key, _, _ in legend}
    macros = []
    omitted = 0
    unplaced = 0
    for name, key in zip(names, classes):
        master, placement = components[name]
        if master not in sizes:
            raise InputError(f"master {master} of {name} is in none of the LEF files")
        if master.startswith("RM_IHPSG13"):
            macros.append(name)
        elif PHYSICAL_ONLY.search(master):
            omitted += 1
        else:
            counts[key] += 1
            if placement is None:
                unplaced += 1
    print(f"revision {arguments.revision}: {arguments.def_file}")
    for key, label, _ in legend:
        print(f"  {label:42s} {counts[key]:7d}")
    print(f"  {'total standard cells':42s} {sum(counts.values()):7d}")
    print(f"  {'SRAM macros':42s} {len(macros):7d}")
    print(f"  {'fill, decap and tap cells (not drawn)':42s} {omitted:7d}")
    print(f"  {'unplaced cells (not drawn)':42s} {unplaced:7d}")
    over = sum(1 for value in gcells.values() if value > 0)
    full = sum(1 for value in gcells.values() if value == 0)
    print(f"  gcells over capacity {over}, at capacity {full}")

    # CANVAS
    title_height = 80
    margin = 16
    legend_width = 620
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = (arguments.height - title_height - 2 * margin) / die_height
    plot_width = int(round(die_width * scale))
    width = margin + plot_width + 2 * margin + legend_width
    image = np.full((arguments.height, width, 3), 255.0)
    left = margin
    bottom = arguments.height - margin

    def to_pixel(x, y):
        return left + (x / units - die[0] / units) * scale, bottom - (y / units - die[1] / units) * scale

    fill(image, left, bottom - die_height * scale, left + plot_width, bottom, (238, 238, 238))

    # CELLS
    # Cell area is summed per pixel and per class, so the shade follows the local density.
    colour_of = {key: np.array(colour, dtype=float) for key, _, colour in legend}
    keys = [key for key, _, _ in legend]
    area = np.zeros((len(keys), arguments.height, width), dtype=np.float32)
    key_number = {key: number for number, key in enumerate(keys)}
    cell_x, cell_y, cell_class, cell_area = [], [], [], []
    for name, key in zip(names, classes):
        master, placement = components[name]
        if placement is None or master.startswith("RM_IHPSG13") or PHYSICAL_ONLY.search(master):
            continue
        size_x, size_y = sizes[master]
        if placement[2] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = to_pixel(placement[0] + size_x * units / 2, placement[1] + size_y * units / 2)
        cell_x.append(int(x))
        cell_y.append(int(y))
        cell_class.append(key_number[key])
        cell_area.append(size_x * size_y)
    np.add.at(area, (np.array(cell_class), np.clip(cell_y, 0, arguments.height - 1),
                     np.clip(cell_x, 0, width - 1)), np.array(cell_area))
    # A cell is narrower than a pixel and rows alias against the pixel grid, so the area is
    # spread over a 3 x 3 neighbourhood before it is coloured.
    padded = np.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, 1 + dy:1 + dy + arguments.height, 1 + dx:1 + dx + width]
               for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0
    total = area.sum(axis=0)
    palette = np.array([colour_of[key] for key in keys])
    mixed = np.einsum("khw,kc->hwc", area, palette) / np.maximum(total, 1e-9)[..., None]
    # Full colour is reached at half of the pixel area, which is below the usual utilisation.
    coverage = np.clip(total / (0.5 / scale ** 2), 0.0, 1.0)[..., None]
    image[:] = image * (1 - coverage) + mixed * coverage

    # OUTLINES
    x0, y1 = to_pixel(die[0], die[1])
    x1, y0 = to_pixel(die[2], die[3])
    outline(image, x0, y0, x1 + 1, y1 + 1, (0, 0, 0), 2)
    if rows:
        row_ys = sorted({row[1] for row in rows})
        row_height = min((b - a for a, b in zip(row_ys, row_ys[1:]) if b > a), default=0)
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
        x0, y1 = to_pixel(core[0], core[1])
        x1, y0 = to_pixel(core[2], core[3])
        outline(image, x0, y0, x1 + 1, y1 + 1, (70, 70, 200), 1)

    for name in macros:
        master, placement = components[name]
        size_x, size_y = sizes[master]
        if placement[2] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0, y1 = to_pixel(placement[0], placement[1])
        x1, y0 = to_pixel(placement[0] + size_x * units, placement[1] + size_y * units)
        fill(image, x0, y0, x1, y1, (255, 255, 255), 0.6)
        outline(image, x0, y0, x1 + 1, y1 + 1, (0, 0, 0), 2)
        found = re.search(r"g_lane\[(\d+)\]\.u_heap\.g_level\[(\d+)\]\.g_bank\[(\d+)\]", name.replace("\\", ""))
        if found and y1 - y0 >= 12:
            label = "L{} LEVEL {} BANK {}".format(*found.groups())
            draw_text(image, int(x0) + 4, int((y0 + y1) / 2) - 5, label, 10, (0, 0, 0))

    # CONGESTION
    for (gx0, gy0, gx1, gy1), overflow in gcells.items():
        if overflow < 0:
            continue
        x0, y1 = to_pixel(gx0 * units, gy0 * units)
        x1, y0 = to_pixel(gx1 * units, gy1 * units)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        half = max(3.0, (x1 - x0) / 2)
        box = (centre_x - half, centre_y - half, centre_x + half + 1, centre_y + half + 1)
        if overflow > 0:
            fill(image, *box, (255, 0, 0), 0.45)
            outline(image, *box, (200, 0, 0), 1)
        else:
            outline(image, *box, (255, 150, 0), 1)

    # TITLE AND LEGEND
    draw_text(image, margin, 10, f"BUDGIE_CP PLACEMENT, REVISION {arguments.revision}", 20, (0, 0, 0))
    draw_text(image, margin, 38, f"DEF: {arguments.def_file}", 12, (60, 60, 60))
    draw_text(image, margin, 56, f"CONGESTION: {arguments.congestion}", 12, (60, 60, 60))

    x = margin + plot_width + 2 * margin
    y = title_height + 10
    for key, label, colour in legend:
        fill(image, x, y, x + 22, y + 16, colour)
        outline(image, x, y, x + 22, y + 16, (0, 0, 0), 1)
        draw_text(image, x + 32, y + 1, f"{label}", 13, (0, 0, 0))
        draw_text(image, x + legend_width - 110, y + 1, f"{counts[key]:6d}", 13, (0, 0, 0))
        y += 26
    draw_text(image, x + 32, y + 1, "Standard cells", 13, (0, 0, 0))
    draw_text(image, x + legend_width - 110, y + 1, f"{sum(counts.values()):6d}", 13, (0, 0, 0))
    y += 36

    outline(image, x + 2, y, x + 22, y + 16, (0, 0, 0), 2)
    draw_text(image, x + 32, y + 1, f"SRAM macro ({len(macros)})", 13, (0, 0, 0))
    y += 26
    fill(image, x + 5, y + 1, x + 19, y + 15, (255, 0, 0), 0.45)
    outline(image, x + 5, y + 1, x + 19, y + 15, (200, 0, 0), 1)
    draw_text(image, x + 32, y + 1, f"Gcell over capacity ({over})", 13, (0, 0, 0))
    y += 26
    outline(image, x + 5, y + 1, x + 19, y + 15, (255, 150, 0), 1)
    draw_text(image, x + 32, y + 1, f"Gcell at capacity ({full})", 13, (0, 0, 0))
    y += 26
    outline(image, x + 2, y + 1, x + 22, y + 15, (70, 70, 200), 1)
    draw_text(image, x + 32, y + 1, "Core rows; black is the die", 13, (0, 0, 0))
    y += 40

    notes = [
        "Named cells go by instance path. Root is",
        "g_lane[N].u_heap.heap_q..., SRAM levels the rest",
        "of u_heap, skid and arbiter g_lane[N].u_arbiter",
        "and g_sector[K].u_skid of the lane's sectors.",
        "A cell with a generated name (_N_, rebufferN,",
        "remapN...) takes the unit of the named cells its",
        "output reaches through generated logic. Logic",
        "reaching one lane's heap_q and SRAM levels is",
        "root. Reaching two or more units makes it shared.",
        "Port drivers reach only top-level output pins,",
        "unclassified reaches neither.",
        "Shade follows the local cell density.",
    ]
    for note in notes:
        draw_text(image, x, y, note, 11, (40, 40, 40))
        y += 18

    os.makedirs(os.path.dirname(os.path.abspath(arguments.image)), exist_ok=True)
    write_png(arguments.image, image)
    print(f"wrote {arguments.image} ({width} x {arguments.height})")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"placement_picture: {error}", file=sys.stderr)
        sys.exit(1)
