import argparse
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("draft", help="binary PPM of the full picture")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--colors", type=int, default=32)
parser.add_argument("--max-kb", type=int, default=350)
parser.add_argument("--source", required=True, help="what the picture shows, kept in the PNG's text")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DRAFT
with open(args.draft, "rb") as handle:
    data = handle.read()
fields = []
position = 0
while len(fields) < 4:
    while data[position:position + 1].isspace():
        position += 1
    if data[position:position + 1] == b"#":
        position = data.index(b"\n", position)
        continue
    end = position
    while not data[end:end + 1].isspace():
        end += 1
    fields.append(data[position:end])
    position = end
if fields[0] != b"P6" or int(fields[3]) != 255:
    raise SystemExit(f"{args.draft}: not an 8-bit binary PPM")
width, height = int(fields[1]), int(fields[2])
pixels = np.frombuffer(data, np.uint8, width * height * 3, position + 1).reshape(height, width, 3)


# AREA AVERAGE
# Each pixel of the small picture is the mean of the draft's area under it, so a thin wire stays as a tint
# instead of being dropped or kept whole.
def area_weights(size, new_size):
    scale = size / new_size
    weights = np.zeros((new_size, size), np.float32)
    for index in range(new_size):
        start, end = index * scale, (index + 1) * scale
        for source in range(int(start), min(int(np.ceil(end)), size)):
            weights[index, source] = min(end, source + 1) - max(start, source)
    return weights / weights.sum(axis=1, keepdims=True)


new_width = min(args.width, width)
new_height = max(1, round(height * new_width / width))
across = area_weights(width, new_width)
down = area_weights(height, new_height)
flat = np.stack([down @ pixels[:, :, channel].astype(np.float32) @ across.T for channel in range(3)],
                axis=2).reshape(-1, 3)
width, height = new_width, new_height


# PALETTE
# The most frequent colours at 5 bits per channel seed a few rounds of k-means, so that the same draft
# always gives the same file.
def nearest(colors, palette):
    indices = np.empty(len(colors), np.int32)
    for start in range(0, len(colors), 1 << 16):
        chunk = colors[start:start + (1 << 16)]
        distance = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        indices[start:start + len(chunk)] = distance.argmin(axis=1)
    return indices


def reduce(colors):
    bins = (flat.astype(np.int32) >> 3) @ np.array([1024, 32, 1])
    counts = np.bincount(bins, minlength=32768)
    seeds = np.argsort(-counts, kind="stable")[:colors]
    seeds = seeds[counts[seeds] > 0]
    palette = np.stack([(seeds >> 10) & 31, (seeds >> 5) & 31, seeds & 31], axis=1).astype(np.float32) * 8 + 4
    for _ in range(6):
        indices = nearest(flat, palette)
        for color in range(len(palette)):
            members = flat[indices == color]
            if len(members):
                palette[color] = members.mean(axis=0)
    return palette, nearest(flat, palette).astype(np.uint8).reshape(height, width)


# PNG
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)


def png(palette, indices):
    rows = b"".join(b"\x00" + row.tobytes() for row in indices)
    return b"".join([
        b"\x89PNG\r\n\x1a\n",
        chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)),
        chunk(b"PLTE", np.clip(np.rint(palette), 0, 255).astype(np.uint8).tobytes()),
        chunk(b"tEXt", b"Software\x00flow/image.tcl and flow/image_palette.py"),
        chunk(b"tEXt", b"Source\x00" + args.source.encode()),
        chunk(b"IDAT", zlib.compress(rows, 9)),
        chunk(b"IEND", b""),
    ])


# A busy picture, such as a dense placement, halves its palette until it fits the size limit.
colors = args.colors
while True:
    palette, indices = reduce(colors)
    data = png(palette, indices)
    if len(data) <= args.max_kb * 1000 or colors <= 8:
        break
    colors //= 2
with open(args.out, "wb") as handle:
    handle.write(data)
print(f"wrote {args.out}: {width} x {height}, {len(palette)} colours, {len(data) // 1000} kB")
