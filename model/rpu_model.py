"""Bit-exact reference model of IRRAWADDY-RPU, from the stream beats to the pixel words."""

from contextlib import contextmanager
from dataclasses import dataclass, field

TILE_WIDTH = 16
WINDOW_WIDTH = 32
GRID_COLUMNS = 6
CELL_COLUMNS = GRID_COLUMNS - 1
HEADER_BEATS = 6

# The lane count L, 16 unless set_lanes says otherwise, and the sizes that follow from it
LANE_COUNTS = (12, 14, 16)


def set_lanes(count):
    """Makes the model one of `count` lanes, an even count from 12 to 16."""
    global LANES, WINDOW_HEIGHT, WINDOW_BEATS, CELL_ROWS, GRID_ROWS, GRID_BEATS, SLOTS
    if count not in LANE_COUNTS:
        raise ValueError(f"{count} lanes; the block has {', '.join(map(str, LANE_COUNTS))}")
    LANES = count
    WINDOW_HEIGHT = 2 * LANES
    WINDOW_BEATS = WINDOW_WIDTH * WINDOW_HEIGHT // 4
    CELL_ROWS = (2 * LANES + 6) // 8 + 1
    GRID_ROWS = CELL_ROWS + 1
    GRID_BEATS = 2 * GRID_ROWS
    SLOTS = 4 * LANES


@contextmanager
def lanes(count):
    """Runs the body of a with statement at `count` lanes, then goes back to the count before."""
    previous = LANES
    set_lanes(count)
    try:
        yield
    finally:
        set_lanes(previous)


set_lanes(16)

EMPTY = 0
NORMAL = 1
STRETCHED = 2

DEPTH_FRACTION = 8
SOURCE_FRACTION = 10

PLANE_BITS = 384


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed_limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Reciprocal

