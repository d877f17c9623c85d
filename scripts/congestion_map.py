# ============================================================================
# congestion_map.py : PNG of a global routing congestion report
# ============================================================================

import argparse
import re
import struct
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_regions(path):
    regions = {}
    for line in open(path):
        match = re.match(r"set (region\((\w+)\)|core) \{([-\d. ]+)\}", line)
        if match:
            regions[match.group(2) or "core"] = [float(value) for value in match.group(3).split()]
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--regions")
    parser.add_argument("--die", type=float, nargs=2, default=(2154.72, 1447.74))
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    args = parser.parse_args()

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    pixels = bytearray(width * height * 3)

    # Horizontal overflow in red, vertical in green, by tracks short
    text = open(args.report).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, short, x1, y1, x2, y2 in pattern.findall(text):
        totals[kind] += int(short)
        channel = 0 if kind == "Horizontal" else 1
        level = min(255, 60 + 12 * int(short))
        for y in range(int(float(y1) * args.scale), int(float(y2) * args.scale) + 1):
            for x in range(int(float(x1) * args.scale), int(float(x2) * args.scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    index = ((height - 1 - y) * width + x) * 3 + channel
                    pixels[index] = max(pixels[index], level)

    # Region outlines in blue
    if args.regions:
        for box in read_regions(args.regions).values():
            x1, y1, x2, y2 = (int(value * args.scale) for value in box)
            for x in range(max(0, x1), min(width, x2 + 1)):
                for y in (y1, y2):
                    if 0 <= y < height:
                        pixels[((height - 1 - y) * width + x) * 3 + 2] = 255
            for y in range(max(0, y1), min(height, y2 + 1)):
                for x in (x1, x2):
                    if 0 <= x < width:
                        pixels[((height - 1 - y) * width + x) * 3 + 2] = 255

    write_png(args.png, width, height, pixels)
    print("listed overflow: horizontal %d, vertical %d tracks" % (totals["Horizontal"], totals["Vertical"]))


if __name__ == "__main__":
    main()
