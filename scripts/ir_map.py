#!/usr/bin/env python3
# ======================================================================
# ir_map.py  Static drop map of both rails as a PNG
# ======================================================================
"""Worst static drop of each square micron, VDD and VSS side by side."""

import argparse
import csv
import struct
import zlib

import numpy as np

# 5 by 7 glyphs for the scale labels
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
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}


def read_drop(path, volts):
    """Points (x, y, drop in volts) of every pin and node in the file."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), abs(volts - voltage)))
    return np.array(points)


def raster(points, width, height):
    """Worst drop in each 1 um square; NaN where no point lies."""
    image = np.full((height, width), np.nan)
    columns = np.clip(points[:, 0].astype(int), 0, width - 1)
    rows = np.clip(height - 1 - points[:, 1].astype(int), 0, height - 1)
    order = np.argsort(points[:, 2])
    image[rows[order], columns[order]] = points[order, 2]
    return image


def colour(values, limit):
    """Blue through green and yellow to red, from zero to the limit."""
    stops = np.array([[40, 40, 160], [30, 160, 200], [60, 190, 80], [240, 220, 40], [220, 40, 30]], float)
    share = np.clip(np.nan_to_num(values) / limit, 0, 1) * (len(stops) - 1)
    low = np.floor(share).astype(int).clip(0, len(stops) - 2)
    part = (share - low)[..., None]
    rgb = stops[low] * (1 - part) + stops[low + 1] * part
    rgb[np.isnan(values)] = 255
    return rgb.astype(np.uint8)


def text(canvas, x, y, string, scale=2):
    for character in string:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row_index, row in enumerate(rows):
            for column_index, bit in enumerate(row):
                if bit == "1":
                    canvas[y + row_index * scale:y + (row_index + 1) * scale,
                           x + column_index * scale:x + (column_index + 1) * scale] = 0
        x += 6 * scale


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="top of the colour scale, percent of the supply")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per micron")
    parser.add_argument("--worst", type=int, default=5, help="worst points to list per rail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rails = {"VDD": read_drop(arguments.vdd, arguments.volts), "VSS": read_drop(arguments.vss, 0.0)}
    width = int(np.ceil(max(points[:, 0].max() for points in rails.values()))) + 1
    height = int(np.ceil(max(points[:, 1].max() for points in rails.values()))) + 1
    limit = arguments.limit / 100 * arguments.volts

    # Panels and scale
    zoom, margin, label = arguments.zoom, 20, 40
    panel_width, panel_height = width * zoom, height * zoom
    canvas = np.full((panel_height + 2 * margin + label + 40, 2 * panel_width + 3 * margin, 3), 255, np.uint8)
    for index, (name, points) in enumerate(rails.items()):
        image = np.kron(colour(raster(points, width, height), limit), np.ones((zoom, zoom, 1), np.uint8))
        left = margin + index * (panel_width + margin)
        top = margin + label
        canvas[top:top + panel_height, left:left + panel_width] = image
        canvas[top - 1, left - 1:left + panel_width + 1] = 0
        canvas[top + panel_height, left - 1:left + panel_width + 1] = 0
        canvas[top:top + panel_height, left - 1] = 0
        canvas[top:top + panel_height, left + panel_width] = 0

        # Worst point, ringed
        worst = points[np.argmax(points[:, 2])]
        centre_x = left + int(worst[0] * zoom)
        centre_y = top + int((height - worst[1]) * zoom)
        for angle in np.linspace(0, 2 * np.pi, 200):
            for radius in (6 * zoom, 6 * zoom + 1):
                pixel_x = int(centre_x + radius * np.cos(angle))
                pixel_y = int(centre_y + radius * np.sin(angle))
                if 0 <= pixel_y < canvas.shape[0] and 0 <= pixel_x < canvas.shape[1]:
                    canvas[pixel_y, pixel_x] = 0
        peak = worst[2] / arguments.volts * 100
        text(canvas, left, margin, f"{name} {peak:.2f}%")

        order = np.argsort(points[:, 2])[::-1][:arguments.worst]
        for x, y, drop in points[order]:
            print(f"{name} {drop * 1e3:6.2f} mV {drop / arguments.volts * 100:5.2f} % at ({x:.2f}, {y:.2f})")

    # Colour bar from 0 to the limit
    bar_top = margin + label + panel_height + 12
    bar_left, bar_width = margin, 2 * panel_width + margin
    ramp = np.linspace(0, limit, bar_width)[None, :].repeat(10, axis=0)
    canvas[bar_top:bar_top + 10, bar_left:bar_left + bar_width] = colour(ramp, limit)
    text(canvas, bar_left, bar_top + 14, "0%")
    text(canvas, bar_left + bar_width - 60, bar_top + 14, f"{arguments.limit:.1f}%")

    write_png(arguments.out, canvas)


if __name__ == "__main__":
    main()
