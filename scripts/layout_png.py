"""Small layout picture from scripts/dump_cells.tcl output, coloured by unit.

python3 scripts/layout_png.py CELLS.txt OUT.png [WIDTH] [MARKED.txt]

Instances named in MARKED.txt, one name a line, are drawn over the rest as
black squares of 5 pixels.
"""
import struct
import sys
import zlib

UNITS = [
    ("u_bank", (200, 60, 60)),
    ("u_window", (60, 160, 60)),
    ("u_conditioner", (60, 200, 200)),
    ("u_zero_cross", (120, 200, 60)),
    ("u_input", (0, 120, 0)),
    ("u_peak", (220, 140, 0)),
    ("u_interp", (240, 200, 0)),
    ("u_agree", (180, 120, 200)),
    ("u_velocity", (140, 60, 200)),
    ("u_output", (80, 0, 160)),
    ("u_capture", (40, 90, 220)),
    ("u_log", (0, 170, 240)),
    ("u_regs", (240, 100, 180)),
    ("u_host_port", (160, 0, 80)),
]
OTHER = (150, 150, 150)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def colour(name, kind):
    if kind == "BLOCK":
        return MACRO
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    marked = set()
    if len(sys.argv) > 4:
        with open(sys.argv[4]) as names:
            marked = {line.strip() for line in names if line.strip()}
    cells = []
    with open(source) as lines:
        _, die_x, die_y = lines.readline().split()
        die_x, die_y = float(die_x), float(die_y)
        for line in lines:
            name, kind, x0, y0, x1, y1 = line.split()
            cells.append((name, kind, float(x0), float(y0), float(x1), float(y1)))
    scale = width / die_x
    height = int(die_y * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    # macros first, then cells over them
    cells.sort(key=lambda cell: cell[1] != "BLOCK")
    for name, kind, x0, y0, x1, y1 in cells:
        if kind in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith("FILLER"):
            continue
        rgb = colour(name, kind)
        left = max(0, int(x0 * scale))
        right = min(width, max(left + 1, int(x1 * scale)))
        top = max(0, height - max(int(y1 * scale), int(y0 * scale) + 1))
        bottom = min(height, height - int(y0 * scale))
        for y in range(top, bottom):
            row = y * width * 3
            for x in range(left, right):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(rgb)

    # marked cells on top
    found = 0
    for name, kind, x0, y0, x1, y1 in cells:
        if name not in marked:
            continue
        found += 1
        centre_x = int((x0 + x1) / 2 * scale)
        centre_y = height - int((y0 + y1) / 2 * scale)
        for y in range(max(0, centre_y - 2), min(height, centre_y + 3)):
            for x in range(max(0, centre_x - 2), min(width, centre_x + 3)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((0, 0, 0))
    if found != len(marked):
        sys.exit(f"layout_png: {len(marked) - found} of {len(marked)} marked cells are not in {source}")
    write_png(target, width, height, pixels)


if __name__ == "__main__":
    main()
