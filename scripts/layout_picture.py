#!/usr/bin/env python3
import argparse
import struct
import zlib


def read_png(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        raise SystemExit(f'{path}: not a PNG file')
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b''.join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 255
        rows.append([tuple(line[x * channels:x * channels + 3]) + (255,) for x in range(width)])
        previous = line
    return rows


def scale(rows, height):
    width = round(len(rows[0]) * height / len(rows))
    return [[rows[y * len(rows) // height][x * len(rows[0]) // width] for x in range(width)]
            for y in range(height)]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 6, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--height', type=int, default=600)
    parser.add_argument('--gap', type=int, default=20)
    parser.add_argument('--out', required=True)
    parser.add_argument('pictures', nargs='+')
    arguments = parser.parse_args()
    parts = [scale(read_png(path), arguments.height) for path in arguments.pictures]
    gap = [(255, 255, 255, 0)] * arguments.gap
    rows = []
    for y in range(arguments.height):
        row = []
        for index, part in enumerate(parts):
            if index:
                row += gap
            row += part[y]
        rows.append(row)
    write_png(arguments.out, rows)


if __name__ == '__main__':
    main()
