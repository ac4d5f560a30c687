#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR-drop map of both rails as PNG
# ============================================================================

import argparse
import csv
import struct
import zlib

import numpy

# ----------------------------------------------------------------------------
# Glyphs, 5 x 7
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
}


def draw_text(image, x, y, text, colour, scale=2):
    for char in text.upper():
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row_index, row in enumerate(rows):
            for column_index, bit in enumerate(row):
                if bit == "1":
                    top = y + row_index * scale
                    left = x + column_index * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


# ----------------------------------------------------------------------------
# Colour scale
# ----------------------------------------------------------------------------

# Dark blue through green and yellow to red, then white past the top
STOPS = numpy.array([
    [0.00, 20, 20, 90],
    [0.25, 30, 110, 200],
    [0.50, 40, 170, 80],
    [0.75, 240, 210, 40],
    [1.00, 210, 30, 30],
])


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    result = numpy.empty(fraction.shape + (3,))
    for channel in range(3):
        result[..., channel] = numpy.interp(fraction, STOPS[:, 0], STOPS[:, channel + 1])
    return result.astype(numpy.uint8)


# ----------------------------------------------------------------------------
# Drop of one rail
# ----------------------------------------------------------------------------

def read_drop(path, supply):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(abs(float(row[5]) - supply))
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def panel(path, supply, core, macros, um_per_pixel, full_scale_mv):
    x_low, y_low, x_high, y_high = core
    width = int((x_high - x_low) / um_per_pixel) + 1
    height = int((y_high - y_low) / um_per_pixel) + 1
    xs, ys, drops = read_drop(path, supply)

    # Worst pin of each pixel, then of each 3 x 3 block, so that sparse rows close up
    columns = numpy.clip(((xs - x_low) / um_per_pixel).astype(int), 0, width - 1)
    rows = numpy.clip(((y_high - ys) / um_per_pixel).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    grown = worst.copy()
    for row_step in (0, 1, 2):
        for column_step in (0, 1, 2):
            grown = numpy.maximum(grown, padded[row_step:row_step + height, column_step:column_step + width])

    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)
    covered = grown >= 0.0
    image[covered] = colours(grown[covered] * 1000.0 / full_scale_mv)

    # Macro outlines
    for name, left, bottom, right, top in macros:
        column0 = int((left - x_low) / um_per_pixel)
        column1 = min(width - 1, int((right - x_low) / um_per_pixel))
        row0 = int((y_high - top) / um_per_pixel)
        row1 = min(height - 1, int((y_high - bottom) / um_per_pixel))
        image[row0:row1 + 1, [column0, column1]] = (90, 90, 90)
        image[[row0, row1], column0:column1 + 1] = (90, 90, 90)

    peak = int(numpy.argmax(drops))
    return image, drops[peak], xs[peak], ys[peak]


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR-drop map of VDD and VSS from the solver's pin voltages")
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--core", type=float, nargs=4, default=[12.0, 11.34, 2301.6, 1530.9])
    parser.add_argument("--macros", help="file of name x0 y0 x1 y1 lines, in um")
    parser.add_argument("--full-scale-mv", type=float, default=80.0)
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = []
    if arguments.macros:
        with open(arguments.macros) as handle:
            for line in handle:
                fields = line.split()
                macros.append((fields[0], *map(float, fields[1:5])))

    panels = []
    for label, path, supply in (("VDD", arguments.vdd, arguments.supply), ("VSS", arguments.vss, 0.0)):
        image, worst, x, y = panel(path, supply, arguments.core, macros,
                                   arguments.um_per_pixel, arguments.full_scale_mv)
        panels.append((label, image, worst, x, y))

    # Layout: title, two panels side by side, scale bar
    margin = 16
    height, width, _ = panels[0][1].shape
    canvas_width = 2 * width + 3 * margin
    canvas_height = height + 130
    canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
    draw_text(canvas, margin, 8, arguments.title, (0, 0, 0))
    for index, (label, image, worst, x, y) in enumerate(panels):
        left = margin + index * (width + margin)
        canvas[32:32 + height, left:left + width] = image
        percent = 100.0 * worst / arguments.supply
        text = f"{label} WORST {worst * 1000.0:.1f} MV, {percent:.2f}% AT {x:.0f}, {y:.0f}"
        draw_text(canvas, left, 40 + height, text, (0, 0, 0))

    # Scale bar, with the 3% line where it falls on the scale
    bar_top = canvas_height - 62
    bar_width = canvas_width - 2 * margin
    fraction = numpy.linspace(0.0, 1.0, bar_width)
    canvas[bar_top:bar_top + 14, margin:margin + bar_width] = colours(fraction)[None, :, :]
    for tick in range(9):
        millivolts = arguments.full_scale_mv * tick / 8
        column = margin + int(bar_width * tick / 8)
        label = f"{millivolts:g}" + (" MV" if tick == 8 else "")
        draw_text(canvas, max(margin, min(column - 6, canvas_width - 12 * len(label) - 4)), bar_top + 18, label, (0, 0, 0))
    limit_mv = 30.0 * arguments.supply
    if limit_mv <= arguments.full_scale_mv:
        limit_column = margin + int(bar_width * limit_mv / arguments.full_scale_mv)
        canvas[bar_top - 4:bar_top + 36, limit_column - 1:limit_column + 1] = (0, 0, 0)
        draw_text(canvas, limit_column - 48, bar_top + 38, "3% LIMIT", (0, 0, 0))
    else:
        draw_text(canvas, margin, bar_top + 38, f"3% LIMIT, {limit_mv:g} MV, IS OFF THIS SCALE", (0, 0, 0))

    note = ("Generated by scripts/ir_map.py from the static IR solver's VDD.voltage.csv and VSS.voltage.csv; "
            "colour is the worst pin drop in each pixel")
    write_png(arguments.out, canvas, note)


if __name__ == "__main__":
    main()
