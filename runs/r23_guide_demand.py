# Guide demand map of a global route
#
# Draws, for M2 to M5 from left to right, the share of each layer's tracks
# in every routing cell that the router's guides cross, with the cuts left
# out (green low, yellow half, red full). Only guides that run along their
# layer's direction count, so pin-access stubs are left out.

import struct
import sys
import zlib

import numpy as np

GCELL = 570
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048}
HORIZONTAL = {"M2": True, "M3": False, "M4": True, "M5": False}

guide_file, picture = sys.argv[1], sys.argv[2]

# Read the guides
rects = []
width = height = 0
with open(guide_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5 and fields[4] in PITCH:
            x1, y1, x2, y2 = map(int, fields[:4])
            rects.append((x1 // GCELL, y1 // GCELL, (x2 - 1) // GCELL, (y2 - 1) // GCELL, fields[4]))
            width = max(width, x2 // GCELL + 1)
            height = max(height, y2 // GCELL + 1)

# Count the guides through each cell
usage = {layer: np.zeros((height, width)) for layer in PITCH}
for x1, y1, x2, y2, layer in rects:
    if (x2 > x1) if HORIZONTAL[layer] else (y2 > y1):
        usage[layer][y1:y2 + 1, x1:x2 + 1] += 1
for layer in PITCH:
    usage[layer] /= GCELL / 1000 / PITCH[layer]
    share = usage[layer]
    print(f"{layer}: mean {share.mean():.2f}, 95th percentile {np.percentile(share, 95):.2f}, "
          f"max {share.max():.2f} of the tracks")


# Colour each layer's map
def colour(share):
    scaled = np.clip(share / 1.2, 0, 1)
    used = share > 0.02
    red = (255 * np.clip(2 * scaled, 0, 1)).astype(np.uint8)
    green = (255 * np.clip(2 - 2 * scaled, 0, 1) * used).astype(np.uint8)
    blue = (60 * ~used).astype(np.uint8)
    return np.stack([red, green, blue], -1)


panels = []
for layer in PITCH:
    panels += [colour(usage[layer][::-1]), np.full((height, 4, 3), 255, np.uint8)]
image = np.concatenate(panels[:-1], 1)

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {picture}")
