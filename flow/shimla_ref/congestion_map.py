import re
import struct
import sys
import zlib

SCALE = 4.0  # um a pixel


def read_block_size(lef_path):
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read()).groups()
    return float(width), float(height)


def read_die_and_blocks(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    blocks = []
    for match in re.finditer(r"- (\S+) splat_bank \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text):
        blocks.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return (x1 - x0) / units, (y1 - y0) / units, blocks


def read_congestion(report_path):
    text = open(report_path).read()
    pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [(int(c), float(a), float(b), float(d), float(e)) for c, a, b, d, e in re.findall(pattern, text)]


def colour(level):
    # Blue for little overflow through red for the worst gcells.
    level = max(0.0, min(1.0, level))
    return (int(255 * level), int(64 * (1 - abs(level - 0.5) * 2)), int(255 * (1 - level)))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    report_path, def_path, lef_path, png_path = sys.argv[1:5]
    die_width, die_height, blocks = read_die_and_blocks(def_path)
    block_width, block_height = read_block_size(lef_path)
    cells = read_congestion(report_path)
    width = int(die_width / SCALE) + 1
    height = int(die_height / SCALE) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    # Partitions in grey, every orientation keeping the outline.
    for x, y in blocks:
        for py in range(int(y / SCALE), min(height, int((y + block_height) / SCALE))):
            row = height - 1 - py
            for px in range(int(x / SCALE), min(width, int((x + block_width) / SCALE))):
                offset = (row * width + px) * 3
                pixels[offset:offset + 3] = b"\x60\x60\x60"
    worst = max((c for c, *_ in cells), default=1)
    for level, x0, y0, x1, y1 in cells:
        rgb = colour(level / worst)
        for py in range(int(y0 / SCALE), min(height, int(y1 / SCALE) + 1)):
            row = height - 1 - py
            for px in range(int(x0 / SCALE), min(width, int(x1 / SCALE) + 1)):
                offset = (row * width + px) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {len(cells)} congested gcells, worst overflow {worst}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
