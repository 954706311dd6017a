# Check of one level's hand-off views against its database and its sign-off timing
import os
import re
import sys
import tomllib

import odb

views = os.environ["VIEWS_DIR"]
signoff = os.environ["VIEWS_SIGNOFF"]
with open(os.environ["VIEWS_CONFIG"], "rb") as stream:
    config = tomllib.load(stream)
corners = ["SS", "TT", "FF"]
modes = [mode["name"] for mode in config["mode"]]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(name):
    with open(os.path.join(views, name)) as stream:
        return stream.read()


# Files
names = ["stq.gds", "stq.lef", "stq.v"] + [f"stq_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
names += [f"stq_{mode}.sdc" for mode in modes]
if "frozen" in config:
    names.append("changed_instances.txt")
missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
           or os.path.getsize(os.path.join(views, name)) == 0]
for name in missing:
    fail(f"missing or empty view {name}")
print(f"views: files {len(names) - len(missing)} of {len(names)} present")
if missing:
    print("check_views FAIL")
    sys.exit(1)
texts = {name: read(name) for name in ["stq.lef"] + [f"stq_{corner}.lib" for corner in corners]}
for mode in modes:
    text = read(f"stq_{mode}.sdc")
    if not re.search(r"^create_clock ", text, re.M) or re.search(r"^source |at_mean_arrival", text, re.M):
        fail(f"stq_{mode}.sdc has no clock or does not stand alone")
for corner in corners:
    if not re.search(r'^\s*cell\s*\("stq"\)', texts[f"stq_{corner}.lib"], re.M):
        fail(f"stq_{corner}.lib has no cell stq")

# Bad input, applied to the texts in memory
if os.environ.get("VIEWS_CASE"):
    print(f"applying the case {os.environ['VIEWS_CASE']}")
    exec(open(os.environ["VIEWS_CASE"]).read(), {"texts": texts})

# Database
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["VIEWS_DB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
notches = {(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
           (obstruction.getBBox() for obstruction in block.getObstructions())
           if box.xMax() == die[2] and box.yMax() == die[3] and box.xMin() > 0}
if len(notches) != 1:
    fail(f"{len(notches)} notch boxes in the database, 1 expected")
    notches = {die[2:] * 2}
notch = notches.pop()
terminals = {}
for term in block.getBTerms():
    shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for pin in term.getBPins() for box in pin.getBoxes())
    terminals[term.getName()] = (term.getIoType(), shapes)

# Abstract
pins = {}
obstructions = {}
pin = layer = None
section = "header"
for number, line in enumerate(texts["stq.lef"].splitlines(), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        pin, layer, section = words[1], None, "pin"
        pins[pin] = ["", []]
    elif words[0] == "OBS":
        section, layer = "obs", None
    elif words[0] == "DIRECTION" and section == "pin":
        pins[pin][0] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(round(float(value) * units) for value in words[1:5])
        if section == "pin" and layer:
            pins[pin][1].append((layer, *box))
        elif section == "obs" and layer:
            obstructions.setdefault(layer, []).append(box)
        else:
            fail(f"stq.lef line {number}: a rectangle outside a pin or obstruction layer")
    elif words[0] == "SIZE":
        size = (round(float(words[1]) * units), round(float(words[3]) * units))
        if size != (die[2] - die[0], die[3] - die[1]):
            fail(f"stq.lef size {words[1]} by {words[3]} differs from the die")

moved = 0
for name, (direction, shapes) in sorted(terminals.items()):
    if name not in pins:
        fail(f"abstract: port {name} missing")
        moved += 1
    elif pins[name][0] != direction:
        fail(f"abstract: port {name} is {pins[name][0]}, the database has {direction}")
        moved += 1
    elif sorted(pins[name][1]) != shapes:
        fail(f"abstract: port {name} shapes {sorted(pins[name][1])[:2]} differ from the database's {shapes[:2]}")
        moved += 1
for name in sorted(set(pins) - set(terminals)):
    fail(f"abstract: pin {name} is not a port of the database")
    moved += 1
print(f"views: abstract pins {len(pins)}, database ports {len(terminals)}, {moved} differ in direction, layer or rectangle")


# Each obstruction layer must cover the L exactly: inside the die, clear of the notch, and with the L's area.
def area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                total += (right - left) * (high - low)
                top = high
            elif high > top:
                total += (right - left) * (high - top)
                top = high
    return total


outline = area([(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])])
wrong = []
for layer, boxes in sorted(obstructions.items()):
    outside = [box for box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]
               or (box[2] > notch[0] and box[3] > notch[1])]
    if outside or area(boxes) != outline:
        wrong.append(layer)
        fail(f"abstract: obstructions on {layer} are not the L ({len(outside)} reach the notch or leave the die)")
