# ============================================================================
# route_map.py : congestion and detour picture from route_map.tcl's dump
# ============================================================================

import struct
import sys
import zlib

import numpy as np

ADJUSTMENTS = {"M2": 0.45, "M3": 0.30, "M4": 0.20, "M5": 0.15, "M6": 0.15, "M7": 0.15}
DETOUR_UM = 50.0
DETOUR_RATIO = 1.5
WIDTH_PX = 1400
PARTITION = "dce_channel"


def read_map(path):
    layers = {}
    blocks = []
    nets = []
    guides = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "g":
                guides.append((len(nets) - 1, fields[1], *map(int, fields[2:6])))
            elif kind == "net":
                nets.append((fields[1], int(fields[3]), *map(int, fields[4:8])))
            elif kind == "die":
                die = list(map(int, fields[1:5]))
                dbu = int(fields[5])
            elif kind == "block":
                blocks.append((fields[2], *map(int, fields[3:7])))
            elif kind == "gcell_x":
                grid_x = np.array(list(map(int, fields[1:])))
            elif kind == "gcell_y":
                grid_y = np.array(list(map(int, fields[1:])))
            elif kind == "layer":
                layers[fields[1]] = (fields[2], int(fields[3]))
            else:
                raise SystemExit(f"route_map: unknown line kind {kind!r}")
    return die, dbu, blocks, grid_x, grid_y, layers, nets, guides


def main():
    path, picture, summary = sys.argv[1:4]
    die, dbu, blocks, grid_x, grid_y, layers, nets, guides = read_map(path)
    if not guides:
        raise SystemExit("route_map: no guides")
    edges_x = np.append(grid_x, die[2])
    edges_y = np.append(grid_y, die[3])
    columns = len(grid_x)
    rows = len(grid_y)
    step_x = np.median(np.diff(edges_x))
    step_y = np.median(np.diff(edges_y))

    # Guide demand on each layer, one track per gcell crossed
    demand = {name: np.zeros((rows + 1, columns + 1)) for name in layers}
    length = np.zeros(len(nets))
    for net, layer, x0, y0, x1, y1 in guides:
        i0 = np.searchsorted(edges_x, x0, side="right") - 1
        i1 = np.searchsorted(edges_x, x1 - 1, side="right") - 1
        j0 = np.searchsorted(edges_y, y0, side="right") - 1
        j1 = np.searchsorted(edges_y, y1 - 1, side="right") - 1
        length[net] += max(x1 - x0 - step_x, y1 - y0 - step_y, 0)
        # A one-gcell guide is a via or a pin access, not a wire.
        if i0 == i1 and j0 == j1:
            continue
        table = demand[layer]
        table[j0, i0] += 1
        table[j0, i1 + 1] -= 1
        table[j1 + 1, i0] -= 1
        table[j1 + 1, i1 + 1] += 1
    usage = np.zeros((rows, columns))
    for name, (direction, pitch) in layers.items():
        if name not in ADJUSTMENTS:
            continue
        table = demand[name].cumsum(axis=0).cumsum(axis=1)[:rows, :columns]
        span = step_y if direction == "HORIZONTAL" else step_x
        capacity = span / pitch * (1.0 - ADJUSTMENTS[name])
        usage = np.maximum(usage, table / capacity)

    # Nets whose guides run far beyond their pins' span
    detours = []
    for index, (name, pins, x0, y0, x1, y1) in enumerate(nets):
        span = (x1 - x0) + (y1 - y0)
        extra = (length[index] - span) / dbu
        if extra > DETOUR_UM and length[index] > DETOUR_RATIO * max(span, 1):
            detours.append((extra, name, (x0 + x1) / 2, (y0 + y1) / 2))
    detours.sort(reverse=True)

    # Picture: usage from blue to red, partitions outlined, detoured nets marked
    scale = WIDTH_PX / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = np.zeros((height, WIDTH_PX, 3), dtype=np.uint8)
    px = np.clip(((edges_x - die[0]) * scale).astype(int), 0, WIDTH_PX)
    py = np.clip(((edges_y - die[1]) * scale).astype(int), 0, height)
    for j in range(rows):
        for i in range(columns):
            level = min(usage[j, i], 1.2) / 1.2
            color = (int(255 * min(1, 2 * level)), int(255 * min(1, 2 * (1 - level))), int(120 * (1 - level)))
            image[height - py[j + 1]:height - py[j], px[i]:px[i + 1]] = color
    for master, x0, y0, x1, y1 in blocks:
        a, b = int((x0 - die[0]) * scale), min(int((x1 - die[0]) * scale), WIDTH_PX - 1)
        c, d = int((y0 - die[1]) * scale), min(int((y1 - die[1]) * scale), height - 1)
        image[height - 1 - d:height - c, a] = 255
        image[height - 1 - d:height - c, b] = 255
        image[height - 1 - d, a:b + 1] = 255
        image[height - 1 - c, a:b + 1] = 255
    for extra, name, x, y in detours:
        cx = int((x - die[0]) * scale)
        cy = height - 1 - int((y - die[1]) * scale)
        image[max(cy - 2, 0):cy + 3, max(cx - 2, 0):cx + 3] = (255, 255, 255)
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH_PX, height, 8, 2, 0, 0, 0)),
                          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            handle.write(struct.pack(">I", len(data)) + tag + data)
            handle.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))

    # Summary by height above the partitions' top edge
    partitions = [block for block in blocks if block[0] == PARTITION]
    if not partitions:
        raise SystemExit(f"route_map: no {PARTITION} instance")
    top_edge = max(block[4] for block in partitions)
    with open(summary, "w") as handle:
        handle.write(f"nets {len(nets)} guides {len(guides)} gcells {columns} x {rows}\n")
        for limit in (0.8, 0.9, 1.0):
            handle.write(f"gcells whose wire guides fill over {limit:.0%} of the adjusted tracks of a layer: {int((usage > limit).sum())}\n")
        handle.write(f"nets with detours over {DETOUR_UM:.0f} um and {DETOUR_RATIO}x their span: {len(detours)}\n")
        bands = {}
        for extra, name, x, y in detours:
            key = "below the partitions' top edge" if y < top_edge else f"{int((y - top_edge) / dbu // 10) * 10} um above"
            bands[key] = bands.get(key, 0) + 1
        for key in sorted(bands):
            handle.write(f"  {key}: {bands[key]}\n")
        for extra, name, x, y in detours[:30]:
            handle.write(f"  {extra:7.1f} um  {name}  at ({x / dbu:.1f}, {y / dbu:.1f})\n")


main()
