"""Static IR drop map of one supply net, as a PNG picture.

    python3 scripts/ir_map.py VOLTAGE_CSV NET SUPPLY_V OUT.png [BIN_UM]

VOLTAGE_CSV is the node voltage file that the sign-off run's IR check writes
(build/signoff/LEVEL/ir/NET.voltage.csv, from analyze_power_grid). Each
picture cell of BIN_UM microns (default 2) shows the worst drop of the nodes
inside it, from white (no drop) through yellow to red (the largest drop on
the map); cells without nodes stay grey. The script prints the worst drop in
mV and in percent of the supply, and fails on a missing or unreadable file,
on a file without coordinate or voltage columns, or on one without rows.
With --outside it also gives the worst drop outside a box, with --apart the
worst of the instances that do not match a name pattern, and with --limit it
fails when the worst drop, outside the box where one is given, is over it.
"""
import argparse
import csv
import fnmatch
import struct
import sys
import zlib

import numpy as np

BACKSLASH = "\\"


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


def where(instance, x, y):
    return f"{instance.replace(BACKSLASH, '')} ({x:.2f}, {y:.2f})"


def main():
    parser = argparse.ArgumentParser(prog="ir_map.py")
    parser.add_argument("csv_file", metavar="VOLTAGE_CSV")
    parser.add_argument("net", metavar="NET")
    parser.add_argument("supply", metavar="SUPPLY_V", type=float)
    parser.add_argument("png_file", metavar="OUT.png")
    parser.add_argument("bin_um", metavar="BIN_UM", type=float, nargs="?", default=2.0)
    parser.add_argument("--outside", metavar="X0,Y0,X1,Y1",
                        help="also give the worst drop of the nodes outside this box, in um")
    parser.add_argument("--limit", metavar="PCT", type=float,
                        help="fail when the worst drop, outside the box where one is given, exceeds PCT")
    parser.add_argument("--apart", metavar="PATTERN",
                        help="also give the worst drop of the other instances, outside the box where one is given")
    arguments = parser.parse_args()
    csv_file, net, supply = arguments.csv_file, arguments.net, arguments.supply
    png_file, bin_um = arguments.png_file, arguments.bin_um
    box = None
    if arguments.outside:
        try:
            box = [float(value) for value in arguments.outside.split(",")]
        except ValueError:
            box = []
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            fail(f"--outside takes X0,Y0,X1,Y1 with X0 < X1 and Y0 < Y1, not {arguments.outside}")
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
    i_name = column(header, "instance")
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
    at = int(drop.argmax())
    print(f"ir_map: {net} {len(rows)} nodes, worst drop {worst * 1000:.2f} mV "
          f"({100.0 * worst / supply:.2f}% of {supply} V) at {where(rows[at][i_name], x[at], y[at])}, map {png_file}")
    judged = worst
    if box is not None:
        outside = (x < box[0]) | (x > box[2]) | (y < box[1]) | (y > box[3])
        if not outside.any():
            fail(f"no node of {csv_file} lies outside {arguments.outside}")
        at = int(np.where(outside, drop, -np.inf).argmax())
        judged = float(drop[at])
        print(f"ir_map: {net} outside ({box[0]:g}, {box[1]:g})-({box[2]:g}, {box[3]:g}), worst drop "
              f"{judged * 1000:.2f} mV ({100.0 * judged / supply:.2f}%) at {where(rows[at][i_name], x[at], y[at])}, "
              f"{int((~outside).sum())} nodes left out")
    if arguments.apart:
        others = np.array([not fnmatch.fnmatchcase(row[i_name].replace(BACKSLASH, ""), arguments.apart) for row in rows])
        if box is not None:
            others &= outside
        if not others.any():
            fail(f"every node of {csv_file} is on {arguments.apart}")
        at = int(np.where(others, drop, -np.inf).argmax())
        print(f"ir_map: {net} apart from {arguments.apart}, worst drop {drop[at] * 1000:.2f} mV "
              f"({100.0 * drop[at] / supply:.2f}%) at {where(rows[at][i_name], x[at], y[at])}")
    if arguments.limit is not None and 100.0 * judged / supply > arguments.limit:
        print(f"ir_map: {net} {100.0 * judged / supply:.2f}% is over the limit of {arguments.limit:g}%")
        sys.exit(1)


main()
