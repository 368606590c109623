#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_routing.py : nets, wiring and cells of two routed DEFs
# ----------------------------------------------------------------
import argparse
import collections
import hashlib
import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
FLIP_FLOP = re.compile(r"(ASYNC_)?S?DFF?[HL]")
CLOCK_NAME = re.compile(r"clknet_")
REPORTED = 12


# ----------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------
class Net:
    __slots__ = ("use", "connections", "routing", "length", "vias", "segments")

    def __init__(self):
        self.use = "SIGNAL"
        self.connections = ()
        self.routing = ""
        self.length = 0
        self.vias = 0
        self.segments = 0


def wiring(tokens, net):
    """Canonical text of a net's wiring, its length in database units and its via count.

    Segments are taken apart at NEW, '*' coordinates are filled in, and
    the segments are sorted, so that a DEF written again in another order
    reads the same.
    """
    segments = []
    current = []
    for token in tokens:
        if token == "NEW":
            segments.append(current)
            current = []
        else:
            current.append(token)
    segments.append(current)

    canonical = []
    for segment in segments:
        if not segment:
            continue
        words = []
        previous = None
        k = 0
        virtual = False
        while k < len(segment):
            token = segment[k]
            if token == "(":
                end = segment.index(")", k)
                values = segment[k + 1:end]
                if words and words[-1] == "RECT":
                    words.append("(" + " ".join(values) + ")")
                else:
                    x = values[0] if values[0] != "*" else previous[0]
                    y = values[1] if values[1] != "*" else previous[1]
                    point = (x, y)
                    if previous is not None and not virtual:
                        net.length += abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
                    previous = point
                    virtual = False
                    words.append("(" + " ".join((x, y) + tuple(values[2:])) + ")")
                k = end + 1
                continue
            if token == "VIRTUAL":
                virtual = True
            elif token not in ("TAPER", "RECT", "MASK", "STYLE", "TAPERRULE") and previous is not None \
                    and not (words and words[-1] in ("MASK", "STYLE", "TAPERRULE")):
                net.vias += 1
            words.append(token)
            k += 1
        canonical.append(" ".join(words))
        net.segments += 1
    return "\n".join(sorted(canonical))


def read_net(statement):
    tokens = statement.split()
    net = Net()
    name = tokens[1]
    connections = []
    k = 2
    while k < len(tokens) and tokens[k] == "(":
        end = tokens.index(")", k)
        connections.append((tokens[k + 1], tokens[k + 2]))
        k = end + 1
    blocks = []
    options = []
    while k < len(tokens):
        token = tokens[k]
        if token == ";":
            break
        if token != "+":
            raise ValueError(f"net {name}: unexpected {token!r}")
        keyword = tokens[k + 1]
        end = k + 2
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if keyword in ROUTING:
            blocks.append((keyword, tokens[k + 2:end]))
        elif keyword == "USE":
            net.use = tokens[k + 2]
        else:
            options.append(" ".join(tokens[k + 1:end]))
        k = end
    net.connections = tuple(sorted(connections))
    texts = [" ".join(options)] if options else []
    for keyword, body in blocks:
        texts.append(keyword + "\n" + wiring(body, net))
    text = "\n".join(texts)
    net.routing = hashlib.blake2b(text.encode(), digest_size=16).hexdigest() if blocks else ""
    if options and not blocks:
        net.routing = "options " + " ".join(options)
    return name, net


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.declared = {}
        self.ended = set()
        self.components = {}
        self.pins = {}
        self.special = collections.OrderedDict()
        self.nets = {}
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        self.die = " ".join(words)
                    elif words[:1] and words[0] in SECTIONS and len(words) == 3:
                        section = words[0]
                        self.declared[section] = int(words[1])
                    continue
                if stripped == f"END {section}":
                    if statement:
                        raise ValueError(f"{path}: {section} ends inside a statement")
                    self.ended.add(section)
                    section = None
                    continue
                if not stripped:
                    continue
                if stripped.startswith("- ") and statement and section != "SPECIALNETS":
                    raise ValueError(f"{path}: statement without ';' before {stripped[:60]!r}")
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                self.store(section, statement)
                statement = []
        missing = [s for s in SECTIONS if s not in self.ended]
        if missing:
            raise ValueError(f"{path} has no complete {', '.join(missing)} section")
        for section, store in (("COMPONENTS", self.components), ("PINS", self.pins),
                               ("SPECIALNETS", self.special), ("NETS", self.nets)):
            if len(store) != self.declared[section]:
                raise ValueError(f"{path}: {len(store)} of {self.declared[section]} {section} read")
        if self.units is None:
            raise ValueError(f"{path} gives no distance units")

    def store(self, section, lines):
        if not lines[0].startswith("- "):
            raise ValueError(f"{self.path}: cannot read {section} statement {lines[0][:60]!r}")
        name = lines[0].split()[1]
        if section == "NETS":
            _name, net = read_net(" ".join(lines))
            self.nets[name] = net
        elif section == "SPECIALNETS":
            self.special[name] = [" ".join(line.split()) for line in lines]
        else:
            store = self.components if section == "COMPONENTS" else self.pins
            store[name] = " ".join(" ".join(lines).split())