SEED = [(1 << 15) // (129 + 2 * index) for index in range(64)]


def recip(n):
    """Return (R, k) with R / 2**(15 + k) close to 1 / n."""
    if n < 1:
        raise ValueError(f"recip of {n}")
    k = n.bit_length()
    m = n << (16 - k) if k <= 16 else n >> (k - 16)
    seed = SEED[(m >> 9) & 63]
    correction = (1 << 24) - m * seed
    return (seed * correction) >> 15, k


# Vertex transform

@dataclass
class Vertex:
    valid: bool
    x16: int = 0
    y16: int = 0
    zq: int = 0


def transform_vertex(pose, sx, sy, d, near):
    """pose is 3 x 4 signed Q4.20 integers, d the unsigned 16-bit sample."""
    rows = []
    for r in range(3):
        c = pose[r][0] * sx + pose[r][1] * sy + pose[r][2]
        a = c * d + (pose[r][3] << 16)
        rows.append(a >> 20)
    x, y, w = rows

    if w < max(near, 1):
        return Vertex(False)

    r, k = recip(w)
    x16 = clamp((x * r) >> (k + 11), -65536, 65535)
    y16 = clamp((y * r) >> (k + 11), -65536, 65535)
    return Vertex(True, x16, y16, min(w, 65535))


# Triangle setup

@dataclass
class Plane:
    gx: int = 0
    gy: int = 0
    p00: int = 0


@dataclass
class Triangle:
    valid: bool = False
    first: bool = False
    stretched: bool = False
    edges: list = field(default_factory=lambda: [(0, 0, 0)] * 3)
    depth: Plane = field(default_factory=Plane)
    u: Plane = field(default_factory=Plane)
    v: Plane = field(default_factory=Plane)


PLANE_FORMATS = {
    DEPTH_FRACTION: (24, 28),
    SOURCE_FRACTION: (18, 22),
}


def edge_equations(points):
    """Edges 0, 1, 2 as (A, B, E00 >> 4), for points already in positive winding."""
    edges = []
    for a, b in ((1, 2), (2, 0), (0, 1)):
        xa, ya = points[a][0], points[a][1]
        xb, yb = points[b][0], points[b][1]
        coef_a = ya - yb
        coef_b = xb - xa
        coef_c = xa * yb - xb * ya
        top_left = coef_a > 0 or (coef_a == 0 and coef_b > 0)
        e00 = 8 * coef_a + 8 * coef_b + coef_c - (0 if top_left else 1)
        # Every step from pixel to pixel is a multiple of 16, so the bits below
        # 16 can never change the sign and the plane word leaves them out.
        edges.append((coef_a, coef_b, e00 >> 4))
    return edges


def attribute_plane(points, values, fraction, area_recip):
    gradient_bits, base_bits = PLANE_FORMATS[fraction]
    gradient_low, gradient_high = signed_limits(gradient_bits)
    base_low, base_high = signed_limits(base_bits)
    ra, ka = area_recip

    x0, y0 = points[0][0], points[0][1]
    dx1 = points[1][0] - x0
    dy1 = points[1][1] - y0
    dx2 = points[2][0] - x0
    dy2 = points[2][1] - y0
    a0, a1, a2 = values
    nx = (a1 - a0) * dy2 - (a2 - a0) * dy1
    ny = (a2 - a0) * dx1 - (a1 - a0) * dx2

    shift = ka + 11 - fraction
    gx = clamp((nx * ra) >> shift, gradient_low, gradient_high)
    gy = clamp((ny * ra) >> shift, gradient_low, gradient_high)
    p00 = (a0 << fraction) + ((gx * (8 - x0) + gy * (8 - y0)) >> 4)
    return Plane(gx, gy, clamp(p00, base_low, base_high))


def flat_plane(value, fraction):
    base_low, base_high = signed_limits(PLANE_FORMATS[fraction][1])
    return Plane(0, 0, clamp(value << fraction, base_low, base_high))


def setup_triangle(points, ratio):
    """points: three (px, py, zq, ru, rv), tile-relative, in slot order."""
    points = list(points)
    (x0, y0), (x1, y1), (x2, y2) = [(p[0], p[1]) for p in points]
    area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area2 == 0:
        return Triangle()
    if area2 < 0:
        points[1], points[2] = points[2], points[1]
        area2 = -area2

    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    last_centre = 16 * (LANES - 1) + 8
    if max(xs) < 8 or min(xs) > 248 or max(ys) < 8 or min(ys) > last_centre:
        return Triangle()

    depths = [p[2] for p in points]
    stretched = 16 * max(depths) > ratio * min(depths)
    area_recip = recip(area2)
    triangle = Triangle(valid=True, stretched=stretched, edges=edge_equations(points))
    triangle.depth = attribute_plane(points, depths, DEPTH_FRACTION, area_recip)

    if stretched:
        far = depths.index(max(depths))
        triangle.u = flat_plane(points[far][3], SOURCE_FRACTION)
        triangle.v = flat_plane(points[far][4], SOURCE_FRACTION)
    else:
        us = [p[3] for p in points]
        vs = [p[4] for p in points]
        triangle.u = attribute_plane(points, us, SOURCE_FRACTION, area_recip)
        triangle.v = attribute_plane(points, vs, SOURCE_FRACTION, area_recip)
    return triangle


CELL_HALVES = (
    ((0, 0), (1, 0), (0, 1)),
    ((1, 0), (1, 1), (0, 1)),
)


def tile_vertices(pose, grid, wx, wy, near):
    """grid[j][i] = d(i, j). Returns rows of (Vertex, ru, rv)."""
    rows = []
    for j in range(GRID_ROWS):
        row = []
        for i in range(GRID_COLUMNS):
            sx = 8 * ((wx >> 3) + i)
            sy = 8 * ((wy >> 3) + j)
            vertex = transform_vertex(pose, sx, sy, grid[j][i], near)
            row.append((vertex, sx - wx, sy - wy))
        rows.append(row)
    return rows


def setup_tile(vertices, tile_x, tile_y, ratio):
    triangles = [Triangle() for _ in range(SLOTS)]
    for cj in range(CELL_ROWS):
        for ci in range(CELL_COLUMNS):
            for half, corners in enumerate(CELL_HALVES):
                slot = 2 * (CELL_COLUMNS * cj + ci) + half
                corner_vertices = [vertices[cj + dj][ci + di] for di, dj in corners]
                if not all(vertex.valid for vertex, _, _ in corner_vertices):
                    continue
                points = [
                    (clamp(vertex.x16 - 16 * tile_x, -32768, 32767),
                     clamp(vertex.y16 - 16 * tile_y, -32768, 32767),
                     vertex.zq, ru, rv)
                    for vertex, ru, rv in corner_vertices
                ]
                triangles[slot] = setup_triangle(points, ratio)
    triangles[0].first = True
    return triangles


# Plane bus

def _plane_fields():
    fields = [("valid", 0, 1, False), ("first", 1, 1, False), ("stretched", 2, 1, False)]
    for edge in range(3):
        base = 3 + 63 * edge
        fields += [
            (f"a{edge}", base, 17, True),
            (f"b{edge}", base + 17, 17, True),
            (f"e{edge}", base + 34, 29, True),
        ]
    fields += [
        ("depth_gx", 192, 24, True), ("depth_gy", 216, 24, True), ("depth_p00", 240, 28, True),
        ("u_gx", 268, 18, True), ("u_gy", 286, 18, True), ("u_p00", 304, 22, True),
        ("v_gx", 326, 18, True), ("v_gy", 344, 18, True), ("v_p00", 362, 22, True),
    ]
    return fields


PLANE_FIELDS = _plane_fields()


def _field_values(triangle):
    values = {
        "valid": int(triangle.valid),
        "first": int(triangle.first),
        "stretched": int(triangle.stretched),
    }
    for edge, (coef_a, coef_b, e00_high) in enumerate(triangle.edges):
        values[f"a{edge}"] = coef_a
        values[f"b{edge}"] = coef_b
        values[f"e{edge}"] = e00_high
    for name in ("depth", "u", "v"):
        plane = getattr(triangle, name)
        values[f"{name}_gx"] = plane.gx
        values[f"{name}_gy"] = plane.gy
        values[f"{name}_p00"] = plane.p00
    return values


def pack_plane(triangle):
    values = _field_values(triangle)
    word = 0
    for name, lsb, width, signed in PLANE_FIELDS:
        value = values[name]
        low, high = signed_limits(width) if signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ValueError(f"plane field {name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def unpack_plane(word):
    values = {}
    for name, lsb, width, signed in PLANE_FIELDS:
        raw = (word >> lsb) & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
    return Triangle(
        valid=bool(values["valid"]),
        first=bool(values["first"]),
        stretched=bool(values["stretched"]),
        edges=[(values[f"a{e}"], values[f"b{e}"], values[f"e{e}"]) for e in range(3)],
        depth=Plane(values["depth_gx"], values["depth_gy"], values["depth_p00"]),
        u=Plane(values["u_gx"], values["u_gy"], values["u_p00"]),
        v=Plane(values["v_gx"], values["v_gy"], values["v_p00"]),
    )


# Raster lanes

@dataclass
class Pixel:
    state: int = EMPTY
    z: int = 0
    u: int = 0
    v: int = 0


def raster_row(triangles, row):
    """Depth-test one tile's triangles over row `row`; returns 16 Pixels."""
    pixels = [Pixel() for _ in range(TILE_WIDTH)]
    for triangle in triangles:
        if triangle.first:
            pixels = [Pixel() for _ in range(TILE_WIDTH)]
        if not triangle.valid:
            continue

        row_edges = [(coef_a, e00_high + coef_b * row) for coef_a, coef_b, e00_high in triangle.edges]
        depth, u_plane, v_plane = triangle.depth, triangle.u, triangle.v
        for x in range(TILE_WIDTH):
            if any(base + coef_a * x < 0 for coef_a, base in row_edges):
                continue
            z = clamp((depth.p00 + depth.gx * x + depth.gy * row) >> 8, 0, 65535)
            u = clamp((u_plane.p00 + u_plane.gx * x + u_plane.gy * row) >> 4, 0, 2047)
            v = clamp((v_plane.p00 + v_plane.gx * x + v_plane.gy * row) >> 4, 0, 128 * LANES - 1)

            pixel = pixels[x]
            if pixel.state == EMPTY:
                passes = True
            elif triangle.stretched:
                passes = False
            elif pixel.state == STRETCHED:
                passes = True
            else:
                passes = z < pixel.z
            if passes:
                pixels[x] = Pixel(STRETCHED if triangle.stretched else NORMAL, z, u, v)
    return pixels


def raster_tile(triangles):
    return [raster_row(triangles, row) for row in range(LANES)]


# Texel store and blend

def texel_beat_texels(beat):
    """The four texels of a quad beat: (a, b) -> RGB10."""
    return {
        (0, 0): beat & 0x3FFFFFFF,
        (1, 0): (beat >> 32) & 0x3FFFFFFF,
        (0, 1): (beat >> 64) & 0x3FFFFFFF,
        (1, 1): (beat >> 96) & 0x3FFFFFFF,
    }


def decode_window(beats):
    """Window texels as window[ty][tx] from WINDOW_BEATS quad beats."""
    if len(beats) != WINDOW_BEATS:
        raise ValueError(f"window of {len(beats)} beats")
    window = [[0] * WINDOW_WIDTH for _ in range(WINDOW_HEIGHT)]
    for index, beat in enumerate(beats):
        qx = index % 16
        qy = index // 16
        for (a, b), texel in texel_beat_texels(beat).items():
            window[2 * qy + b][2 * qx + a] = texel
    return window


def blend(window, state, u, v):
    if state == EMPTY:
        return 1 << 31

    tx0 = u >> 6
    fx = u & 63
    tx1 = min(tx0 + 1, WINDOW_WIDTH - 1)
    ty0 = v >> 6
    fy = v & 63
    ty1 = min(ty0 + 1, WINDOW_HEIGHT - 1)
    t00 = window[ty0][tx0]
    t10 = window[ty0][tx1]
    t01 = window[ty1][tx0]
    t11 = window[ty1][tx1]

    colour = 0
    for shift in (20, 10, 0):
        c00, c10, c01, c11 = [(t >> shift) & 1023 for t in (t00, t10, t01, t11)]
        top = c00 * (64 - fx) + c10 * fx
        bottom = c01 * (64 - fx) + c11 * fx
        colour |= ((top * (64 - fy) + bottom * fy + 2048) >> 12) << shift

    return colour | ((state == STRETCHED) << 30)


# Depth stream

@dataclass
class Tile:
    tile_x: int
    tile_y: int
    wx: int
    wy: int
    last: bool
    grid: list


@dataclass
class Frame:
    pose: list
    tiles: list


def decode_pose(beats):
    entries = []
    for beat in beats:
        entries.append(to_signed(beat, 24))
        entries.append(to_signed(beat >> 32, 24))
    return [entries[4 * r:4 * r + 4] for r in range(3)]


def decode_tile(beats):
    descriptor = beats[0]
    grid = []
    for j in range(GRID_ROWS):
        low, high = beats[1 + 2 * j], beats[2 + 2 * j]
        samples = [(low >> (16 * i)) & 0xFFFF for i in range(4)]
        samples += [high & 0xFFFF, (high >> 16) & 0xFFFF]
        grid.append(samples)
    return Tile(
        tile_x=descriptor & 0xFFF,
        tile_y=(descriptor >> 12) & 0xFFF,
        wx=(descriptor >> 24) & 0xFFF,
        wy=(descriptor >> 36) & 0xFFF,
        last=bool((descriptor >> 48) & 1),
        grid=grid,
    )


def parse_depth_stream(beats):
    frames = []
    position = 0
    while position < len(beats):
        if position + HEADER_BEATS > len(beats):
            raise ValueError("depth stream ends inside a frame header")
        frame = Frame(decode_pose(beats[position:position + HEADER_BEATS]), [])
        position += HEADER_BEATS
        while True:
            if position + 1 + GRID_BEATS > len(beats):
                raise ValueError("depth stream ends inside a frame")
            tile = decode_tile(beats[position:position + 1 + GRID_BEATS])
            frame.tiles.append(tile)
            position += 1 + GRID_BEATS
            if tile.last:
                break
        frames.append(frame)
    return frames


# Whole block

def tile_triangles(pose, tile, ratio, near):
    vertices = tile_vertices(pose, tile.grid, tile.wx, tile.wy, near)
    return setup_tile(vertices, tile.tile_x, tile.tile_y, ratio)


def tile_pixels(pose, tile, window, ratio, near):
    rows = raster_tile(tile_triangles(pose, tile, ratio, near))
    return [blend(window, pixel.state, pixel.u, pixel.v) for row in rows for pixel in row]


def run(depth_beats, texel_beats, ratio, near):
    """Pixel stream words for the given depth and texel beats and configuration."""
    pixels = []
    window_index = 0
    for frame in parse_depth_stream(depth_beats):
        for tile in frame.tiles:
            start = window_index * WINDOW_BEATS
            if start + WINDOW_BEATS > len(texel_beats):
                raise ValueError("texel stream ends before the last window")
            window = decode_window(texel_beats[start:start + WINDOW_BEATS])
            pixels += tile_pixels(frame.pose, tile, window, ratio, near)
            window_index += 1
    if window_index * WINDOW_BEATS != len(texel_beats):
        raise ValueError("texel stream has beats past the last window")
    return pixels


# Stream encoding

def encode_pose(pose):
    entries = [pose[r][c] for r in range(3) for c in range(4)]
    for entry in entries:
        if not -(1 << 23) <= entry < (1 << 23):
            raise ValueError(f"pose entry {entry} does not fit Q4.20")
    return [
        (entries[2 * b] & 0xFFFFFF) | ((entries[2 * b + 1] & 0xFFFFFF) << 32)
        for b in range(HEADER_BEATS)
    ]


def encode_tile(tile):
    for value in (tile.tile_x, tile.tile_y, tile.wx, tile.wy):
        if not 0 <= value < 4096:
            raise ValueError(f"descriptor field {value} does not fit 12 bits")
    beats = [tile.tile_x | (tile.tile_y << 12) | (tile.wx << 24) | (tile.wy << 36)
             | (int(tile.last) << 48)]
    for samples in tile.grid:
        beats.append(samples[0] | (samples[1] << 16) | (samples[2] << 32) | (samples[3] << 48))
        beats.append(samples[4] | (samples[5] << 16))
    return beats


def encode_window(window, filler=None):
    """Quad beats of window[ty][tx]; filler(k) gives the ignored bits of beat k."""
    beats = []
    for index in range(WINDOW_BEATS):
        qx = index % 16
        qy = index // 16
        beat = 0
        for lane, (a, b) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            beat |= (window[2 * qy + b][2 * qx + a] & 0x3FFFFFFF) << (32 * lane)
        if filler is not None:
            beat |= filler(index) & ((0b11 << 30) | (0b11 << 62) | (0b11 << 94) | (0b11 << 126))
        beats.append(beat)
    return beats
