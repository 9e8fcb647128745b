"""Self-check of the pixel model and the pass planner"""

import sys

import gen_cases
import lens
import pixel
import tiling


def identity_mesh(width, height, shift_x=0):
    return [[(16 * 16 * i + shift_x, 16 * 16 * j) for i in range(width // 16 + 1)]
            for j in range(height // 16 + 1)]


def identity_errors(mesh, width, height):
    """Pixels that an identity mesh fails to return unchanged, for every CFA phase."""
    source = gen_cases.source_words("selfcheck", 0, width, height)
    errors = []
    for cfa in range(4):
        image, _, _ = pixel.render(mesh, source, cfa, width, height)
        for y in range(height):
            for x in range(width):
                if image[y][x] != source[y][x] & 0xFFF:
                    errors.append(f"CFA {cfa} pixel ({x}, {y}) is {image[y][x]:#x}, "
                                  f"source {source[y][x] & 0xFFF:#x}")
    return errors


def window_errors(cam, shrink=0):
    """Taps outside their pass's window, or two words of one bank for one pixel."""
    errors = []
    for p in tiling.plan_frame(cam.mesh, cam.width, cam.height, cam.tile):
        if p.border:
            continue
        window = tiling.Window(p.window.x0, p.window.qy0, p.window.w - shrink, p.window.h)
        for y in range(p.y_start, p.y_end):
            for x in range(p.x_start, p.x_end):
                sx, sy = pixel.position(cam.mesh, x, y)
                sx, sy, _ = pixel.clamp(sx, sy, cam.width, cam.height)
                taps = pixel.kernel(sx, sy, x, y, cam.cfa, cam.width, cam.height)
                quads = {}
                for tx, ty, _ in taps:
                    if not window.contains(tx, ty):
                        errors.append(f"pixel ({x}, {y}) tap ({tx}, {ty}) outside {window}")
                    quad = (tx >> 1, ty >> 1)
                    if quads.setdefault(pixel.bank_of(tx, ty), quad) != quad:
                        errors.append(f"pixel ({x}, {y}) needs two quads of one bank")
                if sum(w for _, _, w in taps) != 4096:
                    errors.append(f"pixel ({x}, {y}) weights do not sum to 4096")
    return errors


def constant_errors(cam):
    flat = [[0x5000 | 0x7C3] * cam.width for _ in range(cam.height)]
    result = tiling.run_frame(cam.mesh, flat, cam.width, cam.height, cam.cfa, cam.tile, 0x7C3)
    return [f"transfer {n} is {word:#x}" for n, word in enumerate(result.transfers)
            if word & 0xFFFFFF != (0x7C3 << 12 | 0x7C3)]


def order_errors(cam):
    source = gen_cases.source_words("order", 0, cam.width, cam.height)
    result = tiling.run_frame(cam.mesh, source, cam.width, cam.height, cam.cfa, cam.tile, 0)
    words = result.transfers
    tiles = len(tiling.tile_columns(cam.width, cam.tile)) * cam.height // 16
    errors = []
    if len(words) != cam.width * cam.height // 2:
        errors.append(f"{len(words)} transfers")
    if [n for n, w in enumerate(words) if w >> 25 & 1] != [0]:
        errors.append("sof is not on the first transfer alone")
    if sum(w >> 24 & 1 for w in words) != tiles or not words[-1] >> 24 & 1:
        errors.append("eot count differs from the tile count")
    return errors


def source_error_errors(width, height, border=0x5A5, rewrite=(2, 0x3C3), seen=None):
    """Pixels of an identity frame with error beats that are not BORDER, or not the source elsewhere.

    seen gives the BORDER values that the check expects, in place of the
    ones that the frame is run with.
    """
    mesh = identity_mesh(width, height)
    source = gen_cases.source_words("selfcheck", 1, width, height)
    errors = {(y, beat): 1 + (y + beat) % 3 for y in range(height) for beat in range(width // 8)
              if (3 * y + beat) % 5 == 0}
    result = tiling.run_frame(mesh, source, width, height, 0, 0, border, errors, rewrite)
    values = tiling.error_borders(result.passes, *(seen or (border, rewrite)))
    problems = []
    if not result.status & tiling.STATUS_SOURCE_ERROR:
        problems.append("SOURCE_ERROR is not set")
    for p, value in zip(result.passes, values):
        for y in range(p.y_start, p.y_end):
            for x in range(p.x_start, p.x_end):
                wanted = value & 0xFFF if (y, x // 8) in errors else source[y][x] & 0xFFF
                if result.image[y][x] != wanted:
                    problems.append(f"pixel ({x}, {y}) of pass {p.tile} is {result.image[y][x]:#x}, "
                                    f"expected {wanted:#x}")
    return problems


def all_cameras():
    cameras = []
    for name, build in gen_cases.CASES.items():
        cams, _ = build()
        cameras += [(f"{name}/cam{index}", cam) for index, cam in enumerate(cams)]
    return cameras


def main():
    results = []

    def check(name, errors, expect_failure=False):
        failed = bool(errors) != expect_failure
        results.append(failed)
        verdict = "FAIL" if failed else "pass"
        note = " (wrong input, must be caught)" if expect_failure else ""
        print(f"{verdict} {name}{note}")
        if failed and errors:
            for text in errors[:5]:
                print(f"     {text}")

    for width, height in ((32, 32), (64, 32)):
        check(f"identity {width}x{height}", identity_errors(identity_mesh(width, height), width, height))
    check("identity shifted by 1/16 pixel",
          identity_errors(identity_mesh(32, 32, shift_x=1), 32, 32), expect_failure=True)

    check("error beats read as BORDER", source_error_errors(32, 32))
    check("error beats read as a BORDER of the wrong time",
          source_error_errors(32, 32, seen=(0x5A5, (3, 0x3C3))), expect_failure=True)

    cameras = all_cameras()
    for label, cam in cameras:
        check(f"windows {label}", window_errors(cam))
        check(f"constant source {label}", constant_errors(cam))
        check(f"output order {label}", order_errors(cam))
    crop = lens.crop_cameras()[0]
    check("windows one beat narrower", window_errors(crop, shrink=1), expect_failure=True)

    failed = sum(results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
