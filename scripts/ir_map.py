"""Static IR drop map of one supply net, as a PNG picture.

    python3 scripts/ir_map.py VOLTAGE_CSV NET SUPPLY_V OUT.png [BIN_UM]

VOLTAGE_CSV is the node voltage file that the sign-off run's IR check writes
(build/signoff/LEVEL/ir/NET.voltage.csv, from analyze_power_grid). Each
picture cell of BIN_UM microns (default 2) shows the worst drop of the nodes
inside it, from white (no drop) through yellow to red (the largest drop on
the map); cells without nodes stay grey. The script prints the worst drop in
mV and in percent of the supply, and fails on a missing or unreadable file,
on a file without coordinate or voltage columns, or on one without rows.
"""
import csv
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


def column(header, start):
    for name in header:
        if name.strip().lower().startswith(start):
            return name
    fail(f"no column starting with '{start}' in {header}")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V OUT.png [BIN_UM]")
    csv_file, net, supply, png_file = sys.argv[1:5]
    bin_um = float(sys.argv[5]) if len(sys.argv) == 6 else 2.0
    supply = float(supply)
    ground = net.upper() in ("VSS", "GND")
    try:
        with open(csv_file, newline="") as stream:
            reader = csv.DictReader(stream)
            header = reader.fieldnames or []
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {csv_file}: {error}")
    if not rows:
        fail(f"{csv_file} has no rows")
    x_name = column(header, "x")
    y_name = column(header, "y")
    v_name = column(header, "voltage")
    try:
        x = np.array([float(row[x_name]) for row in rows])
        y = np.array([float(row[y_name]) for row in rows])
        volts = np.array([float(row[v_name]) for row in rows])
    except (TypeError, ValueError) as error:
        fail(f"unparsed value in {csv_file}: {error}")
    drop = volts if ground else supply - volts
    worst = float(drop.max())
    columns = int((x.max() - x.min()) / bin_um) + 1
    lines = int((y.max() - y.min()) / bin_um) + 1
    grid = np.full((lines, columns), -1.0)
    cx = ((x - x.min()) / bin_um).astype(int)
    cy = ((y.max() - y) / bin_um).astype(int)
    np.maximum.at(grid, (cy, cx), drop)
    image = np.full((lines, columns, 3), 200, dtype=np.uint8)
    seen = grid >= 0
    share = np.clip(grid / worst, 0.0, 1.0) if worst > 0 else np.zeros_like(grid)
    # white to yellow over the first half, yellow to red over the second
    red = np.full_like(share, 255.0)
    green = np.where(share < 0.5, 255.0, 255.0 * (1.0 - share) * 2.0)
    blue = np.where(share < 0.5, 255.0 * (1.0 - share * 2.0), 0.0)
    for channel, values in enumerate((red, green, blue)):
        image[..., channel][seen] = values[seen].astype(np.uint8)
    scale = max(1, int(600 / max(columns, lines)))
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    write_png(png_file, image)
    print(f"ir_map: {net} {len(rows)} nodes, worst drop {worst * 1000:.2f} mV "
          f"({100.0 * worst / supply:.2f}% of {supply} V), map {png_file}")


main()
