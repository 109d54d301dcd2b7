"""Checks of the reference model against the arithmetic it must follow."""

import dataclasses
import filecmp
import random
import sys
import tempfile
from collections import Counter
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import rpu_model as rpu

IDENTITY = [[1 << 20, 0, 0, 0], [0, 1 << 20, 0, 0], [0, 0, 1 << 20, 0]]


def test_recip_hand_values():
    # n = 3: m = 49152, seed index 32, seed 169, t = 8470528
    assert rpu.recip(3) == (43686, 2)
    assert rpu.recip(1) == (65532, 1)
    assert rpu.recip(1 << 30) == (65532, 31)


def test_recip_against_division():
    # Without dropped bits the Newton step never overshoots, and it is within 2^-12 of 1/n.
    for n in range(1, 1 << 16):
        r, k = rpu.recip(n)
        exact = 1 << (15 + k)
        assert r * n <= exact, n
        assert (exact - r * n) << 12 <= exact, n

    # Dropped low bits can push it past 1/n, by less than one part in 2^15.
    generator = random.Random(7)
    for _ in range(20000):
        n = generator.randrange(1 << 16, 1 << 35)
        r, k = rpu.recip(n)
        exact = 1 << (15 + k)
        assert abs(exact - r * n) << 12 <= exact, n
        assert (r * n - exact) << 15 <= exact, n


def test_identity_pose_keeps_source_positions():
    # The reciprocal rounds down, so a vertex lands at most one sixteenth of a pixel early.
    for d in (256, 1000, 32768, 40000, 65535):
        for sy in range(0, 256, 8):
            for sx in range(0, 256, 8):
                vertex = rpu.transform_vertex(IDENTITY, sx, sy, d, 256)
                assert vertex.valid
                assert vertex.zq == d
                assert 16 * sx - 1 <= vertex.x16 <= 16 * sx
                assert 16 * sy - 1 <= vertex.y16 <= 16 * sy

    assert not rpu.transform_vertex(IDENTITY, 8, 8, 255, 256).valid
    assert rpu.transform_vertex(IDENTITY, 8, 8, 1, 0).valid


def test_identity_pose_samples_under_each_pixel():
    # The early vertices move the sampled point 1/16 texel right and down (4 in 5.6).
    for lanes in rpu.LANE_COUNTS:
        with rpu.lanes(lanes):
            tile = rpu.Tile(tile_x=32, tile_y=16, wx=21, wy=13, last=True,
                            grid=[[30000] * rpu.GRID_COLUMNS for _ in range(rpu.GRID_ROWS)])
            rows = rpu.raster_tile(rpu.tile_triangles(IDENTITY, tile, 0x20, 0x100))
            assert len(rows) == lanes
            for y, row in enumerate(rows):
                for x, pixel in enumerate(row):
                    assert pixel.state == rpu.NORMAL
                    expected_u = 64 * (tile.tile_x + x - tile.wx) + 32 + 4
                    expected_v = 64 * (tile.tile_y + y - tile.wy) + 32 + 4
                    assert abs(pixel.u - expected_u) <= 1, (lanes, x, y, pixel)
                    assert abs(pixel.v - expected_v) <= 1, (lanes, x, y, pixel)
                    assert pixel.z == 30000


def test_v_clamps_at_window_bottom():
    # Rows that sample below the window keep v = 128 L - 1, the end of its last texel row.
    # The grid ends a few rows further down, and the rows past it are holes.
    for lanes in rpu.LANE_COUNTS:
        with rpu.lanes(lanes):
            tile = rpu.Tile(tile_x=32, tile_y=48, wx=24, wy=48 + 4 - 2 * lanes, last=True,
                            grid=[[30000] * rpu.GRID_COLUMNS for _ in range(rpu.GRID_ROWS)])
            rows = rpu.raster_tile(rpu.tile_triangles(IDENTITY, tile, 0x20, 0x100))
            clamped = 0
            for y, row in enumerate(rows):
                for pixel in row:
                    assert pixel.state == rpu.NORMAL or y >= 8, (lanes, y, pixel)
                    if pixel.state == rpu.NORMAL:
                        assert (pixel.v == 128 * lanes - 1) == (y >= 4), (lanes, y, pixel)
                        clamped += y >= 4
            assert clamped >= 4 * rpu.TILE_WIDTH, lanes
    assert rpu.LANES == 16


