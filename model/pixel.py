"""Bit-exact pixel path: mesh interpolation, clamp, kernels"""

RED_SITE = {0: (0, 0), 1: (1, 0), 2: (0, 1), 3: (1, 1)}


def node_word(x_q4, y_q4):
    return ((y_q4 & 0xFFFF) << 16) | (x_q4 & 0xFFFF)


def interpolate(n00, n10, n01, n11, fx, fy):
    a0 = (16 - fy) * n00 + fy * n01
    a1 = (16 - fy) * n10 + fy * n11
    return (16 - fx) * a0 + fx * a1


def position(mesh, x, y):
    """Unclamped source position of output pixel (x, y), Q12.12."""
    i = x >> 4
    j = y >> 4
    fx = x - 16 * i
    fy = y - 16 * j
    row0 = mesh[j]
    row1 = mesh[j + 1]
    sx = interpolate(row0[i][0], row0[i + 1][0], row1[i][0], row1[i + 1][0], fx, fy)
    sy = interpolate(row0[i][1], row0[i + 1][1], row1[i][1], row1[i + 1][1], fx, fy)
    return sx, sy


def clamp(sx, sy, width, height):
    """Clamp a position into the frame. Returns (sx, sy, clamped)."""
    xmax = (width - 1) * 4096
    ymax = (height - 1) * 4096
    cx = min(max(sx, 0), xmax)
    cy = min(max(sy, 0), ymax)
    return cx, cy, (cx != sx or cy != sy)


def colour(x, y, cfa):
    rx, ry = RED_SITE[cfa]
    px = x & 1
    py = y & 1
    if px == rx and py == ry:
        return "red"
    if px != rx and py != ry:
        return "blue"
    return "green"


def fold(c, size):
    """Tap coordinate outside the frame moved one step of its lattice back in."""
    if c < 0:
        return c + 2
    if c > size - 1:
        return c - 2
    return c


def taps(sx, sy, x, y, cfa):
    """Four (tx, ty, weight) of output pixel (x, y) at (sx, sy), before folding."""
    rx, ry = RED_SITE[cfa]
    kind = colour(x, y, cfa)

    if kind == "green":
        g = 1 - ((rx + ry) & 1)
        s = sx + sy - 4096 * g
        t = sx - sy - 4096 * g
        s0 = s >> 13
        t0 = t >> 13
        fs = (s >> 7) & 63
        ft = (t >> 7) & 63
        bx = s0 + t0 + g
        by = s0 - t0
        raw = ((bx, by, (64 - fs) * (64 - ft)),
               (bx + 1, by + 1, fs * (64 - ft)),
               (bx + 1, by - 1, (64 - fs) * ft),
               (bx + 2, by, fs * ft))
    else:
        if kind == "red":
            cx, cy = rx, ry
        else:
            cx, cy = 1 - rx, 1 - ry
        u = sx - 4096 * cx
        v = sy - 4096 * cy
        m = u >> 13
        n = v >> 13
        fu = (u >> 7) & 63
        fv = (v >> 7) & 63
        left = 2 * m + cx
        top = 2 * n + cy
        raw = ((left, top, (64 - fu) * (64 - fv)),
               (left + 2, top, fu * (64 - fv)),
               (left, top + 2, (64 - fu) * fv),
               (left + 2, top + 2, fu * fv))
    return raw


def kernel(sx, sy, x, y, cfa, width, height):
    """Taps of output pixel (x, y) at clamped position (sx, sy).

    Returns four (tx, ty, weight) with tx, ty folded into the frame. The
    weights sum to 4096.
    """
    return tuple((fold(tx, width), fold(ty, height), w) for tx, ty, w in taps(sx, sy, x, y, cfa))


def filter_taps(source, folded):
    total = 2048
    for tx, ty, w in folded:
        total += w * (source[ty][tx] & 0xFFF)
    return total >> 12


def bank_of(tx, ty):
    return (((ty >> 1) & 1) << 1) | ((tx >> 1) & 1)


def pixel(mesh, source, x, y, cfa, width, height):
    """Value, taps and clamp flag of output pixel (x, y)."""
    sx, sy = position(mesh, x, y)
    sx, sy, clamped = clamp(sx, sy, width, height)
    folded = kernel(sx, sy, x, y, cfa, width, height)
    return filter_taps(source, folded), folded, clamped


def render(mesh, source, cfa, width, height):
    """Corrected frame without border substitution.

    Returns (image, taps, clamped) where taps[y][x] holds the folded taps
    and clamped[y][x] whether the position of (x, y) was clamped.
    """
    image = []
    tap_rows = []
    clamp_rows = []
    for y in range(height):
        values = []
        taps_row = []
        flags = []
        for x in range(width):
            value, folded, clamped = pixel(mesh, source, x, y, cfa, width, height)
            values.append(value)
            taps_row.append(folded)
            flags.append(clamped)
        image.append(values)
        tap_rows.append(taps_row)
        clamp_rows.append(flags)
    return image, tap_rows, clamp_rows