if not obstructions:
    fail("abstract: no obstructions")
print(f"views: abstract obstructions on {len(obstructions)} layers against the L with the notch at "
      f"{notch[0] / units:.3f} {notch[1] / units:.3f}, {len(wrong)} differ")


# Timing models
# Pins of a model: {name: {"direction": ..., "arcs": [(related pin, timing type, {table: (index, values)})]}}
def liberty_pins(text):
    found = {}
    pin = arc = table = None
    for line in text.splitlines():
        line = line.strip()
        if match := re.match(r'pin\("([^"]+)"\)\s*\{', line):
            pin = found[match[1]] = {"direction": "", "arcs": []}
        elif line.startswith("timing()") and pin is not None:
            arc = {"related": "", "type": "", "tables": {}}
            pin["arcs"].append(arc)
        elif match := re.match(r"direction\s*:\s*(\w+)", line):
            pin["direction"] = match[1]
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', line):
            arc["related"] = match[1]
        elif match := re.match(r"timing_type\s*:\s*(\w+)", line):
            arc["type"] = match[1]
        elif match := re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)", line):
            table = arc["tables"][match[1]] = [[0.0], []]
        elif match := re.match(r'index_1\("([^"]+)"\)', line):
            if table is not None and not table[1]:
                table[0] = [float(value) for value in match[1].split(",")]
        elif match := re.match(r'values\("([^"]+)"\)', line):
            if table is not None and not table[1]:
                table[1] = [float(value) for value in match[1].split(",")]
        elif line.startswith(("rise_transition", "fall_transition")):
            table = None
    return found


def lookup(table, load):
    index, values = table
    if len(values) != len(index):
        raise ValueError("a table that is not one-dimensional")
    if len(values) == 1:
        return values[0]
    at = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= load), len(index) - 1)))
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Sign-off facts of one mode and corner, times in ps
def signoff_facts(mode, corner):
    facts = {"period": {}, "uncertainty": {}, "input": {}, "output": {}, "load": {}, "reference": {},
             "ports": {}, "constant": set(), "exception": set(), "output_slack": {}}
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} is incomplete")
    for row in rows:
        kind = row[0]
        if kind == "clock":
            facts["period"][row[1]] = float(row[2]) * 1000
        elif kind == "reference":
            facts["reference"][row[1]] = float(row[3]) * 1000
        elif kind == "port":
            facts["ports"][row[1]] = row[2]
            if row[4] == "1":
                facts["constant"].add(row[1])
        elif kind == "slack" and row[1] == "max":
            slack = float(row[4]) * 1000
            if row[3] == "1" and row[2] == "output setup":
                facts["output_slack"][row[5]] = min(slack, facts["output_slack"].get(row[5], slack))
        elif kind == "sdc":
            command, words = row[1], row[2:]
            if command == "set_clock_uncertainty" and words[0] == "-setup":
                facts["uncertainty"][words[2]] = float(words[1]) * 1000
            elif command in ("set_input_delay", "set_output_delay") and "-max" in words:
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                side = "input" if command == "set_input_delay" else "output"
                for port in words[-1].removeprefix("ports:").split():
                    facts[side][port] = (clock, float(words[0]) * 1000)
            elif command == "set_load":
                for port in words[-1].removeprefix("ports:").split():
                    facts["load"][port] = float(words[1])
            elif command in ("set_max_delay", "set_false_path") and "-hold" not in words:
                for word in " ".join(words).split():
                    if word.startswith("ports:"):
                        facts["exception"].add(word.removeprefix("ports:"))
    return facts


