#!/usr/bin/env python3
# Picture of the cells that the ECO added

import argparse
import pathlib
import re
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'scripts'))
from spare_layout import read_def, read_sizes  # noqa: E402

WHITE = (255, 255, 255)
MACRO = (176, 196, 222)
OLD_CELL = (200, 200, 200)
NEW_CELL = (220, 20, 20)
FRAME = (60, 60, 60)


class Canvas:
    def __init__(self, width, area):
        self.area = area
        self.scale = width / (area[2] - area[0])
        self.width = width
        self.height = int(round((area[3] - area[1]) * self.scale))
        self.pixels = [bytearray(WHITE * self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, color, grow=0, outline=False):
        left = int((x0 - self.area[0]) * self.scale) - grow
        right = int((x1 - self.area[0]) * self.scale) + grow
        top = int((self.area[3] - y1) * self.scale) - grow
        bottom = int((self.area[3] - y0) * self.scale) + grow
        left, right = max(left, 0), min(max(right, left + 1), self.width)
        top, bottom = max(top, 0), min(max(bottom, top + 1), self.height)
        if left >= right or top >= bottom:
            return
        for row in range(top, bottom):
            if outline and top < row < bottom - 1:
                for column in (left, right - 1):
                    self.pixels[row][3 * column:3 * column + 3] = bytes(color)
            else:
                self.pixels[row][3 * left:3 * right] = bytes(color) * (right - left)

    def write(self, path):
        raw = b''.join(b'\x00' + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def draw(path, width, area, components, sizes, new_cells, grow):
    canvas = Canvas(width, area)
    for name, master, x, y, orient in components:
        if master not in sizes or re.search(r'__(fill|decap|tap)', master):
            continue
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        if master.startswith('sky130_sram'):
            canvas.box(x, y, x + w, y + h, MACRO)
            canvas.box(x, y, x + w, y + h, FRAME, outline=True)
        elif name not in new_cells:
            canvas.box(x, y, x + w, y + h, OLD_CELL)
    for name, master, x, y, orient in components:
        if name in new_cells and master in sizes:
            w, h = sizes[master]
            canvas.box(x, y, x + w, y + h, NEW_CELL, grow=grow)
    canvas.box(*area, FRAME, outline=True)
    canvas.write(path)
    print(f'cells_picture: wrote {path}, {canvas.width} x {canvas.height}')


def main():
    parser = argparse.ArgumentParser(description='Draw the placed cells, with the new ones in red.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--new-cells', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--zoom', nargs=4, type=float, help='x0 y0 x1 y1 of a second picture, in microns')
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    layout = read_def(arguments.def_file)
    components = [(name, master, x, y, layout.orients[name]) for name, master, x, y in layout.cells]
    new_cells = {line.strip().replace('\\', '') for line in open(arguments.new_cells) if line.strip()}
    found = sum(1 for component in components if component[0] in new_cells)
    print(f'cells_picture: {len(components)} components, {found} of {len(new_cells)} new cells placed')
    if found != len(new_cells):
        raise SystemExit('cells_picture: some new cells are not in the DEF')
    draw(arguments.output, 1600, layout.die, components, sizes, new_cells, grow=1)
    if arguments.zoom:
        output = pathlib.Path(arguments.output)
        draw(output.with_name(output.stem + '_units' + output.suffix), 1600, arguments.zoom, components, sizes, new_cells, grow=0)


if __name__ == '__main__':
    main()
