"""Fisheye lens model and the four 128 x 128 workload crops"""

import math
import sys
from dataclasses import dataclass

import pixel
import tiling

SENSOR_WIDTH = 1920
SENSOR_HEIGHT = 1280
CENTRE_X = 959.5
CENTRE_Y = 639.5
FISHEYE_FOCAL = 600.0
RECTILINEAR_FOCAL = 600.0
CROP = 128
CROP_TILE = 3
CROP_BASES = (0x0001_0000, 0x0002_0040, 0x0003_0000, 0x0004_00C0)
CROP_STRIDES = (256, 272, 256, 272)


@dataclass(frozen=True)
class Crop:
    name: str
    centre_x: float
    centre_y: float
    roll_degrees: float


CROPS = (
    Crop("centre", 1010.0, 610.0, 0.0),
    Crop("edge", 1600.0, 640.0, 0.0),
    Crop("corner", 1500.0, 1050.0, 0.0),
    Crop("roll", 700.0, 400.0, 3.0),
)


def source_point(u, v, roll_degrees):
    """Fisheye position of corrected-frame point (u, v), full-frame pixels."""
    dx = u - CENTRE_X
    dy = v - CENTRE_Y
    r_out = math.hypot(dx, dy)
    if r_out == 0.0:
        gain = FISHEYE_FOCAL / RECTILINEAR_FOCAL
    else:
        theta = math.atan(r_out / RECTILINEAR_FOCAL)
        gain = FISHEYE_FOCAL * theta / r_out
    sx = dx * gain
    sy = dy * gain
    roll = math.radians(roll_degrees)
    c, s = math.cos(roll), math.sin(roll)
    return CENTRE_X + c * sx - s * sy, CENTRE_Y + s * sx + c * sy


def corrected_point(crop, x, y):
    """Corrected-frame point of crop pixel (x, y)."""
    return crop.centre_x + x - CROP / 2, crop.centre_y + y - CROP / 2


def crop_point(crop, x, y):
    return source_point(*corrected_point(crop, x, y), crop.roll_degrees)


def local_scale(crop, x, y, step=0.5):
    """Largest stretch of the source map at crop pixel (x, y)."""
    ax, ay = crop_point(crop, x + step, y)
    bx, by = crop_point(crop, x - step, y)
    cx, cy = crop_point(crop, x, y + step)
    dx, dy = crop_point(crop, x, y - step)
    j11 = (ax - bx) / (2 * step)
    j21 = (ay - by) / (2 * step)
    j12 = (cx - dx) / (2 * step)
    j22 = (cy - dy) / (2 * step)
    # largest singular value of the Jacobian
    a = j11 * j11 + j21 * j21
    b = j11 * j12 + j21 * j22
    d = j12 * j12 + j22 * j22
    return math.sqrt((a + d) / 2 + math.sqrt(((a - d) / 2) ** 2 + b * b))


def source_origin(crop):
    """Integer origin that centres the crop's pixel positions in a 128 x 128 frame."""
    xs = []
    ys = []
    for y in range(CROP):
        for x in (0, CROP - 1) if 0 < y < CROP - 1 else range(CROP):
            sx, sy = crop_point(crop, x, y)
            xs.append(sx)
            ys.append(sy)
    ox = math.floor((min(xs) + max(xs)) / 2 - (CROP - 1) / 2 + 0.5)
    oy = math.floor((min(ys) + max(ys)) / 2 - (CROP - 1) / 2 + 0.5)
    return ox, oy, (min(xs) - ox, max(xs) - ox, min(ys) - oy, max(ys) - oy)


def crop_mesh(crop):
    """Q12.4 mesh of a crop, relative to its source origin."""
    ox, oy, _ = source_origin(crop)
    mesh = []
    for j in range(CROP // 16 + 1):
        row = []
        for i in range(CROP // 16 + 1):
            sx, sy = crop_point(crop, 16 * i, 16 * j)
            row.append((round((sx - ox) * 16), round((sy - oy) * 16)))
        mesh.append(row)
    return mesh


def crop_cameras():
    """The workload: camera c on crop c with CFA phase c."""
    return [tiling.Camera(CROP, CROP, index, CROP_TILE, crop_mesh(crop),
                          CROP_BASES[index], CROP_STRIDES[index], 0x100 + 0x111 * index)
            for index, crop in enumerate(CROPS)]


def scale_range(crop):
    values = [local_scale(crop, x, y) for y in range(0, CROP + 1, 8) for x in range(0, CROP + 1, 8)]
    return min(values), max(values)


def pass_summary(mesh, tile):
    passes = tiling.plan_frame(mesh, CROP, CROP, tile)
    fetched = [p for p in passes if not p.border]
    window_pixels = sum(p.window.pixels for p in fetched)
    return {
        "passes": len(passes),
        "split": sum(1 for p in passes if p.split),
        "border": sum(1 for p in passes if p.border),
        "ratio": window_pixels / (CROP * CROP),
        "largest": max(p.window.w * ((p.window.h + 1) // 2) for p in passes),
    }


def clamped_pixels(mesh):
    count = 0
    for y in range(CROP):
        for x in range(CROP):
            sx, sy = pixel.position(mesh, x, y)
            count += pixel.clamp(sx, sy, CROP, CROP)[2]
    return count


def main():
    print("crop    corrected centre  roll  source origin   x range          y range          scale")
    for index, crop in enumerate(CROPS):
        ox, oy, (xmin, xmax, ymin, ymax) = source_origin(crop)
        low, high = scale_range(crop)
        print(f"cam{index} {crop.name:7} ({crop.centre_x:6.1f}, {crop.centre_y:6.1f}) "
              f"{crop.roll_degrees:4.1f}  ({ox:4d}, {oy:4d})  "
              f"{xmin:6.2f} to {xmax:6.2f}  {ymin:6.2f} to {ymax:6.2f}  {low:.3f} to {high:.3f}")

    print()
    print("crop    TILE  passes  split  border  largest window (of 64)  window ratio")
    for index, crop in enumerate(CROPS):
        mesh = crop_mesh(crop)
        for tile in range(4):
            s = pass_summary(mesh, tile)
            print(f"cam{index} {tile:6d} {s['passes']:7d} {s['split']:6d} {s['border']:7d} "
                  f"{s['largest']:12d} {s['ratio']:21.3f}")

    failures = [f"cam{index}" for index, crop in enumerate(CROPS) if clamped_pixels(crop_mesh(crop))]
    if failures:
        print("clamped positions in", ", ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
