"""Cycle model of four partitions behind the shared fetch and AXI port"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

import lens
import pixel
import tiling

STORE_BEATS = 256
SPAN_SLOTS = 128
SKID_PAIRS = 4
OUTPUT_PIXELS = 16
SLAVE_BURSTS = 256

CYCLE_LIMIT = 2_000_000

# states of the mesh unit, the planner and the fetch
EMPTY, COPY, PLAN, READY = range(4)
IDLE, SCAN, BOUND, SIZE, FIT, PUSH = range(6)
FULL, UPPER, LOWER = range(3)
FREE, WAIT, SETUP, ACTIVE = range(4)
GEN_IDLE, GEN_CALC, GEN_EVEN, GEN_ODD = range(4)


@dataclass(frozen=True)
class Setup:
    lanes: int
    latency: int
    credits: int = 16
    high_water: int = 8


@dataclass
class Group:
    pixels: int
    needs: tuple
    half: int
    first: bool
    last: bool
    border: bool


@dataclass
class Tile:
    cells: int
    passes: list
    groups: list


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
    no_credit: int = 0
    credits_out: int = 0
    fifo_total: int = 0
    busy_cycles: int = 0
    transfers: list = field(default_factory=list)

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
    skid_max: int = 0

    @property
    def load(self):
        return self.beats / (self.last_r - self.first_ar + 1)


def pass_words(camera):
    """Per pass, the bank words that every pixel reads, row by row.

    Every pass takes the next bank half, a border pass too, and a border pass
    reads no word.
    """
    passes = tiling.plan_frame(camera.mesh, camera.width, camera.height, camera.tile)
    result = []
    for index, p in enumerate(passes):
        half = index & 1
        rows = []
        window = p.window
        for y in range(p.y_start, p.y_end):
            row = []
            for x in range(p.x_start, p.x_end):
                if p.border:
                    row.append(())
                    continue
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
        result.append((p, half, rows))
    return result


def tile_plans(words, lanes):
    """The frame's tiles in output order, each with its passes and groups."""
    tiles = []
    for p, half, rows in words:
        if not tiles or tiles[-1].passes[-1][0].tile != p.tile:
            tiles.append(Tile((p.x_end - p.x_start) // 16, [], []))
        tile = tiles[-1]
        tile.passes.append((p, half))
        groups = []
        for row in rows:
            for start in range(0, len(row), lanes):
                needs = tuple(row[start:start + lanes])
                groups.append(Group(len(needs), needs, half, not groups, False, p.border))
        groups[-1].last = True
        tile.groups += groups
    return tiles


def span_row(camera, window):
    """Beat address of the window's first even row."""
    return camera.src_base // 16 + window.x0 // 8 + 2 * window.qy0 * (camera.src_stride // 16)


class Partition:
    """One ldc_cam: tile walk, planner, stepper, lanes, arbiter, fill and output."""

    def __init__(self, setup, camera, tiles, stats, start=0):
        self.start = start
        self.lanes = setup.lanes
        self.high_water = setup.high_water
        self.tiles = tiles
        self.stats = stats
        self.frame_pairs = camera.width * camera.height // 2

        # tile walk, from CTRL.START
        self.walk = start == 0
        self.walk_wait = False
        self.walk_tile = 0

        # node copy and planner
        self.mesh_state = EMPTY
        self.next_tile = None
        self.copy_count = 0
        self.read_1 = False
        self.read_2 = False
        self.index_1 = 0
        self.index_2 = 0
        self.plan_state = IDLE
        self.plan_box = FULL
        self.plan_column = 0
        self.plan_done = False
        self.pass_valid = False
        self.pass_border = False
        self.pass_window = None

        # halves, window request and fill FIFO
        self.next_half = 0
        self.waiting = False
        self.fill_half = 0
        self.half_set = [False, False]
        self.half_filled = [False, False]
        self.window_w = [0, 0]
        self.treq_valid = False
        self.treq_window = None
        self.fill_count = 0
        self.fifo = deque()
        self.fill_column = 0
        self.fill_parity = 0
        self.fill_credit = False
        self.fill_valid_q = False
        self.fill_last_q = False

        # stepper, S0 to S2 and C1
        self.step_run = False
        self.step_half = 0
        self.step_tile = None
        self.step_index = 0
        self.s0 = None
        self.s1 = None
        self.s2 = None
        self.c1 = None

        # lanes and arbiter
        self.kept = [{} for _ in range(self.lanes)]
        self.c2 = None
        self.requests = None
        self.pointer = [0] * 4
        self.hold = False
        self.odd = 0

        # pairing, output register and the top's slice
        self.pipe = [None] * 5
        self.held = 0
        self.out_fifo = 0
        self.pix_valid = False
        self.credit = OUTPUT_PIXELS
        self.slice_valid = False
        self.transfers = 0

    def done(self):
        return self.transfers == self.frame_pairs

    def step(self, t, fill_valid, fill_last, treq_ready):
        if t == self.start:
            self.walk = True
        lanes = self.lanes
        stats = self.stats

        # C2: winner from each bank's pointer, merged grants, conflicts
        used = [False] * 4
        leave = False
        c2 = self.c2
        if c2 is not None:
            requests = self.requests
            conflict = [False] * 4
            winners = [None] * 4
            for bank in range(4):
                askers = [lane for lane in range(lanes) if bank in requests[lane]]
                if not askers:
                    continue
                used[bank] = True
                start = self.pointer[bank]
                winner = min(askers, key=lambda lane: (lane - start) % lanes)
                winners[bank] = winner
                address = requests[winner][bank]
                conflict[bank] = any(requests[lane][bank] != address for lane in askers)
            if any(conflict):
                stats.conflict_cycles += 1
            grants = [[bank for bank in requests[lane]
                       if requests[lane][bank] == requests[winners[bank]][bank]]
                      for lane in range(lanes)]
            leave = not any(conflict) and not self.hold
            stats.requests += sum(used)
        c2_free = c2 is None or leave
        pass_done = leave and c2.last

        parity = self.fill_parity
        head_write = self.fill_count != 0 and not used[2 * parity] and not used[2 * parity + 1]

        # issue from S2 into C1
        s2 = self.s2
        c1_free = self.c1 is None or c2_free
        issue = False
        if s2 is not None:
            if not c1_free:
                stats.wait_c2 += 1
            elif not self.half_filled[s2.half]:
                stats.wait_fill += 1
            elif self.fill_count > self.high_water:
                stats.wait_high_water += 1
            elif self.credit < s2.pixels:
                stats.wait_output += 1
            else:
                issue = True
                stats.groups += 1
        advance = s2 is None or issue
        take = advance and self.step_run and self.half_set[self.step_half]
        step_load = not self.step_run and self.mesh_state == READY

        # planner hand-off and window request
        pass_ready = not self.half_set[self.next_half] and (self.pass_border or not self.waiting)
        accept = self.pass_valid and pass_ready
        treq_take = self.treq_valid and treq_ready

        # tile walk and node copy
        tile_take = self.walk and not self.walk_wait and self.mesh_state == EMPTY
        copy_total = 2 * self.tiles[self.next_tile].cells + 2 if self.next_tile is not None else 0
        copy_read = self.mesh_state == COPY and self.copy_count != copy_total
        copy_done = self.read_2 and self.index_2 == copy_total - 1

        # pairing and the output register, which the slice empties every
        # cycle with pixN_ready high
        here = self.pipe[4]
        count = (here.pixels if here is not None else 0) + self.held
        pairs = count >> 1
        pop = self.out_fifo != 0
        bypass = self.out_fifo == 0 and pairs != 0
        pushes = pairs - int(bypass)

        # output registers and the slice
        if self.slice_valid:
            self.transfers += 1
            stats.pixels += 2
            stats.transfers.append(t)
            if stats.first_out < 0:
                stats.first_out = t
            stats.last_out = t
        self.slice_valid = self.pix_valid
        self.out_fifo += pushes - int(pop)
        self.credit += 2 * int(pop or bypass) - (s2.pixels if issue else 0)
        self.pix_valid = pop or bypass
        if lanes % 2:
            self.held = count & 1
        self.pipe = [c2 if leave else None] + self.pipe[:4]

        # with more than two lanes a group that makes two pairs holds the next one a cycle
        if lanes > 2:
            total = (c2.pixels if c2 is not None else 0) + self.odd
            self.hold = leave and total >= 4
            if leave:
                self.odd = total & 1

        # C1 to C2, with each lane's kept words
        if c2 is not None:
            for bank in range(4):
                if conflict[bank]:
                    winner = winners[bank]
                    self.pointer[bank] = 0 if winner == lanes - 1 else winner + 1
        if c2_free:
            if self.c1 is not None:
                group = self.c1
                self.requests = []
                for lane in range(lanes):
                    kept = self.kept[lane]
                    needs = group.needs[lane] if lane < group.pixels else ()
                    self.requests.append({bank: address for bank, address in needs
                                          if group.first or kept.get(bank) != address})
                    if group.first:
                        kept.clear()
                    for bank, address in needs:
                        kept[bank] = address
            self.c2 = self.c1
        else:
            for lane in range(lanes):
                for bank in grants[lane]:
                    del self.requests[lane][bank]


        # stepper
        if c1_free:
            self.c1 = s2 if issue else None
        if advance:
            group = None
            if take:
                tile = self.step_tile
                group = tile.groups[self.step_index]
                self.step_index += 1
                if group.last:
                    self.step_half ^= 1
                if self.step_index == len(tile.groups):
                    self.step_run = False
            self.s2 = self.s1
            self.s1 = self.s0
            self.s0 = group
        if step_load:
            self.step_run = True
            self.step_tile = self.tiles[self.next_tile]
            self.step_index = 0

        # fill FIFO, halves and the window request
        self.fill_credit = head_write
        if self.fill_valid_q:
            self.fifo.append(self.fill_last_q)
        self.fill_count += int(self.fill_valid_q) - int(head_write)
        stats.fill_max = max(stats.fill_max, self.fill_count)
        if treq_take:
            self.treq_valid = False
        if pass_done:
            self.half_set[c2.half] = False
            self.half_filled[c2.half] = False
        if accept:
            half = self.next_half
            self.window_w[half] = self.pass_window.w
            self.next_half ^= 1
            self.half_set[half] = True
            self.half_filled[half] = self.pass_border
            if not self.pass_border:
                self.waiting = True
                self.fill_half = half
                self.treq_valid = True
                self.treq_window = self.pass_window
                self.fill_column = 0
                self.fill_parity = 0
        if head_write:
            if self.fifo.popleft():
                self.waiting = False
                self.half_filled[self.fill_half] = True
            if self.fill_column == 2 * self.window_w[self.fill_half] - 1:
                self.fill_column = 0
                self.fill_parity ^= 1
            else:
                self.fill_column += 1
        self.fill_valid_q = fill_valid
        self.fill_last_q = fill_last

        # planner
        plan_done = self.plan_done
        self.plan_done = False
        state = self.plan_state
        if state == IDLE:
            if copy_done:
                self.plan_state = SCAN
                self.plan_box = FULL
                self.plan_column = 0
        elif state == SCAN:
            if self.plan_column == self.tiles[self.next_tile].cells:
                self.plan_state = BOUND
                self.plan_column = 0
            else:
                self.plan_column += 1
        elif state == BOUND:
            self.plan_state = SIZE
        elif state == SIZE:
            self.plan_state = FIT
        elif state == FIT:
            passes = self.tiles[self.next_tile].passes
            if self.plan_box == FULL and len(passes) == 2:
                self.plan_state = SCAN
                self.plan_box = UPPER
            else:
                self.plan_state = PUSH
                self.pass_valid = True
                p = passes[1 if self.plan_box == LOWER else 0][0]
                self.pass_border = p.border
                self.pass_window = p.window
        elif self.pass_valid and pass_ready:
            self.pass_valid = False
            if self.plan_box == UPPER:
                self.plan_state = SCAN
                self.plan_box = LOWER
            else:
                self.plan_state = IDLE
                self.plan_done = True

        # node copy
        self.read_2 = self.read_1
        self.read_1 = copy_read
        self.index_2 = self.index_1
        self.index_1 = self.copy_count
        if copy_read:
            self.copy_count += 1
        if self.mesh_state == EMPTY:
            if tile_take:
                self.mesh_state = COPY
                self.copy_count = 0
                self.next_tile = self.walk_tile
        elif self.mesh_state == COPY:
            if copy_done:
                self.mesh_state = PLAN
        elif self.mesh_state == PLAN:
            if plan_done:
                self.mesh_state = READY
        elif step_load:
            self.mesh_state = EMPTY

        # tile walk
        if tile_take:
            self.walk_wait = True
            self.walk_tile += 1
            if self.walk_tile == len(self.tiles):
                self.walk = False
        if copy_done:
            self.walk_wait = False

        if not self.done():
            stats.busy_cycles += 1
            stats.fifo_total += self.fill_count


class Top:
    """Fetch, return buffer, fill unit and the bench's AXI slave."""

    def __init__(self, setup, cameras, partitions, port, stats):
        self.latency = setup.latency
        self.credits = setup.credits
        self.cameras = cameras
        self.partitions = partitions
        self.port = port
        self.stats = stats
        count = len(cameras)

        # fetch, one window request a camera
        self.state = [FREE] * count
        self.ready = [True] * count
        self.window = [None] * count
        self.rows = [0] * count
        self.left = [0] * count
        self.offset = [0] * count
        self.row = [0] * count
        self.setup_stage = [None, None, None]
        self.last_pick = 3
        self.gen_state = GEN_IDLE
        self.gen_cam = 0
        self.gen_offset = 0
        self.gen_beats = 0
        self.gen_row_end = False
        self.gen_last = False
        self.gen_part = False
        self.even_addr = 0
        self.odd_addr = 0
        self.arvalid = False
        self.ar = None
        self.reserved = 0

        # the bench's slave: bursts in order, the first beat L cycles after AR
        self.bursts = deque()
        self.beat_index = 0
        self.rvalid = False
        self.rcam = 0

        # return buffer
        self.rready = True
        self.beat_valid = False
        self.spare_valid = False
        self.spans = deque()
        self.span = None
        self.span_odd = False
        self.span_index = 0
        self.store_release = False
        self.odd_valid = False
        self.odd_cam = 0
        self.odd_last = False
        self.pair_valid = False
        self.pair_cam = 0
        self.pair_last = False

        # fill unit, one skid for all cameras
        self.skid = deque()
        self.credit = [setup.credits] * count
        self.credit_ready = [True] * count
        self.credit_in = [False] * count
        self.fill_valid = [False] * count
        self.fill_last = [False] * count

    def step(self, t):
        count = len(self.cameras)
        port = self.port
        partitions = self.partitions

        # fill unit: the head pair goes on when its camera has credit
        if self.skid:
            head_cam, head_last = self.skid[0]
        else:
            head_cam, head_last = self.pair_cam, False
        offered = bool(self.skid) or self.pair_valid
        send = offered and self.credit_ready[head_cam]
        if offered and not send:
            self.stats[head_cam].no_credit += 1
        room = len(self.skid) <= SKID_PAIRS - 2 or (len(self.skid) == SKID_PAIRS - 1 and send)
        pair_take = self.pair_valid and room
        pair_hold = self.pair_valid and not room

        # return buffer: R slice, spare and span pairing
        arrive = self.rvalid and self.rready
        beat_open = not self.beat_valid or not pair_hold
        beat_move = self.beat_valid and not pair_hold
        spare_next = not beat_open and (self.spare_valid or arrive)
        span = self.span
        beat_last = span is not None and self.span_index == span[2]
        span_done = beat_move and self.span_odd and beat_last
        span_load = (span is None or span_done) and bool(self.spans)
        fetch_odd = beat_move and self.span_odd

        # fetch: window set-up, span pair pick and bursts
        waiting = [state == WAIT for state in self.state]
        setup_go = self.setup_stage == [None, None, None] and any(waiting)
        setup_next = waiting.index(True) if setup_go else None
        setup_new = self.setup_stage[2]
        gen_idle = self.gen_state == GEN_IDLE
        span_full = len(self.spans) == SPAN_SLOTS
        beats = [4 if left >= 4 else left for left in self.left]
        eligible = []
        for c in range(count):
            ok = self.state[c] == ACTIVE and gen_idle and not span_full
            if ok and self.reserved + beats[c] > STORE_BEATS:
                port.store_full += 1
                ok = False
            eligible.append(ok)
        pick = None
        if any(eligible):
            shift = (self.last_pick + 1) % 4
            pick = (shift + 3) % 4
            for k in range(3):
                c = (shift + k) % 4
                if c < count and eligible[c]:
                    pick = c
                    break
        emit = self.gen_state in (GEN_EVEN, GEN_ODD)
        span_addr = self.odd_addr if self.gen_state == GEN_ODD else self.even_addr
        low = span_addr & 3
        split = (span_addr >> 2) & 63 == 63 and low + self.gen_beats > 3
        if self.gen_part:
            burst = (((span_addr >> 8) + 1) << 8, (self.gen_beats + low) & 3, self.gen_cam)
        elif split:
            burst = (span_addr, 3 - low, self.gen_cam)
        else:
            burst = (span_addr, self.gen_beats, self.gen_cam)
        arready = len(self.bursts) < SLAVE_BURSTS - 1
        issue = emit and (not self.arvalid or arready)
        ar_take = self.arvalid and arready

        treq_valid = [p.treq_valid for p in partitions]
        treq_window = [p.treq_window for p in partitions]
        credits = [p.fill_credit for p in partitions]

        # slave
        if ar_take:
            _, length, camera = self.ar
            self.bursts.append([t + self.latency, length + 1, camera])
            port.ar_count += 1
            if port.first_ar < 0:
                port.first_ar = t
        if arrive:
            port.beats += 1
            port.last_r = t
            self.stats[self.rcam].beats += 1
            self.beat_index += 1
            if self.beat_index == self.bursts[0][1]:
                self.beat_index = 0
                self.bursts.popleft()
        elif self.rvalid:
            port.rready_low += 1
        if not self.rvalid or self.rready:
            self.rvalid = bool(self.bursts) and t + 1 >= self.bursts[0][0]
            if self.rvalid:
                self.rcam = self.bursts[0][2]

        # partitions, on the registered signals of the top
        for c, partition in enumerate(partitions):
            if not partition.done():
                partition.step(t, self.fill_valid[c], self.fill_last[c], self.ready[c])
                self.stats[c].credits_out += self.credits - self.credit[c]

        # fill unit registers
        spend = [send and c == head_cam for c in range(count)]
        if pair_take:
            self.skid.append((self.pair_cam, False))
            self.skid.append((self.pair_cam, self.pair_last))
        if send:
            self.skid.popleft()
        port.skid_max = max(port.skid_max, len(self.skid))
        for c in range(count):
            credit = self.credit[c]
            self.credit_ready[c] = self.credit_in[c] or credit > 1 or (credit == 1 and not spend[c])
            self.credit[c] = credit - int(spend[c]) + int(self.credit_in[c])
            self.fill_valid[c] = spend[c]
            self.fill_last[c] = spend[c] and head_last
        self.credit_in = credits

        # return buffer registers
        self.rready = not spare_next
        if beat_open:
            self.beat_valid = self.spare_valid or arrive
        self.spare_valid = spare_next
        if span_load:
            self.span = self.spans.popleft()
        elif span_done:
            self.span = None
        if beat_move and beat_last:
            self.span_index = 0
            self.span_odd = not self.span_odd
        elif beat_move:
            self.span_index += 1
        release = self.store_release
        self.store_release = fetch_odd
        if not pair_hold:
            self.pair_valid = self.odd_valid
            self.pair_cam = self.odd_cam
            self.pair_last = self.odd_last
            self.odd_valid = fetch_odd
            if span is not None:
                self.odd_cam = span[1]
                self.odd_last = span[0] and beat_last

        # fetch registers
        state = self.gen_state
        calc = (self.gen_last, self.gen_cam, self.gen_beats, self.gen_row_end) if state == GEN_CALC else None
        if state == GEN_CALC:
            self.even_addr = self.row[self.gen_cam] + self.gen_offset
        if state == GEN_EVEN:
            self.odd_addr = self.even_addr + self.cameras[self.gen_cam].src_stride // 16
        if issue:
            self.ar = burst
            self.arvalid = True
        elif arready:
            self.arvalid = False
        if state == GEN_IDLE:
            if pick is not None:
                self.gen_state = GEN_CALC
        elif state == GEN_CALC:
            self.gen_state = GEN_EVEN
        elif issue and split and not self.gen_part:
            self.gen_part = True
            port.split_spans += 1
        elif issue:
            self.gen_part = False
            self.gen_state = GEN_ODD if state == GEN_EVEN else GEN_IDLE
        if pick is not None:
            self.last_pick = pick
            self.gen_cam = pick
            self.gen_offset = self.offset[pick]
            self.gen_beats = beats[pick] - 1
            self.gen_row_end = self.left[pick] == beats[pick]
            self.gen_last = self.gen_row_end and self.rows[pick] == 1
        if calc is not None:
            self.spans.append(calc[:3])
            self.reserved += calc[2] + 1
        self.reserved -= int(release)
        port.store_max = max(port.store_max, self.reserved)
        for c in range(count):
            take = treq_valid[c] and self.ready[c]
            picked = pick == c
            row_end = self.left[c] == beats[c]
            last = row_end and self.rows[c] == 1
            is_new = setup_new == c
            if take:
                self.state[c] = WAIT
            elif setup_go and setup_next == c:
                self.state[c] = SETUP
            elif is_new:
                self.state[c] = ACTIVE
            elif picked and last:
                self.state[c] = FREE
            self.ready[c] = self.state[c] == FREE
            if take:
                self.window[c] = treq_window[c]
                self.rows[c] = treq_window[c].h
            elif picked and row_end:
                self.rows[c] -= 1
            if is_new or (picked and row_end):
                self.left[c] = self.window[c].w
                self.offset[c] = 0
            elif picked:
                self.left[c] -= beats[c]
                self.offset[c] += beats[c]
            if is_new:
                self.row[c] = span_row(self.cameras[c], self.window[c])
            elif calc is not None and calc[3] and calc[1] == c:
                self.row[c] += 2 * (self.cameras[c].src_stride // 16)
        self.setup_stage = [setup_next if setup_go else None] + self.setup_stage[:2]


def simulate(cameras, setup, words=None, starts=None):
    """Run one frame on every camera at once. Returns (camera stats, port stats).

    By default every camera starts in cycle 0; starts can give each its own cycle.
    """
    if words is None:
        words = [pass_words(camera) for camera in cameras]
    stats = [Stats() for _ in cameras]
    partitions = []
    for index, camera in enumerate(cameras):
        s = stats[index]
        s.frame_pixels = camera.width * camera.height
        s.window_pixels = sum(p.window.pixels for p, _, _ in words[index] if not p.border)
        start = starts[index] if starts else 0
        partitions.append(Partition(setup, camera, tile_plans(words[index], setup.lanes), s, start))
    port = PortStats()
    top = Top(setup, cameras, partitions, port, stats)

    t = 0
    while not all(partition.done() for partition in partitions):
        if t > CYCLE_LIMIT:
            raise RuntimeError(f"no finish after {CYCLE_LIMIT} cycles")
        top.step(t)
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


def transfer_cycles(camera, lanes=2, latency=48):
    """Cycle of each output transfer after the first AR handshake, the camera running alone."""
    stats, port = simulate([camera], Setup(lanes, latency))
    return [t - port.first_ar for t in stats[0].transfers]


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
                  f"store full {port.store_full}, rready low {port.rready_low}, skid max {port.skid_max} pairs")
            for c, s in enumerate(stats):
                print(f"  cam{c}: cycles {s.cycles}, first transfer {s.first_out}, groups {s.groups}, "
                      f"bank reads {s.requests}, conflict cycles {s.conflict_cycles}, "
                      f"waits: fill {s.wait_fill} high water {s.wait_high_water} "
                      f"output {s.wait_output} C2 {s.wait_c2}, "
                      f"fill FIFO max {s.fill_max}, no credit {s.no_credit}, "
                      f"mean credits out {s.credits_out / s.busy_cycles:.1f}, "
                      f"credit loop {s.credits_out / s.beats:.1f}, "
                      f"mean fill FIFO {s.fifo_total / s.busy_cycles:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