# The clock port's late driver delay, which sign-off counts and the model leaves out, from sign-off's path report
def driver_delays(mode, corner):
    delays = {}
    with open(os.path.join(signoff, "timing", mode, corner, "setup.rpt")) as stream:
        for line in stream:
            if match := re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+\^ (\S+) \(in\)$", line):
                delays[match[3]] = max(delays.get(match[3], 0.0), float(match[1]) * 1000)
    return delays


# Each input's own worst setup slack at one corner, from the project's timing session on the views
def input_slacks(corner):
    slacks = {}
    path = os.path.join(os.environ["VIEWS_INPUT_SLACKS"], f"inputs_{corner}.tsv")
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} is incomplete")
    for row in rows[:-1]:
        if len(row) != 2:
            raise ValueError(f"{path}: cannot read {row}")
        if row[1] != "none":
            slacks[row[0]] = float(row[1])
    return slacks


# Tolerance
# The models carry no on-chip variation and have ideal edges at the inputs. Sign-off derates the reference latency,
# the data path and the capture latency by 5%, together up to about 1.6 periods, and drives each input through a
# BUFx2, so a port may differ from sign-off by up to 10% of its clock period.
TOLERANCE = 0.10
mode = "func"
if mode not in modes:
    fail(f"no mode {mode} in {os.environ['VIEWS_CONFIG']}")
print(f"views: timing models compared in {mode} only, the mode they are written in; not compared: "
      f"{', '.join(sorted(set(modes) - {mode})) or 'none'}")
for corner in corners:
    try:
        model = liberty_pins(texts[f"stq_{corner}.lib"])
        facts = signoff_facts(mode, corner)
        drivers = driver_delays(mode, corner)
        facts["input_slack"] = input_slacks(corner)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{corner}: cannot read the model or sign-off: {error}")
        continue
    compared = {"input": [], "output": []}
    skipped = 0
    for port, direction in sorted(facts["ports"].items()):
        if direction not in ("input", "output") or port not in facts[direction]:
            continue
        if port in facts["constant"] or port in facts["exception"]:
            skipped += 1
            continue
        clock, delay = facts[direction][port]
        if clock not in facts["reference"] or clock not in drivers or clock not in facts["uncertainty"]:
            fail(f"{corner}: no reference latency, clock port driver or uncertainty for {clock} in sign-off")
            continue
        if port not in model:
            fail(f"{corner}: port {port} missing from the model")
            continue
        kind, keys = {"input": ("setup_rising", ("rise_constraint", "fall_constraint")),
                      "output": ("rising_edge", ("cell_rise", "cell_fall"))}[direction]
        tables = [arc["tables"] for arc in model[port]["arcs"] if arc["related"] == clock and arc["type"] == kind]
        measured = facts[f"{direction}_slack"].get(port)
        if not tables and measured is None:
            skipped += 1
            continue
        if not tables or measured is None:
            fail(f"{corner}: {port} has {'a' if tables else 'no'} model arc on {clock} "
                 f"and {'a' if measured is not None else 'no'} sign-off slack")
            continue
        try:
            value = max(lookup(table[key], facts["load"].get(port, 0.0)) for table in tables for key in keys
                        if key in table)
        except ValueError as error:
            fail(f"{corner}: cannot read the {port} arc: {error}")
            continue

        # Budgets count from the reference register's clock arrival, which in sign-off includes the clock port's driver.
        budget = facts["period"][clock] - facts["uncertainty"][clock] - delay
        latency = facts["reference"][clock] - drivers[clock]
        implied = budget - latency - value if direction == "input" else budget + latency - value
        difference = implied - measured
        limit = TOLERANCE * facts["period"][clock]
        compared[direction].append((difference, port))
        if abs(difference) > limit:
            fail(f"{corner}: {port} model slack {implied:.1f} ps, sign-off {measured:.1f} ps")
    for direction in ("output", "input"):
        found = sorted(compared[direction])
        if not found:
            fail(f"{corner}: no {direction} compared")
            continue
        print(f"views: {corner} {direction}s {len(found)} compared, model minus sign-off from {found[0][0]:+.1f} ps "
              f"({found[0][1]}) to {found[-1][0]:+.1f} ps ({found[-1][1]})")
    print(f"views: {corner} not compared: {skipped} ports constant, under a path exception or untimed")

print(f"check_views {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