def master_of(statement):
    return statement.split()[2]


def read_flip_flops(paths):
    """Masters with a CLK input and a Q or QN output, from the cell LEFs."""
    masters = set()
    for path in paths:
        macro = None
        pins = set()
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, pins = words[1], set()
            elif words[:1] == ["PIN"] and macro:
                pins.add(words[1])
            elif words[:2] == ["END", macro] and macro:
                if "CLK" in pins and pins & {"Q", "QN"} and "GCLK" not in pins:
                    masters.add(macro)
                macro = None
    return masters


def read_list(path):
    names = []
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            names.append(fields[0])
    return names


# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def report(kind, messages, failures):
    for message in messages[:REPORTED]:
        print(f"FAIL  {kind}: {message}")
        failures.append(kind)
    if len(messages) > REPORTED:
        print(f"FAIL  {kind}: {len(messages) - REPORTED} more like these")
        failures.extend([kind] * (len(messages) - REPORTED))


def compare_sections(start, final, failures, fill=None, added=None):
    if start.units != final.units or start.die != final.die:
        report("outline", [f"{final.die} at {final.units} units, was {start.die} at {start.units}"], failures)

    # Fill cells placed again are left out, and listed new cells may be added
    before_cells, after_cells = start.components, final.components
    if fill is not None:
        before_cells = {n: c for n, c in before_cells.items() if not fill.match(master_of(c))}
        after_cells = {n: c for n, c in after_cells.items() if not fill.match(master_of(c))}
        print(f"note  fill cells left out: {len(start.components) - len(before_cells)} before, "
              f"{len(final.components) - len(after_cells)} after")
    allowed = set()
    if added is not None:
        allowed = {n for n in after_cells if plain(n) in added}
        missing = sorted(added - {plain(n) for n in after_cells})
        report("component", [f"{n} is listed as added but not in {final.path}" for n in missing], failures)
        for name in sorted(allowed):
            print(f"ok    {plain(name)} added as listed ({master_of(after_cells[name])})")

    # Components and pins, statement by statement
    for kind, before, after in (("component", before_cells, after_cells), ("pin", start.pins, final.pins)):
        messages = [f"{plain(n)} removed ({before[n]})" for n in sorted(set(before) - set(after))]
        messages += [f"{plain(n)} added ({after[n]})" for n in sorted(set(after) - set(before))
                     if kind != "component" or n not in allowed]
        messages += [f"{plain(n)}: {before[n]} -> {after[n]}" for n in sorted(set(before) & set(after))
                     if before[n] != after[n]]
        report(kind, messages, failures)
        if not messages:
            print(f"ok    {len(after)} {kind} statements equal")

    # Special wiring, line by line
    messages = []
    for name in sorted(set(start.special) | set(final.special)):
        before, after = start.special.get(name), final.special.get(name)
        if before is None or after is None:
            messages.append(f"{name} {'added' if before is None else 'removed'}")
        elif before != after:
            line = next((k for k, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            messages.append(f"{name} differs from its line {line + 1} ({len(before)} lines, now {len(after)})")
    report("special nets", messages, failures)
    if not messages:
        print(f"ok    SPECIALNETS equal ({sum(len(lines) for lines in final.special.values())} lines)")


def compare_nets(start, final, flip_flop, changed_list, limit, failures, neighbours=0):
    names = set(start.nets) | set(final.nets)
    empty = Net()
    connected = []
    rerouted = []
    for name in sorted(names):
        before = start.nets.get(name, empty)
        after = final.nets.get(name, empty)
        if before.connections != after.connections:
            connected.append(name)
        if before.routing != after.routing:
            rerouted.append(name)
    connected_set = set(connected)

    print(f"\nnets whose connections changed: {len(connected)}")
    for name in connected:
        before = set(start.nets.get(name, empty).connections)
        after = set(final.nets.get(name, empty).connections)
        state = " (new)" if name not in start.nets else " (removed)" if name not in final.nets else ""
        added = " ".join(f"+{plain(o)}/{p}" for o, p in sorted(after - before))
        removed = " ".join(f"-{plain(o)}/{p}" for o, p in sorted(before - after))
        print(f"  {plain(name)}{state}  {added} {removed}".rstrip())

    # Rerouted nets and their wire
    scale = 1.0 / start.units
    print(f"\nnets rerouted: {len(rerouted)} (at most {limit})")
    print(f"  {'net':44} {'clock':5} {'pins':7} {'listed':6} {'wire um':>9} {'now um':>9} {'vias':>5} {'now':>5}")
    totals = [0, 0, 0, 0]
    for name in rerouted:
        before = start.nets.get(name, empty)
        after = final.nets.get(name, empty)
        clock = "CLOCK" in (before.use, after.use) or bool(CLOCK_NAME.match(name))
        listed = "-" if changed_list is None else ("yes" if name in changed_list else "no")
        print(f"  {plain(name)[:44]:44} {'yes' if clock else 'no':5} "
              f"{'changed' if name in connected_set else 'kept':7} {listed:6} "
              f"{before.length * scale:9.2f} {after.length * scale:9.2f} {before.vias:5d} {after.vias:5d}")
        totals = [t + v for t, v in zip(totals, (before.length, after.length, before.vias, after.vias))]
    print(f"  {'total':44} {'':5} {'':7} {'':6} {totals[0] * scale:9.2f} {totals[1] * scale:9.2f} "
          f"{totals[2]:5d} {totals[3]:5d}")

    # Rerouted nets must be nets that the fix changed
    kept_pins = [n for n in rerouted if n not in connected_set]
    unlisted = [n for n in kept_pins if changed_list is None or n not in changed_list]
    for name in unlisted[:neighbours]:
        print(f"note  {plain(name)} was rerouted with its connections kept, a neighbour of the fix's wires")
    report("rerouted", [f"{plain(n)} was rerouted but its connections did not change"
                        for n in unlisted[neighbours:]], failures)
    for name in kept_pins:
        if changed_list is not None and name in changed_list:
            print(f"note  {plain(name)} was rerouted with its connections kept; the fix lists it as changed")
    if len(rerouted) > limit:
        report("rerouted", [f"{len(rerouted)} nets rerouted, at most {limit}"], failures)

    # Clock nets: only a leaf that gains flip-flops may change
    messages = []
    for name in sorted(set(rerouted) | connected_set):
        before = start.nets.get(name, empty)
        after = final.nets.get(name, empty)
        if not ("CLOCK" in (before.use, after.use) or CLOCK_NAME.match(name)):
            continue
        added = set(after.connections) - set(before.connections)
        removed = set(before.connections) - set(after.connections)
        flops = {(o, p) for o, p in added if p == "CLK" and flip_flop(o)}
        if removed or added - flops:
            messages.append(f"{plain(name)}: connections changed beyond new flip-flop clock pins "
                            f"(+{len(added - flops)} other, -{len(removed)})")
        elif name in rerouted and not flops:
            messages.append(f"{plain(name)} was rerouted without gaining a flip-flop clock pin")
        elif flops:
            print(f"ok    clock net {plain(name)} gains {len(flops)} flip-flops "
                  f"({', '.join(plain(o) for o, _p in sorted(flops))})")
    report("clock net", messages, failures)

    # The fix's own list of changed nets
    if changed_list is not None:
        messages = [f"{plain(n)} is listed but not in {final.path}" for n in sorted(changed_list)
                    if n not in final.nets]
        messages += [f"{plain(n)} changed its connections but is not listed" for n in connected
                     if n in final.nets and n not in changed_list]
        report("changed list", messages, failures)
        for name in sorted(changed_list):
            if name in final.nets and name not in connected_set and name not in rerouted:
                print(f"note  {plain(name)} is listed as changed but its connections and wiring are kept")
    return connected, rerouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the fix")
    parser.add_argument("--final", required=True, help="routed DEF after the fix")
    parser.add_argument("--changed", help="nets that the fix changed, one a line")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, which tell the flip-flops apart")
    parser.add_argument("--max-rerouted", type=int, default=60)
    parser.add_argument("--fill", help="pattern of the fill cells' masters, which are left out")
    parser.add_argument("--added", help="cells that the fix added, as 'added NAME' lines")
    parser.add_argument("--neighbours", type=int, default=0,
                        help="nets that the router may reroute with their connections kept")
    arguments = parser.parse_args()

    try:
        changed_list = set(read_list(arguments.changed)) if arguments.changed else None
        start = Layout(arguments.start)
        final = Layout(arguments.final)
        masters = read_flip_flops(arguments.lef) if arguments.lef else None
        fill = re.compile(arguments.fill) if arguments.fill else None
        added = None
        if arguments.added:
            added = {line.split()[1] for line in open(arguments.added) if line.startswith("added ")}
            if not added:
                raise ValueError(f"{arguments.added} lists no added cell")
    except (OSError, ValueError, IndexError, re.error) as error:
        print(f"FAIL  input: {error}")
        print("compare_routing: FAIL, inputs unreadable")
        return 1
    if changed_list is not None and not changed_list:
        print(f"FAIL  input: {arguments.changed} lists no net")
        print("compare_routing: FAIL, inputs unreadable")
        return 1
    if masters is not None and not masters:
        print(f"FAIL  input: no flip-flop in {' '.join(arguments.lef)}")
        print("compare_routing: FAIL, inputs unreadable")
        return 1
    print(f"compare_routing: {arguments.start} ({len(start.nets)} nets) against "
          f"{arguments.final} ({len(final.nets)} nets)")

    def flip_flop(owner):
        statement = final.components.get(owner)
        if statement is None:
            return False
        master = master_of(statement)
        return master in masters if masters is not None else bool(FLIP_FLOP.match(master))

    failures = []
    compare_sections(start, final, failures, fill, added)
    connected, rerouted = compare_nets(start, final, flip_flop, changed_list, arguments.max_rerouted, failures,
                                       arguments.neighbours)

    print()
    if failures:
        kinds = ", ".join(dict.fromkeys(failures))
        print(f"compare_routing: FAIL, {len(failures)} findings ({kinds})")
        return 1
    print(f"compare_routing: PASS, {len(rerouted)} nets rerouted, {len(connected)} with changed connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
