#!/usr/bin/env python3
"""Metal-only ECO of the top: the change between the routed netlist and the
patched RTL's synthesis, mapped onto named spare cells.

The routed release netlist and the patched RTL's netlist are compared by
simulated words (flow/ldc_top_eco/netlist.py). Every endpoint whose function
changed must belong to one of the changes below, and every new register must
be a flip-flop. The script then finds in the routed netlist what each change
needs, maps it onto spare kinds and picks the spares:

- a new register: a spare flop on the same clock and reset, whose D comes
  from a spare MUX2 of its own output and the data of the write (the write
  select and data are the nets whose words give the new register's next state);
- a term that leaves an endpoint's function: the gate input that reads it goes
  to a tie of a spare module (the pins are found by trying ties, one at a
  time, until the words agree);
- terms that join an endpoint (register AND an old signal, one a camera): an
  OR with the net nearest the endpoint at which OR-ing them gives the new
  words, built as a chain of A21OI and NAND2 spares.

At the end the edited netlist must give the new netlist's word at every
endpoint. The words are no proof: the equivalence check of the routed ECO
with the patched RTL is.
"""

import argparse
import collections
import itertools
import json
import re
import sys

from netlist import Cells, Netlist, Words, read_functions, read_lefs

LEAVES = [r"sg13g2_s?df.*", r"sg13g2_s?lgcp.*", r"sg13g2_dl[lh].*", r"sg13g2_antenna.*",
          r"sg13g2_fill.*", r"sg13g2_decap.*"]
SPARE = re.compile(r"spare_(\d\d)_(\w+?)_(\d+)$")
TIE_PIN = "L_LO"
TIE_LIMIT = 8

# Changes joined to an endpoint: the endpoints by pattern, and for camera c
# the old signal that the new register of camera c is ANDed with. A read
# select is the gate input paired with IRQ_EN bit 2 of that camera in the
# read-back of response bit 2, since bit 3 reads under the same select.
JOINS = [
    {"name": "interrupt", "endpoints": r"u_cfg_dec\.irq\$\S+/D",
     "term": ("register", "u_cfg_dec.g_cam[{c}].source_error")},
    {"name": "read-back", "endpoints": r"u_cfg_if\.response_store\[\d\]\[3\]\$\S+/D",
     "term": ("read_select", "u_cfg_dec.g_cam[{c}].irq_enable[2]", r"u_cfg_if\.response_store\[\d\]\[2\]\$\S+/D")},
]
NEW_REGISTER = r"u_cfg_dec\.g_cam\[(\d)\]\.irq_enable\[3\]\$\S+"
CAMERAS = 4


def fail(message):
    sys.exit(f"spare_map: {message}")


class Edited:
    """The routed netlist with connections changed and spare cells used."""

    def __init__(self, base):
        self.base = base
        self.path = base.path + " (edited)"
        self.insts = base.insts
        self.conns = dict(base.conns)
        self.driver = dict(base.driver)
        self.loads = collections.defaultdict(list, {n: list(l) for n, l in base.loads.items()})
        self.changed = set()
        self.log = []

    def direction(self, master, pin):
        return self.base.direction(master, pin)

    def connect(self, inst, pin, net):
        pins = dict(self.conns[inst])
        old = pins.get(pin)
        if old == net:
            return
        output = self.direction(self.insts[inst], pin) == "OUTPUT"
        if old is not None:
            self.changed.add(old)
            if output:
                del self.driver[old]
            else:
                self.loads[old].remove((inst, pin))
        pins[pin] = net
        self.conns[inst] = pins
        self.changed.add(net)
        if output:
            if net in self.driver:
                fail(f"{net} would get a second driver at {inst}/{pin}")
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))
        self.log.append((inst, pin, net))

    def copy(self):
        other = Edited(self.base)
        other.conns = dict(self.conns)
        other.driver = dict(self.driver)
        other.loads = collections.defaultdict(list, {n: list(l) for n, l in self.loads.items()})
        other.changed = set(self.changed)
        other.log = list(self.log)
        return other


