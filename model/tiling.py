"""Tile and pass planning, border passes and output order"""

from dataclasses import dataclass, field

import pixel

HALF_WORDS = 64
STATUS_BORDER_PASS = 1 << 9
STATUS_CLAMPED = 1 << 11
STATUS_STICKY_ERRORS = 0x1F00
STATUS_SOURCE_ERROR = 1 << 13


@dataclass(frozen=True)
class Window:
    x0: int
    qy0: int
    w: int
    h: int

    @property
    def fits(self):
        return self.w <= 63 and self.h <= 63 and self.w * ((self.h + 1) // 2) <= HALF_WORDS

    @property
    def treq(self):
        return self.x0 // 2, self.qy0, self.w, self.h

    @property
    def pixels(self):
        return 8 * self.w * 2 * self.h

    def contains(self, tx, ty):
        return (self.x0 <= tx < self.x0 + 8 * self.w
                and 2 * self.qy0 <= ty < 2 * (self.qy0 + self.h))

    @property
    def beats(self):
        """Source beats of the window as (row, beat column), in fetch order."""
        return [(2 * qy + odd, self.x0 // 8 + b) for qy in range(self.qy0, self.qy0 + self.h)
                for odd in (0, 1) for b in range(self.w)]


@dataclass
class Camera:
    width: int
    height: int
    cfa: int
    tile: int
    mesh: list
    src_base: int
    src_stride: int
    border: int = 0
    # error beats as {(row, beat column): rresp}, and a BORDER write that
    # error beats see from pass `rewrite[0]` on, as (pass, value)
    errors: dict = field(default_factory=dict)
    rewrite: tuple = None


@dataclass
class Pass:
    tile: int
    x_start: int
    x_end: int
    y_start: int
    y_end: int
    window: Window
    split: bool
    border: bool


def tile_columns(width, tile):
    step = 16 * (tile + 1)
    return [(x, min(x + step, width)) for x in range(0, width, step)]


def plan_box(nodes, width, height):
    xs = [n[0] for n in nodes]
    ys = [n[1] for n in nodes]
    xlo = (min(xs) >> 4) - 1
    xhi = (max(xs) >> 4) + 2
    ylo = (min(ys) >> 4) - 1
    yhi = (max(ys) >> 4) + 2
    xlo = min(max(xlo, 0), width - 1)
    xhi = min(max(xhi, 0), width - 1)
    ylo = min(max(ylo, 0), height - 1)
    yhi = min(max(yhi, 0), height - 1)

    x0 = xlo & ~7
    w = (xhi >> 3) - (x0 >> 3) + 1
    qy0 = (ylo >> 2) * 2
    h = (yhi >> 1) - qy0 + 1
    return Window(x0, qy0, w, h)


def plan_frame(mesh, width, height, tile):
    """Every pass of a frame in output order."""
    passes = []
    columns = tile_columns(width, tile)
    index = 0
    for j in range(height // 16):
        y = 16 * j
        for x_start, x_end in columns:
            upper = mesh[j][x_start // 16:x_end // 16 + 1]
            lower = mesh[j + 1][x_start // 16:x_end // 16 + 1]
            whole = plan_box(upper + lower, width, height)
            if whole.fits:
                passes.append(Pass(index, x_start, x_end, y, y + 16, whole, False, False))
            else:
                middle = [((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1) for a, b in zip(upper, lower)]
                first = plan_box(upper + middle, width, height)
                second = plan_box(middle + lower, width, height)
                passes.append(Pass(index, x_start, x_end, y, y + 8, first, True, not first.fits))
                passes.append(Pass(index, x_start, x_end, y + 8, y + 16, second, True, not second.fits))
            index += 1
    return passes


def transfer_word(left, right, sof, eot):
    return (sof << 25) | (eot << 24) | ((right & 0xFFF) << 12) | (left & 0xFFF)


@dataclass
class FrameResult:
    transfers: list
    passes: list
    status: int
    clamped_in_border: bool
    image: list
    taps: list
    error_fetches: int = 0


def source_view(source, errors, value):
    """The source as a pass sees it, with every pixel of an error beat at value."""
    view = [row[:] for row in source]
    for y, beat in errors:
        view[y][8 * beat:8 * beat + 8] = [value & 0xFFF] * 8
    return view


def error_borders(passes, border, rewrite=None):
    """BORDER value that each pass's error beats take."""
    values = [border] * len(passes)
    if rewrite is not None:
        first, value = rewrite
        values[first:] = [value] * (len(passes) - first)
    return values


def run_frame(mesh, source, width, height, cfa, tile, border, errors=(), rewrite=None):
    """Output transfers, passes and sticky status of one frame.

    The pixels of an error beat read as BORDER in every pass whose window
    fetches the beat, with the value that stands when the beat leaves the
    return buffer's R slice. Border passes keep the frame's own value.
    """
    image, taps, clamped = pixel.render(mesh, source, cfa, width, height)
    passes = plan_frame(mesh, width, height, tile)

    status = 0
    error_fetches = 0
    if errors:
        views = {}
        for p, value in zip(passes, error_borders(passes, border, rewrite)):
            if p.border:
                continue
            hits = [beat for beat in p.window.beats if beat in errors]
            if not hits:
                continue
            error_fetches += len(hits)
            status |= STATUS_SOURCE_ERROR
            if value not in views:
                views[value] = pixel.render(mesh, source_view(source, errors, value), cfa, width, height)[0]
            for y in range(p.y_start, p.y_end):
                image[y][p.x_start:p.x_end] = views[value][y][p.x_start:p.x_end]

    clamped_in_border = False
    for p in passes:
        hit = any(clamped[y][x] for y in range(p.y_start, p.y_end)
                  for x in range(p.x_start, p.x_end))
        if p.border:
            status |= STATUS_BORDER_PASS
            clamped_in_border |= hit
            for y in range(p.y_start, p.y_end):
                for x in range(p.x_start, p.x_end):
                    image[y][x] = border & 0xFFF
        elif hit:
            status |= STATUS_CLAMPED

    transfers = []
    tiles = {}
    for p in passes:
        tiles.setdefault(p.tile, []).append(p)
    for index in sorted(tiles):
        group = tiles[index]
        x_start, x_end = group[0].x_start, group[0].x_end
        y_start, y_end = group[0].y_start, group[-1].y_end
        for y in range(y_start, y_end):
            for x in range(x_start, x_end, 2):
                sof = int(not transfers)
                eot = int(y == y_end - 1 and x == x_end - 2)
                transfers.append(transfer_word(image[y][x], image[y][x + 1], sof, eot))

    return FrameResult(transfers, passes, status, clamped_in_border, image, taps, error_fetches)
