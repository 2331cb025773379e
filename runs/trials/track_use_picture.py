# PNG of runs/trials/arm_track_use.tcl's grids, stacked top to bottom: white empty, black
# full, macros outlined in red, leaf clock wire above M4 in blue
# Usage: python3 runs/trials/track_use_picture.py PICTURE.png GRID.txt [GRID.txt ...]
import struct
import sys
import zlib

SCALE = 3
GAP = 8


def grid_pixels(path):
    lines = open(path).read().split("\n")
    _, columns, rows, x0, y0, size = lines[0].split()
    columns, rows, x0, y0, size = int(columns), int(rows), float(x0), float(y0), float(size)
    use = [[float(value) for value in lines[1 + row].split()] for row in range(rows)]
    macros = [[float(value) for value in line.split()[1:]] for line in lines if line.startswith("macro")]
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            grey = int(255 * (1 - min(1.0, use[row][column])))
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[height - 1 - (row * SCALE + dy)][column * SCALE + dx] = (grey, grey, grey)

    def to_pixel(x, y):
        return int((x - x0) / size * SCALE), height - 1 - int((y - y0) / size * SCALE)

    strays = [[float(value) for value in line.split()[1:]] for line in lines if line.startswith("stray")]
    for xl, yl, xh, yh in strays:
        left, bottom = to_pixel(xl, yl)
        right, top = to_pixel(xh, yh)
        for y in range(max(0, top - 1), min(height, bottom + 2)):
            for x in range(max(0, left - 1), min(width, right + 2)):
                pixels[y][x] = (30, 60, 230)

    for xl, yl, xh, yh in macros:
        left, bottom = to_pixel(xl, yl)
        right, top = to_pixel(xh, yh)
        for x in range(max(0, left), min(width, right + 1)):
            for y in (top, bottom):
                if 0 <= y < height:
                    pixels[y][x] = (220, 30, 30)
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in (left, right):
                if 0 <= x < width:
                    pixels[y][x] = (220, 30, 30)
    return pixels


pictures = [grid_pixels(path) for path in sys.argv[2:]]
width = max(len(picture[0]) for picture in pictures)
lines = []
for index, picture in enumerate(pictures):
    if index:
        lines += [[(255, 255, 255)] * width for _ in range(GAP)]
    lines += [line + [(255, 255, 255)] * (width - len(line)) for line in picture]

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in lines)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[1], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(lines), 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