def coverage(points_list):
    """Per pixel, how many of the triangles cover its centre."""
    counts = [[0] * rpu.TILE_WIDTH for _ in range(rpu.LANES)]
    for points in points_list:
        triangle = rpu.setup_triangle([p + (30000, 0, 0) for p in points], 0x20)
        triangle.first = True
        for y, row in enumerate(rpu.raster_tile([triangle])):
            for x, pixel in enumerate(row):
                counts[y][x] += pixel.state != rpu.EMPTY
    return counts


def test_top_left_rule_on_shared_diagonal():
    a, b, c, d = (8, 8), (200, 8), (8, 200), (200, 200)
    for split in ([(a, b, c), (b, d, c)], [(a, c, b), (b, c, d)]):
        counts = coverage(split)
        for y in range(rpu.LANES):
            for x in range(rpu.TILE_WIDTH):
                assert counts[y][x] == (1 if x < 12 and y < 12 else 0), (x, y)


def test_top_left_rule_on_random_shared_edges():
    generator = random.Random(11)
    on_edge = 0
    for _ in range(300):
        point = lambda: (8 * generator.randrange(-4, 36), 8 * generator.randrange(-4, 36))
        a, b, c, d = point(), point(), point(), point()
        side = lambda p: (b[0] - a[0]) * (p[1] - a[1]) - (b[1] - a[1]) * (p[0] - a[0])
        if a == b or side(c) * side(d) >= 0:
            continue
        counts = coverage([(a, b, c), (b, a, d)])
        for y in range(rpu.LANES):
            for x in range(rpu.TILE_WIDTH):
                centre = (16 * x + 8, 16 * y + 8)
                assert counts[y][x] <= 1, (a, b, c, d, x, y)
                between = min(a[0], b[0]) < centre[0] < max(a[0], b[0]) or \
                    min(a[1], b[1]) < centre[1] < max(a[1], b[1])
                if side(centre) == 0 and between:
                    assert counts[y][x] == 1, (a, b, c, d, x, y)
                    on_edge += 1
    assert on_edge > 20


def test_blend_rounds_half_up():
    window = [[0] * rpu.WINDOW_WIDTH for _ in range(rpu.WINDOW_HEIGHT)]
    window[3][5] = 1 | (3 << 10) | (1023 << 20)

    # exactly one half: 64 * 32 = 2048
    assert rpu.blend(window, rpu.NORMAL, 5 * 64, 3 * 64 + 32) == 1 | (2 << 10) | (512 << 20)
    # a quarter rounds down
    assert rpu.blend(window, rpu.NORMAL, 5 * 64 + 32, 3 * 64 + 32) == 0 | (1 << 10) | (256 << 20)
    assert rpu.blend(window, rpu.STRETCHED, 5 * 64, 3 * 64) == window[3][5] | (1 << 30)
    assert rpu.blend(window, rpu.EMPTY, 5 * 64, 3 * 64) == 1 << 31


def test_blend_against_exact_weights():
    generator = random.Random(5)
    window = [[generator.randrange(1 << 30) for _ in range(rpu.WINDOW_WIDTH)]
              for _ in range(rpu.WINDOW_HEIGHT)]
    for _ in range(3000):
        u = generator.randrange(2048)
        v = generator.randrange(2048)
        word = rpu.blend(window, rpu.NORMAL, u, v)
        tx, ty = u >> 6, v >> 6
        fx, fy = Fraction(u & 63, 64), Fraction(v & 63, 64)
        tx1, ty1 = min(tx + 1, 31), min(ty + 1, 31)
        for shift in (0, 10, 20):
            channel = lambda t: (t >> shift) & 1023
            exact = ((1 - fx) * (1 - fy) * channel(window[ty][tx])
                     + fx * (1 - fy) * channel(window[ty][tx1])
                     + (1 - fx) * fy * channel(window[ty1][tx])
                     + fx * fy * channel(window[ty1][tx1]))
            assert (word >> shift) & 1023 == int(exact + Fraction(1, 2)), (u, v, shift)


def test_plane_word_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        points = [(generator.randrange(-300, 600), generator.randrange(-300, 600),
                   generator.randrange(256, 65536), generator.randrange(-7, 41),
                   generator.randrange(-7, 41)) for _ in range(3)]
        triangle = rpu.setup_triangle(points, generator.randrange(256))
        word = rpu.pack_plane(triangle)
        assert word < 1 << rpu.PLANE_BITS
        assert rpu.unpack_plane(word) == triangle


