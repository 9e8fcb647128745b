"""Cycle model of four partitions behind the shared fetch and AXI port"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass

import lens
import pixel
import tiling

STORE_BEATS = 256
OUTPUT_PAIRS = 8
SKID_PAIRS = 4

# delays in core_clk cycles
AR_DELAY = 1        # fetch decision to AR handshake, through the AR slice
FILL_DELAY = 3      # odd R beat at the pins to its two pairs in ldc_fill
ENTRY_DELAY = 2     # fill output flop and partition input register
CREDIT_DELAY = 3    # bank write to the credit counter in ldc_fill
REQUEST_DELAY = 2   # treq registered on both sides
OUTPUT_DELAY = 6    # last cycle in C2 to the port transfer, C3 to C8

CYCLE_LIMIT = 2_000_000


@dataclass(frozen=True)
class Setup:
    lanes: int
    latency: int
    credits: int = 16
    high_water: int = 8

    @property
    def fill_entries(self):
        return max(16, self.credits)


@dataclass
class Group:
    pixels: int
    needs: tuple
    first: bool


@dataclass
class Entry:
    window: int
    parity: int
    last: bool


@dataclass
class Stats:
    pixels: int = 0
    first_out: int = -1
    last_out: int = -1
    beats: int = 0
    window_pixels: int = 0
    frame_pixels: int = 0
    wait_fill: int = 0
    wait_high_water: int = 0
    wait_output: int = 0
    wait_c2: int = 0
    conflict_cycles: int = 0
    groups: int = 0
    requests: int = 0
    fill_max: int = 0
    skid_max: int = 0
    no_credit: int = 0
    credits_out: int = 0
    fifo_total: int = 0
    busy_cycles: int = 0

    @property
    def cycles(self):
        return self.last_out - self.first_out + 1

    def lane_rate(self, lanes):
        return 1000 * self.pixels / (lanes * self.cycles)

    @property
    def pixel_rate(self):
        return self.pixels / self.cycles

    @property
    def window_ratio(self):
        return self.window_pixels / self.frame_pixels


def pass_words(camera):
    """Per pass, the bank words that every pixel needs, row by row."""
    passes = tiling.plan_frame(camera.mesh, camera.width, camera.height, camera.tile)
    result = []
    window_index = 0
    for p in passes:
        rows = []
        if p.border:
            for y in range(p.y_start, p.y_end):
                rows.append([()] * (p.x_end - p.x_start))
            result.append((p, -1, rows))
            continue

        window = p.window
        half = window_index & 1
        for y in range(p.y_start, p.y_end):
            row = []
            for x in range(p.x_start, p.x_end):
                sx, sy = pixel.position(camera.mesh, x, y)
                sx, sy, _ = pixel.clamp(sx, sy, camera.width, camera.height)
                words = {}
                for tx, ty, _ in pixel.kernel(sx, sy, x, y, camera.cfa, camera.width, camera.height):
                    if not window.contains(tx, ty):
                        raise ValueError(f"tap ({tx}, {ty}) of pixel ({x}, {y}) outside its window")
                    lqx = (tx >> 1) - window.x0 // 2
                    lqy = (ty >> 1) - window.qy0
                    address = half * 128 + (lqy >> 1) * 2 * window.w + (lqx >> 1)
                    if words.setdefault(pixel.bank_of(tx, ty), address) != address:
                        raise ValueError(f"pixel ({x}, {y}) needs two words of one bank")
                row.append(tuple(sorted(words.items())))
            rows.append(row)
        result.append((p, window_index, rows))
        window_index += 1
    return result


def group_passes(words, lanes):
    plans = []
    for p, window_index, rows in words:
        groups = []
        for row in rows:
            for start in range(0, len(row), lanes):
                needs = tuple(row[start:start + lanes])
                groups.append(Group(len(needs), needs, not groups))
        plans.append((p, window_index, groups))
    return plans


def span_pairs(camera, window):
    """Span pairs of a window in fetch order as (beats, bursts, parity)."""
    pairs = []
    for lqy in range(window.h):
        even_row = 2 * (window.qy0 + lqy)
        for first_beat in range(0, window.w, 4):
            beats = min(4, window.w - first_beat)
            bursts = []
            for odd in (0, 1):
                start = (camera.src_base + (even_row + odd) * camera.src_stride
                         + 2 * window.x0 + 16 * first_beat)
                end = start + 16 * beats
                boundary = (start // 4096 + 1) * 4096
                if end > boundary:
                    bursts.append([(boundary - start) // 16, odd, False])
                    bursts.append([(end - boundary) // 16, odd, False])
                else:
                    bursts.append([beats, odd, False])
            pairs.append((beats, bursts, lqy & 1))
    pairs[-1][1][-1][2] = True
    return pairs


class Partition:
    def __init__(self, setup, plans, stats):
        self.setup = setup
        self.lanes = lanes = setup.lanes
        self.plans = plans
        self.stats = stats
        self.pass_index = 0
        self.group_index = 0
        self.c1 = None
        self.c2 = None
        self.outstanding = None
        self.kept = [[None] * 4 for _ in range(lanes)]
        self.pointer = [0] * 4
        self.fifo = deque()
        self.arrivals = deque()

        self.window_pass = [index for index, plan in enumerate(plans) if plan[1] >= 0]
        self.received = [None] * len(self.window_pass)
        self.filled = [None] * len(self.window_pass)
        self.requested = 0
        self.exits = [0] * len(plans)

        self.issued_pixels = 0
        self.sent_pixels = 0
        self.outputs = deque()
        self.output_pixels = 0
        self.last_transfer = -1

    def done(self):
        return self.pass_index == len(self.plans) and self.c1 is None and self.c2 is None

    def request(self, t):
        """Window to request this cycle, or None."""
        k = self.requested
        if k == len(self.window_pass):
            return None
        if k > 0 and self.received[k - 1] is None:
            return None
        if k > 1:
            older = self.window_pass[k - 2]
            if self.exits[older] < len(self.plans[older][2]):
                return None
        self.requested += 1
        return k

    def step(self, t, credit_return):
        stats = self.stats
        lanes = self.lanes

        while self.arrivals and self.arrivals[0][0] <= t:
            entry = self.arrivals.popleft()[1]
            self.fifo.append(entry)
            if entry.last:
                self.received[entry.window] = t
        if len(self.fifo) > self.setup.fill_entries:
            raise RuntimeError("fill FIFO overflow")
        if len(self.fifo) > stats.fill_max:
            stats.fill_max = len(self.fifo)

        # arbitration in C2
        requested = set()
        leaving = False
        if self.c2 is not None:
            group, pass_index = self.c2
            asks = {}
            for lane, words in enumerate(self.outstanding):
                kept = self.kept[lane]
                for bank, address in words:
                    if kept[bank] != address:
                        asks.setdefault(bank, []).append((lane, address))
                words.clear()
            for bank, askers in asks.items():
                requested.add(bank)
                stats.requests += 1
                start = self.pointer[bank]
                winner_lane, winner_address = min(askers, key=lambda a: (a[0] - start) % lanes)
                refused = False
                for lane, address in askers:
                    if address == winner_address:
                        self.kept[lane][bank] = address
                    else:
                        self.outstanding[lane].append((bank, address))
                        refused = True
                if refused:
                    self.pointer[bank] = (winner_lane + 1) % lanes
            if any(self.outstanding):
                stats.conflict_cycles += 1
            else:
                leaving = True
                self.exits[pass_index] += 1
                self.emit(group, t)

        # fill write into banks that C2 does not request
        if self.fifo:
            head = self.fifo[0]
            if 2 * head.parity not in requested and 2 * head.parity + 1 not in requested:
                self.fifo.popleft()
                credit_return.append(t + CREDIT_DELAY)
                if head.last:
                    self.filled[head.window] = t

        # C1 to C2
        if leaving:
            self.c2 = None
        if self.c1 is not None:
            if self.c2 is None:
                group = self.c1[0]
                if group.first:
                    self.kept = [[None] * 4 for _ in range(lanes)]
                self.c2 = self.c1
                self.outstanding = [list(words) for words in group.needs]
                self.c1 = None
            else:
                stats.wait_c2 += 1

        # stepper issue into C1
        if self.c1 is None and self.pass_index < len(self.plans):
            p, window_index, groups = self.plans[self.pass_index]
            group = groups[self.group_index]
            while self.outputs and self.outputs[0] <= t:
                self.outputs.popleft()
                self.sent_pixels += 2
            if window_index >= 0 and (self.filled[window_index] is None or self.filled[window_index] > t):
                stats.wait_fill += 1
            elif len(self.fifo) > self.setup.high_water:
                stats.wait_high_water += 1
            elif self.issued_pixels - self.sent_pixels + group.pixels > 2 * OUTPUT_PAIRS:
                stats.wait_output += 1
            else:
                self.c1 = (group, self.pass_index)
                self.issued_pixels += group.pixels
                stats.groups += 1
                self.group_index += 1
                if self.group_index == len(groups):
                    self.group_index = 0
                    self.pass_index += 1

    def emit(self, group, t):
        before = self.output_pixels
        self.output_pixels += group.pixels
        for _ in range(self.output_pixels // 2 - before // 2):
            transfer = max(t + OUTPUT_DELAY, self.last_transfer + 1)
            self.last_transfer = transfer
            self.outputs.append(transfer)
            stats = self.stats
            stats.pixels += 2
            if stats.first_out < 0:
                stats.first_out = transfer
            stats.last_out = transfer


@dataclass
class PortStats:
    beats: int = 0
    first_ar: int = -1
    last_r: int = -1
    ar_count: int = 0
    split_spans: int = 0
    store_max: int = 0
    store_full: int = 0
    rready_low: int = 0

    @property
    def load(self):
        return self.beats / (self.last_r - self.first_ar + 1)


def simulate(cameras, setup, words=None):
    """Run one frame on every camera at once. Returns (camera stats, port stats)."""
    if words is None:
        words = [pass_words(camera) for camera in cameras]
    count = len(cameras)
    stats = [Stats() for _ in cameras]
    partitions = []
    for index, camera in enumerate(cameras):
        plans = group_passes(words[index], setup.lanes)
        s = stats[index]
        s.frame_pixels = camera.width * camera.height
        s.window_pixels = sum(p.window.pixels for p, window_index, _ in plans if window_index >= 0)
        partitions.append(Partition(setup, plans, s))
    windows = [[p.window for p, window_index, _ in partition.plans if window_index >= 0]
               for partition in partitions]

    port = PortStats()
    credit = [setup.credits] * count
    credit_returns = [deque() for _ in cameras]
    pending = [deque() for _ in cameras]
    active = [None] * count
    active_window = [None] * count
    lines = [deque() for _ in cameras]
    ar_queue = deque()
    r_queue = deque()
    store_used = 0
    turn = 0

    t = 0
    while not all(partition.done() for partition in partitions):
        if t > CYCLE_LIMIT:
            raise RuntimeError(f"no finish after {CYCLE_LIMIT} cycles")

        for c in range(count):
            returns = credit_returns[c]
            while returns and returns[0] <= t:
                returns.popleft()
                credit[c] += 1
            if active[c] is None and pending[c] and pending[c][0][0] <= t:
                k = pending[c].popleft()[1]
                active[c] = deque(span_pairs(cameras[c], windows[c][k]))
                active_window[c] = k

        # fill unit, one pair a cycle to each partition that has credit
        for c in range(count):
            line = lines[c]
            if line and line[0][0] <= t:
                if credit[c] > 0:
                    credit[c] -= 1
                    partitions[c].arrivals.append((t + ENTRY_DELAY, line.popleft()[1]))
                else:
                    stats[c].no_credit += 1
            held = sum(1 for ready, _ in line if ready <= t)
            if held > SKID_PAIRS:
                raise RuntimeError(f"camera {c} skid holds {held} pairs")
            stats[c].skid_max = max(stats[c].skid_max, held)

        # one R beat a cycle, in order
        if r_queue and r_queue[0][0] <= t:
            burst = r_queue[0]
            _, c, _, odd, last, parity, window = burst
            # An odd beat enters the fill pipeline for FILL_DELAY cycles before
            # the skid, so rready looks ahead at what the credit lets leave.
            if odd and len(lines[c]) + 2 > SKID_PAIRS + min(credit[c], FILL_DELAY):
                port.rready_low += 1
            else:
                burst[2] -= 1
                stats[c].beats += 1
                port.beats += 1
                port.last_r = t
                if odd:
                    store_used -= 1
                    final = last and burst[2] == 0
                    lines[c].append((t + FILL_DELAY, Entry(window, parity, False)))
                    lines[c].append((t + FILL_DELAY, Entry(window, parity, final)))
                if burst[2] == 0:
                    r_queue.popleft()

        # span pair issue, round robin over the cameras
        if not ar_queue:
            for offset in range(count):
                c = (turn + offset) % count
                if not active[c]:
                    continue
                beats, bursts, parity = active[c][0]
                if STORE_BEATS - store_used < beats:
                    port.store_full += 1
                    break
                active[c].popleft()
                store_used += beats
                port.store_max = max(port.store_max, store_used)
                port.split_spans += len(bursts) > 2
                for size, odd, last in bursts:
                    ar_queue.append((c, size, odd, last, parity, active_window[c]))
                if not active[c]:
                    active[c] = None
                turn = (c + 1) % count
                break
        if ar_queue:
            c, size, odd, last, parity, window = ar_queue.popleft()
            handshake = t + AR_DELAY
            if port.first_ar < 0:
                port.first_ar = handshake
            port.ar_count += 1
            r_queue.append([handshake + setup.latency, c, size, odd, last, parity, window])

        for c in range(count):
            partitions[c].step(t, credit_returns[c])
            if not partitions[c].done():
                stats[c].busy_cycles += 1
                stats[c].credits_out += setup.credits - credit[c]
                stats[c].fifo_total += len(partitions[c].fifo)
            k = partitions[c].request(t)
            if k is not None:
                pending[c].append((t + REQUEST_DELAY, k))

        t += 1

    return stats, port


def prediction(cameras, lane_counts=(1, 2, 3), latencies=(48, 100), credits=16, high_water=8):
    """Table lines and results of every (LANES, L) pair on one camera set."""
    words = [pass_words(camera) for camera in cameras]
    lines = ["lane rate in permille, AXI load in R beats a cycle",
             "LANES    L  camera  lane rate  pixels/cycle  window ratio  beats/cycle  port load"]
    results = {}
    for latency in latencies:
        for lanes in lane_counts:
            setup = Setup(lanes, latency, credits, high_water)
            stats, port = simulate(cameras, setup, words)
            results[(lanes, latency)] = (stats, port)
            for c, s in enumerate(stats):
                lines.append(f"{lanes:5d}  {latency:3d}  cam{c}   {s.lane_rate(lanes):9.0f}  "
                             f"{s.pixel_rate:12.3f}  {s.window_ratio:12.3f}  "
                             f"{s.beats / s.cycles:11.3f}  {port.load:9.3f}")
    return lines, results


def main():
    parser = argparse.ArgumentParser(description="Predict lane rate and port load.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--latency", type=int, nargs="+", default=[48, 100])
    parser.add_argument("--credits", type=int, default=16, help="fill credits a partition")
    parser.add_argument("--high-water", type=int, default=8, help="fill FIFO entries above which the stepper waits")
    parser.add_argument("--case", help="run the cameras of this test case instead of the crops")
    parser.add_argument("--detail", action="store_true", help="print the stall counters")
    args = parser.parse_args()

    cameras = lens.crop_cameras()
    if args.case:
        # imported here because the case generator imports this module
        import gen_cases
        cameras, _ = gen_cases.CASES[args.case]()
    lines, results = prediction(cameras, args.lanes, args.latency, args.credits, args.high_water)
    print("\n".join(lines))
    if args.detail:
        for (lanes, latency), (stats, port) in results.items():
            print(f"LANES {lanes} L {latency}: beats {port.beats}, bursts {port.ar_count}, "
                  f"split spans {port.split_spans}, store max {port.store_max}, "
                  f"store full {port.store_full}, rready low {port.rready_low}")
            for c, s in enumerate(stats):
                print(f"  cam{c}: cycles {s.cycles}, first transfer {s.first_out}, groups {s.groups}, "
                      f"bank requests {s.requests}, conflict cycles {s.conflict_cycles}, "
                      f"waits: fill {s.wait_fill} high water {s.wait_high_water} "
                      f"output {s.wait_output} C2 {s.wait_c2}, "
                      f"fill FIFO max {s.fill_max}, skid max {s.skid_max} pairs, "
                      f"no credit {s.no_credit}, "
                      f"mean credits out {s.credits_out / s.busy_cycles:.1f}, "
                      f"credit loop {s.credits_out / s.beats:.1f}, "
                      f"mean fill FIFO {s.fifo_total / s.busy_cycles:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
