"""Scale a layout picture down to a given width by averaging each output pixel's area."""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    if header is None:
        raise SystemExit(f"{path}: no IHDR chunk")
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace != 0:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")

    # UNFILTER
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = numpy.cumsum(line.reshape(width, channels), axis=0).reshape(stride) & 0xFF
        elif kind == 2:
            current = (line + previous) & 0xFF
        elif kind in (3, 4):
            # Average and Paeth depend on the pixel to the left, so they go pixel by pixel
            line = line.reshape(width, channels)
            up = previous.reshape(width, channels)
            current = numpy.zeros((width, channels), dtype=numpy.int32)
            left = numpy.zeros(channels, dtype=numpy.int32)
            upper_left = numpy.zeros(channels, dtype=numpy.int32)
            for x in range(width):
                if kind == 3:
                    predictor = (left + up[x]) // 2
                else:
                    estimate = left + up[x] - upper_left
                    to_left = numpy.abs(estimate - left)
                    to_up = numpy.abs(estimate - up[x])
                    to_upper_left = numpy.abs(estimate - upper_left)
                    predictor = numpy.where((to_left <= to_up) & (to_left <= to_upper_left), left,
                                            numpy.where(to_up <= to_upper_left, up[x], upper_left))
                left = (line[x] + predictor) & 0xFF
                current[x] = left
                upper_left = up[x]
            current = current.reshape(stride)
        else:
            raise SystemExit(f"{path}: unknown filter {kind} in row {y}")
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels).astype(numpy.float64)


def write_png(path, pixels):
    height, width, channels = pixels.shape
    color = {3: 2, 4: 6}[channels]
    rows = numpy.zeros((height, width * channels + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, width * channels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def scale(pixels, width):
    # Each output pixel averages the input area it covers, with fractional weights at its edges
    def weights(size_in, size_out):
        matrix = numpy.zeros((size_out, size_in))
        ratio = size_in / size_out
        for index in range(size_out):
            start = index * ratio
            end = start + ratio
            for source in range(int(start), min(int(numpy.ceil(end)), size_in)):
                matrix[index, source] = min(end, source + 1) - max(start, source)
        return matrix / ratio

    height = max(1, round(pixels.shape[0] * width / pixels.shape[1]))
    columns = weights(pixels.shape[1], width)
    lines = weights(pixels.shape[0], height)
    channels = pixels.shape[2]
    rows_scaled = (lines @ pixels.reshape(pixels.shape[0], -1)).reshape(height, pixels.shape[1], channels)
    scaled = numpy.einsum("yhc,xh->yxc", rows_scaled, columns, optimize=True)
    return numpy.clip(numpy.rint(scaled), 0, 255).astype(numpy.uint8)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: small_picture.py INPUT.png OUTPUT.png WIDTH")
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    pixels = read_png(source)
    if width >= pixels.shape[1]:
        raise SystemExit(f"{source}: {pixels.shape[1]} pixels wide, not wider than {width}")
    write_png(target, scale(pixels, width))
    print(f"{target}: {width} pixels wide from {source} ({pixels.shape[1]} pixels)")


if __name__ == "__main__":
    main()