def test_edge_field_keeps_coverage():
    # The lane sees only E00 >> 4, so its coverage must match the full edge values
    # E00 + 16 A x + 16 B y, out to the clamp of the tile-relative positions.
    generator = random.Random(17)
    checked = 0
    for _ in range(400):
        span = generator.choice((300, 2000, 32768))
        points = [(generator.randrange(-span, span), generator.randrange(-span, span)) for _ in range(3)]
        triangle = rpu.setup_triangle([p + (30000, 0, 0) for p in points], 0x20)
        if not triangle.valid:
            continue
        rpu.pack_plane(triangle)
        triangle.first = True

        (x0, y0), (x1, y1), (x2, y2) = points
        if (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0) < 0:
            points[1], points[2] = points[2], points[1]
        edges = []
        for a, b in ((1, 2), (2, 0), (0, 1)):
            (xa, ya), (xb, yb) = points[a], points[b]
            coef_a, coef_b = ya - yb, xb - xa
            top_left = coef_a > 0 or (coef_a == 0 and coef_b > 0)
            e00 = 8 * coef_a + 8 * coef_b + xa * yb - xb * ya - (0 if top_left else 1)
            edges.append((coef_a, coef_b, e00))

        for y, row in enumerate(rpu.raster_tile([triangle])):
            for x, pixel in enumerate(row):
                inside = all(e00 + 16 * coef_a * x + 16 * coef_b * y >= 0 for coef_a, coef_b, e00 in edges)
                assert (pixel.state != rpu.EMPTY) == inside, (points, x, y)
                checked += inside
    assert checked > 10000


def test_stream_round_trip():
    tile = rpu.Tile(48, 32, 37, 29, True, [[(7 * i + 13 * j) * 401 for i in range(6)] for j in range(6)])
    pose = gen_cases.pose_delta(angle=-0.03, shift=(1.25, -0.5), parallax=(1.5, 0.25), yaw=0.0001)
    frames = rpu.parse_depth_stream(rpu.encode_pose(pose) + rpu.encode_tile(tile))
    assert len(frames) == 1
    assert frames[0].pose == pose
    assert frames[0].tiles == [tile]

    window = [[random.Random(tx * 97 + ty).getrandbits(30) for tx in range(32)] for ty in range(32)]
    beats = rpu.encode_window(window, lambda index: (1 << 128) - 1)
    assert rpu.decode_window(beats) == window


def read_top_case(name):
    folder = gen_cases.ROOT / "tests" / "cases" / name
    values = {}
    for stem in ("depth", "config"):
        lines = (folder / f"{stem}.hex").read_text().split("\n")[1:]
        values[stem] = [int(line, 16) for line in lines if line]
    ratio, near = values["config"]
    return rpu.parse_depth_stream(values["depth"]), ratio, near


def depth_rule_events(triangles, row):
    """Replays one lane row, counting what each inside fragment met, per pixel evaluator (x mod 4).

    Returns the events and the slots that own a pixel at the end.
    """
    events = Counter()
    pixels = [rpu.Pixel() for _ in range(rpu.TILE_WIDTH)]
    owners = [None] * rpu.TILE_WIDTH
    for slot, triangle in enumerate(triangles):
        fragments = rpu.raster_row([dataclasses.replace(triangle, first=True)], row)
        if triangle.first:
            pixels = [rpu.Pixel() for _ in range(rpu.TILE_WIDTH)]
            owners = [None] * rpu.TILE_WIDTH
        for x, fragment in enumerate(fragments):
            if fragment.state == rpu.EMPTY:
                continue
            pixel = pixels[x]
            if pixel.state == rpu.EMPTY:
                passes = True
            elif triangle.stretched:
                passes = False
                events["stretched against filled", x % 4] += 1
            elif pixel.state == rpu.STRETCHED:
                passes = True
                events["normal over stretched", x % 4] += 1
            else:
                passes = fragment.z < pixel.z
                events["normal passes normal" if passes else "normal fails normal", x % 4] += 1
                if fragment.z == pixel.z:
                    events[f"tie at {'odd' if fragment.z % 2 else 'even'} depth", x % 4] += 1
                if abs(fragment.z - pixel.z) == 1:
                    events["depths one apart", x % 4] += 1
            if passes:
                pixels[x] = fragment
                owners[x] = slot
    assert pixels == rpu.raster_row(triangles, row)
    return events, {slot for slot in owners if slot is not None}


DEPTH_RULE_EVENTS = ("normal passes normal", "normal fails normal", "tie at even depth", "tie at odd depth",
                     "depths one apart", "normal over stretched", "stretched against filled")


def depth_rule_misses(name):
    frames, ratio, near = read_top_case(name)
    events = Counter()
    for frame in frames:
        for tile in frame.tiles:
            triangles = rpu.tile_triangles(frame.pose, tile, ratio, near)
            for row in range(rpu.LANES):
                row_events, _ = depth_rule_events(triangles, row)
                for (kind, evaluator), count in row_events.items():
                    events[kind, row, evaluator] += count
    return [(kind, row, evaluator) for kind in DEPTH_RULE_EVENTS for row in range(rpu.LANES)
            for evaluator in range(4) if not events[kind, row, evaluator]]


