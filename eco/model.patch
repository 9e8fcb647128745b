--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -211,6 +211,71 @@
             for index, m in enumerate(maps)], 1
 
 
+# source errors (from release 1.2)
+
+def error_responses(name, cam, density):
+    """Error beats of a camera, picked by a hash of each beat's address.
+
+    Returns {(row, beat column): rresp}, with EXOKAY, SLVERR and DECERR in
+    turn in address order. Each fetch of a picked beat is an error, so a beat
+    that two windows share is an error in both.
+    """
+    errors = {}
+    for y in range(cam.height):
+        for beat in range(cam.width // 8):
+            address = cam.src_base + y * cam.src_stride + 16 * beat
+            if zlib.crc32(f"{name}:{address:08x}".encode()) % density == 0:
+                errors[(y, beat)] = 1 + len(errors) % 3
+    return errors
+
+
+def case_errors():
+    # the cameras of case small, with an error beat in about seven
+    cameras, frames = case_small()
+    for cam in cameras:
+        cam.errors = error_responses("errors", cam, 7)
+    return cameras, frames
+
+
+def source_cameras(name, order, borders, faulty, rewrite):
+    # shape 1 has the last-tile border of limits camera 3 and windows of 5, 6
+    # and 15 beats, so one-beat spans; shape 3 zigzags like conflict camera 0
+    # and keeps the banks busy, which stalls fill
+    small, _ = case_small()
+    limits, _ = case_limits()
+    conflict, _ = case_conflict()
+    shapes = ((32, 32, 0, 1, small[0].mesh), (128, 32, 3, 1, limits[3].mesh),
+              (32, 32, 2, 0, small[2].mesh), (64, 32, 1, 1, conflict[0].mesh))
+    cameras = [camera(*shapes[shape], index, border=borders[index]) for index, shape in enumerate(order)]
+    for index in faulty:
+        cameras[index].errors = error_responses(name, cameras[index], 3)
+    index, first, value = rewrite
+    cameras[index].rewrite = (first, value)
+    return cameras
+
+
+# Each camera is faulty in one case and clean in the other, and each faulty
+# camera has a clean partner in either bit of its index
+def case_sources_a():
+    return source_cameras("sources_a", (0, 1, 2, 3), (0x1A3, 0x6C5, 0xB27, 0xE4D), (1, 2), (1, 4, 0x3E9)), 1
+
+
+def case_sources_b():
+    return source_cameras("sources_b", (1, 0, 3, 2), (0x9D1, 0x27B, 0xF06, 0x54E), (0, 3), (0, 4, 0xC38)), 1
+
+
+def case_sweep():
+    # camera 0 runs alone, held before each of its error beats; the others
+    # run alone on the cycle model's cycles
+    cameras, _ = case_edges()
+    for cam, border in zip(cameras, (0x2D4, 0x8B1, 0x46F, 0xD93)):
+        cam.border = border
+    cameras[0].errors = error_responses("sweep", cameras[0], 5)
+    for cam in cameras[1:]:
+        cam.errors = error_responses("sweep", cam, 5)
+    return cameras, 1
+
+
 CASES = {
     "crop": case_crop,
     "tiles": case_tiles,
@@ -221,11 +286,15 @@
     "small": case_small,
     "limits": case_limits,
     "edges": case_edges,
+    "errors": case_errors,
+    "sources_a": case_sources_a,
+    "sources_b": case_sources_b,
+    "sweep": case_sweep,
 }
 
 
 # cases whose transfers the bench checks cycle by cycle
-TIMED = ("edges",)
+TIMED = ("edges", "sweep")
 
 
 def expect_properties(name, results):
@@ -253,6 +322,8 @@
         problems += limits_problems(results)
     if name == "edges":
         problems += edges_problems(results)
+    if name in ("errors", "sources_a", "sources_b", "sweep"):
+        problems += error_problems(name, results)
     for r in results:
         if r.clamped_in_border and not r.status & tiling.STATUS_CLAMPED:
             problems.append("a clamp occurs only inside a border pass")
@@ -328,6 +399,48 @@
     return problems
 
 
+def fetched_errors(cam, result):
+    """Error beats of the camera's fetched windows, in fetch order, as (row, beat column, pass)."""
+    return [(y, beat, n) for n, p in enumerate(result.passes) if not p.border
+            for y, beat in p.window.beats if (y, beat) in cam.errors]
+
+
+def one_beat_spans(cam, result):
+    """Beats that a window fetches as a span of their own."""
+    return {(y, p.window.x0 // 8 + p.window.w - 1) for p in result.passes
+            if not p.border and p.window.w % 4 == 1 for y, _ in p.window.beats}
+
+
+def error_problems(name, results):
+    cameras, _ = CASES[name]()
+    problems = []
+    for index, (cam, result) in enumerate(zip(cameras, results)):
+        fetched = fetched_errors(cam, result)
+        if not cam.errors:
+            continue
+        if {cam.errors[(y, beat)] for y, beat, _ in fetched} != {1, 2, 3}:
+            problems.append(f"camera {index} must fetch EXOKAY, SLVERR and DECERR beats")
+        if {y % 2 for y, _, _ in fetched} != {0, 1}:
+            problems.append(f"camera {index} must fetch error beats in even and odd rows")
+        if cam.rewrite is not None:
+            first, _ = cam.rewrite
+            if not any(n < first for _, _, n in fetched) or not any(n >= first for _, _, n in fetched):
+                problems.append(f"camera {index} must fetch error beats before and after its BORDER write")
+    if name.startswith("sources"):
+        if not any((y, beat) in one_beat_spans(cam, result) for cam, result in zip(cameras, results)
+                   for y, beat, _ in fetched_errors(cam, result)):
+            problems.append("no error beat is fetched as a one-beat span")
+        if not any(cam.rewrite and any(p.border for p in result.passes[cam.rewrite[0]:])
+                   for cam, result in zip(cameras, results)):
+            problems.append("a border pass must follow a BORDER write")
+    return problems
+
+
+def rewrite_beat(result, first):
+    """Beats that the camera fetches before pass `first`."""
+    return sum(len(p.window.beats) for p in result.passes[:first] if not p.border)
+
+
 def write_lines(path, lines):
     with open(path, "w") as f:
         f.write(HEADER + "\n")
@@ -338,16 +451,30 @@
 def write_case(directory, name, cameras, frames):
     os.makedirs(directory, exist_ok=True)
     results = []
+    # cases with error beats check SOURCE_ERROR on every camera
+    sticky = tiling.STATUS_STICKY_ERRORS
+    if any(cam.errors for cam in cameras):
+        sticky |= tiling.STATUS_SOURCE_ERROR
     for index, cam in enumerate(cameras):
         source = source_words(name, index, cam.width, cam.height)
-        result = tiling.run_frame(cam.mesh, source, cam.width, cam.height, cam.cfa, cam.tile, cam.border)
+        result = tiling.run_frame(cam.mesh, source, cam.width, cam.height, cam.cfa, cam.tile, cam.border,
+                                  cam.errors, cam.rewrite)
         results.append(result)
 
         size = ((cam.height // 16) << 16) | (cam.width // 16)
         mode = (cam.tile << 2) | cam.cfa
-        config = (size, cam.src_base, cam.src_stride, mode, cam.border, frames,
-                  tiling.STATUS_STICKY_ERRORS, result.status)
+        config = (size, cam.src_base, cam.src_stride, mode, cam.border, frames, sticky, result.status)
         prefix = os.path.join(directory, f"cam{index}")
+        if sticky & tiling.STATUS_SOURCE_ERROR:
+            write_lines(prefix + ".errors",
+                        ["// error beats listed, error beats fetched a frame, then rresp and address",
+                         f"{len(cam.errors):x} {result.error_fetches:x}"]
+                        + [f"{cam.errors[(y, beat)]:x} {cam.src_base + y * cam.src_stride + 16 * beat:08x}"
+                           for y, beat in sorted(cam.errors)])
+        if cam.rewrite is not None:
+            write_lines(prefix + ".rewrite",
+                        ["// beats of the camera before the BORDER write, new BORDER",
+                         f"{rewrite_beat(result, cam.rewrite[0]):08x}", f"{cam.rewrite[1]:08x}"])
         write_lines(prefix + ".cfg", [f"{value:08x}" for value in config])
         write_lines(prefix + ".mesh", [f"{pixel.node_word(x, y):08x}" for row in cam.mesh for x, y in row])
         write_lines(prefix + ".src", [f"{word:04x}" for row in source for word in row])
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -73,6 +73,31 @@
     return errors
 
 
+def source_error_errors(width, height, border=0x5A5, rewrite=(2, 0x3C3), seen=None):
+    """Pixels of an identity frame with error beats that are not BORDER, or not the source elsewhere.
+
+    seen gives the BORDER values that the check expects, in place of the
+    ones that the frame is run with.
+    """
+    mesh = identity_mesh(width, height)
+    source = gen_cases.source_words("selfcheck", 1, width, height)
+    errors = {(y, beat): 1 + (y + beat) % 3 for y in range(height) for beat in range(width // 8)
+              if (3 * y + beat) % 5 == 0}
+    result = tiling.run_frame(mesh, source, width, height, 0, 0, border, errors, rewrite)
+    values = tiling.error_borders(result.passes, *(seen or (border, rewrite)))
+    problems = []
+    if not result.status & tiling.STATUS_SOURCE_ERROR:
+        problems.append("SOURCE_ERROR is not set")
+    for p, value in zip(result.passes, values):
+        for y in range(p.y_start, p.y_end):
+            for x in range(p.x_start, p.x_end):
+                wanted = value & 0xFFF if (y, x // 8) in errors else source[y][x] & 0xFFF
+                if result.image[y][x] != wanted:
+                    problems.append(f"pixel ({x}, {y}) of pass {p.tile} is {result.image[y][x]:#x}, "
+                                    f"expected {wanted:#x}")
+    return problems
+
+
 def all_cameras():
     cameras = []
     for name, build in gen_cases.CASES.items():
@@ -99,6 +124,10 @@
     check("identity shifted by 1/16 pixel",
           identity_errors(identity_mesh(32, 32, shift_x=1), 32, 32), expect_failure=True)
 
+    check("error beats read as BORDER", source_error_errors(32, 32))
+    check("error beats read as a BORDER of the wrong time",
+          source_error_errors(32, 32, seen=(0x5A5, (3, 0x3C3))), expect_failure=True)
+
     cameras = all_cameras()
     for label, cam in cameras:
         check(f"windows {label}", window_errors(cam))
--- a/model/tiling.py
+++ b/model/tiling.py
@@ -1,6 +1,6 @@
 """Tile and pass planning, border passes and output order"""
 
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 
 import pixel
 
@@ -8,6 +8,7 @@
 STATUS_BORDER_PASS = 1 << 9
 STATUS_CLAMPED = 1 << 11
 STATUS_STICKY_ERRORS = 0x1F00
+STATUS_SOURCE_ERROR = 1 << 13
 
 
 @dataclass(frozen=True)
@@ -33,6 +34,12 @@
         return (self.x0 <= tx < self.x0 + 8 * self.w
                 and 2 * self.qy0 <= ty < 2 * (self.qy0 + self.h))
 
+    @property
+    def beats(self):
+        """Source beats of the window as (row, beat column), in fetch order."""
+        return [(2 * qy + odd, self.x0 // 8 + b) for qy in range(self.qy0, self.qy0 + self.h)
+                for odd in (0, 1) for b in range(self.w)]
+
 
 @dataclass
 class Camera:
@@ -44,6 +51,10 @@
     src_base: int
     src_stride: int
     border: int = 0
+    # error beats as {(row, beat column): rresp}, and a BORDER write that
+    # error beats see from pass `rewrite[0]` on, as (pass, value)
+    errors: dict = field(default_factory=dict)
+    rewrite: tuple = None
 
 
 @dataclass
@@ -117,14 +128,53 @@
     clamped_in_border: bool
     image: list
     taps: list
+    error_fetches: int = 0
+
+
+def source_view(source, errors, value):
+    """The source as a pass sees it, with every pixel of an error beat at value."""
+    view = [row[:] for row in source]
+    for y, beat in errors:
+        view[y][8 * beat:8 * beat + 8] = [value & 0xFFF] * 8
+    return view
+
 
+def error_borders(passes, border, rewrite=None):
+    """BORDER value that each pass's error beats take."""
+    values = [border] * len(passes)
+    if rewrite is not None:
+        first, value = rewrite
+        values[first:] = [value] * (len(passes) - first)
+    return values
 
-def run_frame(mesh, source, width, height, cfa, tile, border):
-    """Output transfers, passes and sticky status of one frame."""
+
+def run_frame(mesh, source, width, height, cfa, tile, border, errors=(), rewrite=None):
+    """Output transfers, passes and sticky status of one frame.
+
+    The pixels of an error beat read as BORDER in every pass whose window
+    fetches the beat, with the value that stands when the beat leaves the
+    return buffer's R slice. Border passes keep the frame's own value.
+    """
     image, taps, clamped = pixel.render(mesh, source, cfa, width, height)
     passes = plan_frame(mesh, width, height, tile)
 
     status = 0
+    error_fetches = 0
+    if errors:
+        views = {}
+        for p, value in zip(passes, error_borders(passes, border, rewrite)):
+            if p.border:
+                continue
+            hits = [beat for beat in p.window.beats if beat in errors]
+            if not hits:
+                continue
+            error_fetches += len(hits)
+            status |= STATUS_SOURCE_ERROR
+            if value not in views:
+                views[value] = pixel.render(mesh, source_view(source, errors, value), cfa, width, height)[0]
+            for y in range(p.y_start, p.y_end):
+                image[y][p.x_start:p.x_end] = views[value][y][p.x_start:p.x_end]
+
     clamped_in_border = False
     for p in passes:
         hit = any(clamped[y][x] for y in range(p.y_start, p.y_end)
@@ -152,4 +202,4 @@
                 eot = int(y == y_end - 1 and x == x_end - 2)
                 transfers.append(transfer_word(image[y][x], image[y][x + 1], sof, eot))
 
-    return FrameResult(transfers, passes, status, clamped_in_border, image, taps)
+    return FrameResult(transfers, passes, status, clamped_in_border, image, taps, error_fetches)
