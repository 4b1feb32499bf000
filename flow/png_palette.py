"""Rewrite an RGB or RGBA PNG with a palette of its most frequent colours, which keeps a layout picture small."""

import argparse
import struct
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour_type not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour_type == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        if kind == 2:
            line = (line + previous) & 255
        elif kind in (1, 3, 4):
            line = line.tolist()
            above = previous.tolist()
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) // 2
                else:
                    upper_left = above[index - channels] if index >= channels else 0
                    estimate = left + above[index] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - upper_left))
                    predictor = (left, above[index], upper_left)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 255
            line = numpy.array(line, dtype=numpy.int32)
        rows[row] = line
        previous = line
    return rows.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_palette_png(path, pixels, colours):
    height, width, _ = pixels.shape
    packed = (pixels[:, :, 0].astype(numpy.uint32) << 16) | (pixels[:, :, 1].astype(numpy.uint32) << 8) | pixels[:, :, 2]
    values, inverse, counts = numpy.unique(packed.ravel(), return_inverse=True, return_counts=True)
    kept = values[numpy.argsort(-counts)[:colours]]
    split = lambda packed_values: numpy.stack([(packed_values >> 16) & 255, (packed_values >> 8) & 255, packed_values & 255], 1).astype(numpy.int64)
    distance = ((split(values)[:, None, :] - split(kept)[None, :, :]) ** 2).sum(2)
    indices = distance.argmin(1).astype(numpy.uint8)[inverse].reshape(height, width)
    scanlines = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), indices], 1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", split(kept).astype(numpy.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(scanlines.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--colours", type=int, default=32)
arguments = parser.parse_args()
write_palette_png(arguments.target, read_png(arguments.source), arguments.colours)