def seed_index(n):
    k = n.bit_length()
    m = n << (16 - k) if k <= 16 else n >> (k - 16)
    return (m >> 9) & 63


def test_overlap_case_meets_every_depth_rule():
    # Every lane, at each of its four pixel evaluators, sees each outcome of the depth rule
    misses = depth_rule_misses("overlap")
    assert not misses, misses[:8]


def test_overlap_case_uses_every_seed():
    # The depths of valid vertices, and the areas of normal triangles that still own a
    # pixel at the end of their tile, fall in every entry of the seed table.
    frames, ratio, near = read_top_case("overlap")
    depth_entries = set()
    area_entries = set()
    for frame in frames:
        for tile in frame.tiles:
            vertices = rpu.tile_vertices(frame.pose, tile.grid, tile.wx, tile.wy, near)
            depth_entries |= {seed_index(vertex.zq) for row in vertices for vertex, _, _ in row if vertex.valid}
            triangles = rpu.setup_tile(vertices, tile.tile_x, tile.tile_y, ratio)
            for row in range(rpu.LANES):
                _, owners = depth_rule_events(triangles, row)
                for slot in owners:
                    if not triangles[slot].stretched:
                        (a0, b0, _), (a1, b1, _), _ = triangles[slot].edges
                        area_entries.add(seed_index(a0 * b1 - a1 * b0))
    assert depth_entries == set(range(64)), sorted(set(range(64)) - depth_entries)
    assert area_entries == set(range(64)), sorted(set(range(64)) - area_entries)


def test_turns_case_needs_every_vertex_in_last_row_cull():
    # A triangle whose vertices 0 and 1 (in slot order) lie below the last pixel centre row
    # and vertex 2 at or above it is drawn. Taking it for one below the row, as a cull that
    # reads vertices 0 and 1 alone would, changes pixels, in a triangle of each half.
    frames, ratio, near = read_top_case("turns")
    last_centre = 16 * (rpu.LANES - 1) + 8
    halves = set()
    for frame in frames:
        for tile in frame.tiles:
            vertices = rpu.tile_vertices(frame.pose, tile.grid, tile.wx, tile.wy, near)
            triangles = rpu.setup_tile(vertices, tile.tile_x, tile.tile_y, ratio)
            pixels = rpu.raster_tile(triangles)
            for slot, triangle in enumerate(triangles):
                cell, half = divmod(slot, 2)
                cj, ci = divmod(cell, rpu.CELL_COLUMNS)
                if cj >= rpu.CELL_ROWS or not triangle.valid:
                    continue
                ys = [rpu.clamp(vertices[cj + dj][ci + di][0].y16 - 16 * tile.tile_y, -32768, 32767)
                      for di, dj in rpu.CELL_HALVES[half]]
                if min(ys[0], ys[1]) > last_centre >= ys[2]:
                    culled = list(triangles)
                    culled[slot] = rpu.Triangle(first=triangle.first)
                    if rpu.raster_tile(culled) != pixels:
                        halves.add(half)
    assert halves == {0, 1}, sorted(halves)


def test_uncommitted_ratio_shows_in_cfg_a():
    # The top bench writes RATIO 0x30 without a commit during a core reset, and tells the
    # committed set of cfg_a from it by the pixels
    folder = gen_cases.ROOT / "tests" / "cases" / "cfg_a"
    streams = {}
    for stem in ("depth", "texel", "pixels"):
        lines = (folder / f"{stem}.hex").read_text().split("\n")[1:]
        streams[stem] = [int(line, 16) for line in lines if line]
    assert rpu.run(streams["depth"], streams["texel"], 0x30, 0x100) != streams["pixels"]


def test_cases_are_current():
    cases = gen_cases.ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        written = set()
        for lanes, subfolder, name in gen_cases.case_jobs():
            gen_cases.write_case(Path(folder), lanes, subfolder, name)
        for case in Path(folder).rglob("*"):
            names = sorted(path.name for path in case.iterdir() if path.is_file()) if case.is_dir() else []
            if not names:
                continue
            relative = case.relative_to(folder)
            _, mismatch, errors = filecmp.cmpfiles(case, cases / relative, names, shallow=False)
            assert not mismatch and not errors, (str(relative), mismatch, errors)
            written.add(relative)
        assert Path("lanes12", "v_clamp") in written and Path("workload") in written


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
