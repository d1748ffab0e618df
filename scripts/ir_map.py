import argparse
import csv
import struct
import sys
import zlib

import numpy

# Blue through green and yellow to red, for no drop up to the largest.
STOPS = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 60], [255, 220, 0], [220, 0, 0]], dtype=float)


def fail(message):
    print(f"FAIL ir-map: {message}")
    sys.exit(1)


def read_drops(path, supply):
    """x, y and drop in mV of each pin in a voltage file."""
    points = []
    try:
        with open(path) as file:
            for row in csv.DictReader(file):
                voltage = float(row["Voltage"])
                drop = supply - voltage if supply else voltage
                points.append((float(row["X location"]), float(row["Y location"]), 1e3 * drop))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} could not be read: {error}")
    if not points:
        fail(f"{path} has no pin")
    return numpy.array(points)


def colour(values, top):
    position = numpy.clip(values / top, 0, 1) * (len(STOPS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="voltage file of VDD")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin each way")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rails = [("VDD", read_drops(args.vdd, args.supply)), ("VSS", read_drops(args.vss, 0.0))]
    top = max(points[:, 2].max() for _, points in rails)
    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))

    # Each pixel shows the largest drop of the pins in it. VDD stands above VSS, and a scale from
    # no drop to the largest runs along the bottom.
    panels = []
    for name, points in rails:
        grid = numpy.full((rows, columns), numpy.nan)
        x = numpy.clip((points[:, 0] / args.bin).astype(int), 0, columns - 1)
        y = numpy.clip((points[:, 1] / args.bin).astype(int), 0, rows - 1)
        for column, row, drop in zip(x, y, points[:, 2]):
            if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
                grid[row, column] = drop
        image = colour(numpy.nan_to_num(grid[::-1]), top)
        image[numpy.isnan(grid[::-1])] = 255
        panels.append(image)
        worst = points[points[:, 2].argmax()]
        print(f"{name}: worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) over {len(points)} pins")
    gap = numpy.full((3, columns, 3), 255, dtype=numpy.uint8)
    scale = numpy.repeat(colour(numpy.linspace(0, top, columns), top)[None], 6, axis=0)
    image = numpy.concatenate([panels[0], gap, panels[1], gap, scale])
    image = image.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    write_png(args.out, image)
    print(f"scale 0 to {top:.2f} mV, {image.shape[1]} x {image.shape[0]} pixels in {args.out}")


if __name__ == "__main__":
    main()