def read_positions(path):
    places = {}
    with open(path, encoding="utf-8") as f:
        text = f.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    for entry in text[start:end].split(";"):
        match = re.search(r"- (\S+) \S+.*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return places


def read_net_layers(path):
    layers = collections.defaultdict(set)
    with open(path, encoding="utf-8") as f:
        text = f.read()
    start = text.index("\nNETS")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            layers[match.group(1).replace("\\", "")].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return layers


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [p for p in points if p]
    if not points:
        fail("no placed cell to take a position from")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def endpoints(netlist, cells):
    points = {}
    for inst, master in netlist.insts.items():
        if not cells.is_leaf(master):
            continue
        for pin, net in netlist.conns[inst].items():
            if pin in ("VDD", "VSS") or netlist.direction(master, pin) == "OUTPUT":
                continue
            points[f"{inst}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def cone(netlist, cells, net, limit=100000):
    """Gate input pins in the combinational fan-in of a net, nearest first."""
    pins, seen, queue = [], {net}, collections.deque([net])
    while queue and len(pins) < limit:
        current = queue.popleft()
        inst, _ = netlist.driver.get(current, ("", ""))
        if not inst or cells.is_leaf(netlist.insts[inst]):
            continue
        master = netlist.insts[inst]
        for pin, source in sorted(netlist.conns[inst].items()):
            if pin in ("VDD", "VSS") or netlist.direction(master, pin) == "OUTPUT":
                continue
            pins.append((inst, pin, source))
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--modules", nargs="+", required=True, help="spare modules to draw on, in order")
    parser.add_argument("--reserve", nargs="*", default=[], help="modules taken once the others run out")
    parser.add_argument("--kept-layers", nargs="*", default=[],
                        help="layers that the ECO keeps: no net that it reroutes may have wires there")
    parser.add_argument("--inserted-ports", default=r"scan_out\[\d+\]")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads that a net may have after the ECO")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--used", required=True, help="JSON list of the used spares and their pins")
    parser.add_argument("--report", required=True, help="JSON report to write")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    lef_pins = read_lefs(args.lef)
    cells = Cells(lef_pins, read_functions(args.liberty), LEAVES, args.vectors)
    start = Netlist(args.start, lef_pins)
    new = Netlist(args.new, lef_pins)
    places = read_positions(args.def_file)
    net_layers = read_net_layers(args.def_file)
    kept = set(args.kept_layers)
    start_words = Words(start, cells, args.vectors, "eco")
    new_words = Words(new, cells, args.vectors, "eco")
    mask = cells.mask
    report = {"changed": [], "new_registers": {}, "removed": [], "joins": [], "gates": {}}

    # Endpoints whose function changed, and the new registers
    new_points = endpoints(new, cells)
    start_points = endpoints(start, cells)
    inserted = re.compile(args.inserted_ports)
    changed, registers = [], {}
    for point, net in sorted(new_points.items()):
        inst = point.split("/")[0] if "/" in point else ""
        if not inst and inserted.fullmatch(point):
            continue
        if inst and inst not in start.insts:
            match = re.fullmatch(NEW_REGISTER, inst)
            if not match or "Q" not in new.conns[inst]:
                fail(f"new leaf {inst} ({new.insts[inst]}) is not a register of the change")
            registers[int(match.group(1))] = inst
            continue
        if point not in start_points:
            fail(f"the routed netlist has no endpoint {point}")
        if new_words.of(net) != start_words.of(start_points[point]):
            changed.append(point)
    report["changed"] = changed
    print(f"spare_map: {len(changed)} endpoints changed, {len(registers)} new registers")
    for point in changed:
        print(f"spare_map:   changed {point}")
    if sorted(registers) != list(range(CAMERAS)):
        fail(f"expected a new register for each camera, found {sorted(registers)}")
    uncovered = [p for p in changed if not any(re.fullmatch(j["endpoints"], p) for j in JOINS)]
    if uncovered:
        fail(f"changed endpoints that no change of this ECO covers: {uncovered}")

    # Spares of the routed start, by module and kind
    spares = collections.defaultdict(list)
    for inst, master in start.insts.items():
        match = SPARE.fullmatch(inst)
        if match:
            spares[match.group(1)].append(inst)
    order = list(args.modules) + list(args.reserve)
    taken = set()
    edited = Edited(start)
    register_q = {}

    def kind_of(inst):
        return SPARE.fullmatch(inst).group(2)

    def free_spare(kind, near, test=None):
        best = None
        for rank, group in enumerate((args.modules, args.reserve)):
            for module in group:
                for inst in spares.get(module, []):
                    if kind_of(inst) != kind or inst in taken or (test and not test(inst)):
                        continue
                    key = (rank, distance(places[inst], near))
                    if best is None or key < best[0]:
                        best = (key, inst)
            if best:
                break
        if best is None:
            fail(f"no spare {kind} left in modules {order}")
        taken.add(best[1])
        return best[1]

    def inputs_of(inst):
        master = start.insts[inst]
        return [p for p in start.conns[inst] if p not in ("VDD", "VSS")
                and start.direction(master, p) == "INPUT"]

    def place_of_net(net):
        inst, _ = start.driver.get(net, ("", ""))
        return places.get(inst)

    def new_word_forced(net, forced):
        words = Words(new, cells, args.vectors, "eco")
        for inst, value in forced.items():
            words.memo[new.conns[inst]["Q"]] = value
        return words.of(net)

    # New registers: a spare flop on the register's clock and reset, loaded
    # by a spare MUX2 from the write select and data
    for camera, inst in sorted(registers.items()):
        clock = new_words.of(new.conns[inst]["CLK"])
        reset = new_words.of(new.conns[inst]["RESET_B"])
        data_net = new.conns[inst]["D"]
        low = new_word_forced(data_net, {inst: 0})
        high = new_word_forced(data_net, {inst: mask})
        select = ~(high & ~low) & mask
        sibling = inst.replace("irq_enable[3]", "irq_enable[2]")
        if sibling not in places:
            fail(f"no placed register {sibling} to put camera {camera}'s new register beside")

        def same_domain(spare):
            pins = start.conns[spare]
            return (start_words.of(pins["CLK"]) == clock and start_words.of(pins["RESET_B"]) == reset)

        flop = free_spare("sdfrbpq_1", places[sibling], same_domain)
        start_words.rename[f"{flop}/Q"] = f"{inst}/Q"
        register_q[camera] = start.conns[flop]["Q"]

        # The select, in either polarity, and the data where it selects
        selects = [(net, polarity) for net, (driver, _) in start.driver.items()
                   for polarity in (1, 0)
                   if driver and start_words.of(net) == (select if polarity else ~select & mask)
                   and len(edited.loads[net]) < args.max_fanout]
        if not selects:
            fail(f"no routed net carries the write select of {inst}")
        select_net, polarity = min(selects, key=lambda s: (bool(net_layers[s[0]] & kept),
                                                           distance(place_of_net(s[0]) or (0, 0), places[flop]), s[0]))
        # The data: the new register's next state with its select held high
        # in the new netlist. A select is rare on random words, so matching
        # the data only where it is high would take many wrong nets.
        held = [(source, value == select) for _, _, source in cone(new, cells, data_net, limit=60)
                for value in [new_words.of(source)] if value in (select, ~select & mask)]
        if not held:
            fail(f"no net of {inst}'s fan-in carries its write select")
        forced_data = []
        for register_value in (0, mask):
            words = Words(new, cells, args.vectors, "eco")
            words.memo[new.conns[inst]["Q"]] = register_value
            for source, high in held:
                words.memo[source] = mask if high else 0
            forced_data.append(words.of(data_net))
        if forced_data[0] != forced_data[1] or forced_data[0] in (0, mask):
            fail(f"holding the write select of {inst} high does not give its data")
        data = [net for net, (driver, _) in start.driver.items() if driver and start_words.of(net) == forced_data[0]
                and len(edited.loads[net]) < args.max_fanout]
        if not data:
            fail(f"no routed net carries the write data of {inst}")
        data_net_start = min(data, key=lambda n: (bool(net_layers[n] & kept), distance(place_of_net(n) or (0, 0), places[flop]),
                                                  len(start.loads[n]), n))
        mux = free_spare("mux2_1", places[flop])
        mux_out = f"eco_{flop}_D"
        edited.connect(mux, "S", select_net)
        edited.connect(mux, "A1" if polarity else "A0", data_net_start)
        edited.connect(mux, "A0" if polarity else "A1", register_q[camera])
        edited.connect(mux, "X", mux_out)
        edited.connect(flop, "D", mux_out)
        report["new_registers"][inst] = {"flop": flop, "mux": mux, "select": select_net,
                                         "select_polarity": polarity, "data": data_net_start}
        print(f"spare_map: {inst} -> {flop}, D from {mux} (S {select_net}{'' if polarity else ' inverted'}, data {data_net_start})")

    # Words of an edited netlist: spare flops take their register's word,
    # ties read 0, and the new registers read 0 where asked
    def words_of(netlist, registers_low=False):
        words = Words(netlist, cells, args.vectors, "eco")
        words.rename = dict(start_words.rename)
        for net in netlist.driver:
            if net.startswith("<tie"):
                words.memo[net] = 0
        if registers_low:
            for q in register_q.values():
                words.memo[q] = 0
        return words

    # Joins: remove what leaves the endpoint, then OR in the new terms
    plans = []
    for join in JOINS:
        points = [p for p in changed if re.fullmatch(join["endpoints"], p)]
        if not points:
            fail(f"{join['name']}: no changed endpoint")
        forced = {registers[c]: 0 for c in registers}
        base = {p: new_word_forced(new_points[p], forced) for p in points}
        target = {p: new_words.of(new_points[p]) for p in points}

        # Ties for removed terms, tried pin by pin
        def differing(words):
            return sum((words.of(start_points[p]) ^ base[p]).bit_count() for p in points)

        left = differing(words_of(edited, True))
        while left:
            best = None
            for point in points:
                for inst, pin, source in cone(edited, cells, start_points[point]):
                    if source.startswith("<tie"):
                        continue
                    trial = edited.copy()
                    trial.driver["<tie>"] = ("", "<tie>")
                    trial.connect(inst, pin, "<tie>")
                    count = differing(words_of(trial, True))
                    if count < left and (best is None or count < best[0]):
                        best = (count, inst, pin, source)
            if best is None:
                fail(f"{join['name']}: no tie brings the words to the new function with the new registers at 0")
            left, inst, pin, source = best
            report["removed"].append({"join": join["name"], "pin": f"{inst}/{pin}", "net": source})
            edited.connect(inst, pin, f"<tie:{inst}/{pin}>")
            edited.driver[f"<tie:{inst}/{pin}>"] = ("", f"<tie:{inst}/{pin}>")
            print(f"spare_map: {join['name']}: {inst}/{pin} leaves {source} for a tie")

        # The term of each camera
        terms = []
        for camera in range(CAMERAS):
            kind = join["term"][0]
            if kind == "register":
                holder = join["term"][1].format(c=camera)
                term_net = holder
                if term_net not in start.driver:
                    fail(f"{join['name']}: no net {term_net}")
            else:
                register = join["term"][1].format(c=camera)
                pattern = join["term"][2]
                partners = set()
                for point, net in start_points.items():
                    if not re.fullmatch(pattern, point):
                        continue
                    for inst, pin, source in cone(start, cells, net):
                        if source != register:
                            continue
                        master = start.insts[inst]
                        partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(pin)
                        if not master.startswith("sg13g2_a22oi") or partner is None:
                            fail(f"{join['name']}: {register} enters the read-back at {inst}/{pin} ({master}), not an AND-OR gate")
                        partners.add(start.conns[inst][partner])
                if len(partners) != 1:
                    fail(f"{join['name']}: read select of camera {camera} not found once: {sorted(partners)}")
                term_net = partners.pop()
            terms.append((register_q[camera], term_net))

        # Where the terms join: the net nearest the endpoints at which OR-ing
        # them gives the new words at every endpoint of the join
        def or_terms(words):
            value = 0
            for q, net in terms:
                value |= words.of(q) & words.of(net)
            return value

        joined = None
        for inst, pin, source in [("", "", start_points[points[0]])] + cone(edited, cells, start_points[points[0]]):
            if source.startswith("<tie") or source in [q for q, _ in terms]:
                continue
            driver = edited.driver.get(source, ("", ""))[0]
            if not driver or cells.is_leaf(edited.insts[driver]):
                continue
            words = words_of(edited)
            words.memo[source] = words.of(source) | or_terms(words_of(edited))
            if all(words.of(start_points[p]) == target[p] for p in points):
                joined = source
                break
        if joined is None:
            fail(f"{join['name']}: no net at which OR-ing the new terms gives the new words")

        plans.append((join, points, joined, terms, list(edited.loads[joined])))

    # Each join is an A21OI and NAND2 chain: y = ~(x | t0), then
    # x | t0 | t1 = NAND2(y, NAND2 of t1), and so on two terms a step. The
    # spares are picked gate by gate, nearest the cells that each gate
    # connects, for each order of the joins, and the order with the shorter
    # wire is kept.
    def chains(order):
        saved = set(taken)
        length, result = 0.0, []
        for join, points, joined, terms, loads in order:
            end = centre([places.get(i) for i, _ in loads])
            previous = [place_of_net(joined)]
            gates = []
            for index in range(0, len(terms), 2):
                (qa, sa), (qb, sb) = terms[index], terms[index + 1]
                picks = []
                for kind, inputs in (("a21oi_1", [place_of_net(qa), place_of_net(sa)] + previous),
                                     ("nand2_1", [place_of_net(qb), place_of_net(sb)])):
                    inst = free_spare(kind, centre(inputs + [end]))
                    length += sum(distance(places[inst], p) for p in inputs if p)
                    picks.append(inst)
                join_gate = free_spare("nand2_1", centre([places[i] for i in picks] + [end]))
                length += sum(distance(places[join_gate], places[i]) for i in picks)
                previous = [places[join_gate]]
                gates.append((picks[0], picks[1], join_gate, qa, sa, qb, sb))
            length += sum(distance(previous[0], places[i]) for i, _ in loads)
            result.append((join, points, joined, terms, loads, gates))
        taken.clear()
        taken.update(saved)
        return length, result

    length, planned = min((chains(order) for order in itertools.permutations(plans)), key=lambda c: c[0])
    for join, points, joined, terms, loads, gates in planned:
        name = join["name"].replace("-", "_")
        current = joined
        used = []
        for step, (aoi, nand_term, nand_join, qa, sa, qb, sb) in enumerate(gates):
            taken.update((aoi, nand_term, nand_join))
            low_net = f"eco_{name}_{2 * step}_n"
            term_net = f"eco_{name}_{2 * step + 1}_t"
            high_net = f"eco_{name}_{2 * step + 1}"
            for inst, pin, net in ((aoi, "A1", qa), (aoi, "A2", sa), (aoi, "B1", current), (aoi, "Y", low_net),
                                   (nand_term, "A", qb), (nand_term, "B", sb), (nand_term, "Y", term_net),
                                   (nand_join, "A", low_net), (nand_join, "B", term_net), (nand_join, "Y", high_net)):
                edited.connect(inst, pin, net)
            used += [aoi, nand_term, nand_join]
            current = high_net
        for inst, pin in loads:
            edited.connect(inst, pin, current)
        report["joins"].append({"name": join["name"], "endpoints": points, "net": joined,
                                "terms": [list(t) for t in terms], "gates": used, "out": current})
        print(f"spare_map: {join['name']}: terms join at {joined} through {', '.join(used)}")
    print(f"spare_map: join chains take {length:.0f} um of wire between cells, as the crow flies on the grid")

    # Ties of the removed terms: the nearest spare tie with room, once the
    # used spares' inputs have left them
    ties = {}
    for module in order:
        for inst in spares.get(module, []):
            if kind_of(inst) == "tie":
                ties[inst] = start.conns[inst][TIE_PIN]
    tie_nets = set(ties.values())
    for inst in sorted(taken):
        for pin in inputs_of(inst):
            if edited.conns[inst].get(pin) in tie_nets:
                fail(f"{inst}/{pin} is used but still on its tie")
    for removal in report["removed"]:
        inst, pin = removal["pin"].split("/")
        here = places[inst]
        choices = sorted((distance(places[t], here), t) for t, n in ties.items() if len(edited.loads[n]) < TIE_LIMIT)
        if not choices:
            fail(f"no spare tie with room for {inst}/{pin}")
        tie = choices[0][1]
        placeholder = edited.conns[inst][pin]
        edited.connect(inst, pin, ties[tie])
        edited.driver.pop(placeholder, None)
        edited.changed.discard(placeholder)
        removal["tie"] = tie
        print(f"spare_map: {inst}/{pin} -> {ties[tie]} ({tie})")

    # Every endpoint of the edited netlist against the new one
    words = words_of(edited)
    wrong = []
    for point, net in sorted(new_points.items()):
        inst = point.split("/")[0] if "/" in point else ""
        if not inst and inserted.fullmatch(point):
            continue
        if inst in registers.values():
            camera = next(c for c, r in registers.items() if r == inst)
            flop = report["new_registers"][inst]["flop"]
            mine = edited.conns[flop][point.split("/")[1]] if point.split("/")[1] in edited.conns[flop] else None
            if mine is None or words.of(mine) != new_words.of(net):
                wrong.append(point)
            continue
        if words.of(edited.conns[inst][point.split("/")[1]] if inst else point) != new_words.of(net):
            wrong.append(point)
    if wrong:
        fail(f"the edited netlist differs from the new one at {len(wrong)} endpoints: {wrong[:8]}")
    print(f"spare_map: the edited netlist gives the new words at all {len(new_points)} endpoints")

    # Edits, used spares and changed nets
    nets = sorted(n for n in edited.changed if not n.startswith("<"))
    crowded = sorted(n for n in nets if len(edited.loads[n]) > max(args.max_fanout, len(start.loads.get(n, []))))
    if crowded:
        fail(f"nets over the fan-out limit of {args.max_fanout} after the ECO: {crowded}")
    on_kept = sorted(n for n in nets if net_layers[n] & kept)
    if on_kept:
        fail(f"nets that the ECO reroutes have wires on kept layers: {on_kept}")
    created = sorted(n for n in nets if n not in start.driver and n not in start.loads)
    with open(args.edits, "w", encoding="utf-8") as out:
        out.write("# Written by flow/ldc_top_eco/spare_map.py: the ECO's connections on the routed start\n")
        for net in created:
            out.write(f"eco::add_net {{{net}}}\n")
        for inst, pin, net in edited.log:
            if net.startswith("<"):
                continue
            out.write(f"eco::connect {{{inst}}} {pin} {{{net}}}\n")
        for net in nets:
            out.write(f"eco::changed {{{net}}}\n")
        for join in report["joins"]:
            for point in join["endpoints"]:
                out.write(f"eco::endpoint {{{point}}}\n")
        for register in report["new_registers"].values():
            out.write(f"eco::endpoint {{{register['flop']}/D}}\n")
    used = {}
    for inst in sorted(taken):
        used[inst] = {p: n for p, n in sorted(edited.conns[inst].items()) if p not in ("VDD", "VSS")}
    tied = collections.defaultdict(list)
    for removal in report["removed"]:
        tied[removal["tie"]].append(removal["pin"])
    with open(args.used, "w", encoding="utf-8") as out:
        json.dump({"written_by": "flow/ldc_top_eco/spare_map.py", "spares": used, "tied": dict(sorted(tied.items()))},
                  out, indent=1)
        out.write("\n")
    kinds = collections.Counter(kind_of(i) for i in taken)
    modules = collections.Counter(SPARE.fullmatch(i).group(1) for i in taken)
    report["used"] = used
    report["kinds"] = dict(sorted(kinds.items()))
    report["modules"] = dict(sorted(modules.items()))
    report["nets"] = nets
    with open(args.report, "w", encoding="utf-8") as out:
        json.dump(report, out, indent=1)
        out.write("\n")
    print(f"spare_map: {len(taken)} spares used ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}),"
          f" modules {', '.join(f'{m} {v}' for m, v in sorted(modules.items()))}; {len(nets)} nets changed")


if __name__ == "__main__":
    main()
