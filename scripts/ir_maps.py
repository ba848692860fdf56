import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

# The voltage files are the power grid analysis's, one row a cell pin.
NETS = ["VDD_AON", "VDD_SW", "VSS"]
COLUMNS = ["X location", "Y location", "Voltage"]
BINS = 160  # bins across the block
PIXELS = 4  # pixels a bin


class CannotRun(Exception):
    pass


def read(path):
    if not path.exists():
        raise CannotRun(f"no voltage file {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise CannotRun(f"{path} lacks the columns {missing}")
        rows = []
        names = []
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[name]) for name in COLUMNS]
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed row {row}")
            if not all(numpy.isfinite(values)):
                raise CannotRun(f"{path}:{number}: a value that is not a number {row}")
            rows.append(values)
            names.append((row.get("Instance") or "").replace("\\", ""))
    if not rows:
        raise CannotRun(f"{path} holds no rows")
    return numpy.array(rows), names


def drops(net, values, supply):
    """Drop of each point in volts: below the supply for a power net, above 0 for ground."""
    voltage = values[:, 2]
    if net == "VSS":
        return numpy.abs(voltage)
    return numpy.abs(supply - voltage)


def colour(fraction):
    """Green to yellow to red."""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.clip(2.0 * fraction, 0.0, 1.0)
    green = numpy.clip(2.0 * (1.0 - fraction), 0.0, 1.0)
    return numpy.stack([red, green, numpy.zeros_like(fraction)], axis=-1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                     chunk(b"IEND", b""))


def draw(values, drop, extent, scale, path):
    """Worst drop in each bin, green to red over the net's largest drop; bins with no pin stay grey."""
    x0, y0, x1, y1 = extent
    height = max(1, int(round(BINS * (y1 - y0) / (x1 - x0))))
    columns = numpy.clip(((values[:, 0] - x0) / (x1 - x0) * (BINS - 1)).astype(int), 0, BINS - 1)
    rows = numpy.clip(((y1 - values[:, 1]) / (y1 - y0) * (height - 1)).astype(int), 0, height - 1)
    grid = numpy.full((height, BINS), numpy.nan)
    order = numpy.argsort(drop)
    grid[rows[order], columns[order]] = drop[order]
    pixels = numpy.full((height, BINS, 3), 200.0)
    known = ~numpy.isnan(grid)
    pixels[known] = 255.0 * colour(grid[known] / scale)
    write_png(path, numpy.repeat(numpy.repeat(pixels, PIXELS, axis=0), PIXELS, axis=1))


def main(argv):
    if argv[:1] != ["--supply"] or len(argv) < 4:
        print("usage: ir_maps.py --supply VOLTS FOLDER OUT_FOLDER [NET ...]")
        return 2
    supply = float(argv[1])
    folder, out = Path(argv[2]), Path(argv[3])
    nets = argv[4:] or NETS
    try:
        read_back = {net: read(folder / f"{net}.voltage.csv") for net in nets}
    except (CannotRun, OSError) as error:
        print(f"ir_maps FAIL: {error}")
        return 1
    tables = {net: values for net, (values, _) in read_back.items()}
    names = {net: instances for net, (_, instances) in read_back.items()}
    out.mkdir(parents=True, exist_ok=True)
    every = numpy.concatenate(list(tables.values()))
    extent = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())
    if extent[2] <= extent[0] or extent[3] <= extent[1]:
        print("ir_maps FAIL: the voltage files span no area")
        return 1
    drop_of = {net: drops(net, values, supply) for net, values in tables.items()}
    for net, values in tables.items():
        drop = drop_of[net]
        worst = int(numpy.argmax(drop))
        scale = float(drop[worst]) or 1.0
        share = f", {100.0 * drop[worst] / supply:.2f}% of {supply:.3f} V"
        path = out / f"ir_{net}.png"
        draw(values, drop, extent, scale, path)
        print(f"ir_maps: {net}: max drop {1e3 * drop[worst]:.2f} mV{share} at {names[net][worst]} ({values[worst, 0]:g}, "
              f"{values[worst, 1]:g}), {len(values)} points, map {path} green to red over 0 to {1e3 * scale:.2f} mV")
    print(f"ir_maps PASS: {len(tables)} maps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
