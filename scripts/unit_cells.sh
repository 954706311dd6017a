#!/usr/bin/env bash
# Standard cells by unit, from a synthesis that keeps every module
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/unit_cells.sh BUILD_DIR" >&2
    exit 2
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
if [ "$build" = "$root" ]; then
    echo "unit_cells: the build folder must not be the project itself" >&2
    exit 2
fi

# RTL snapshot
# Both runs read one copy, so an edit to rtl/ while they run cannot split them.
rm -rf "$build/rtl" "$build/flat" "$build/hier" "$build/logs"
mkdir -p "$build/rtl" "$build/logs"
cp "$root"/rtl/*.sv "$build/rtl/"
rtl_hash=$(cd "$build" && sha256sum rtl/*.sv | sha256sum | cut -d' ' -f1)

# Same settings as the project's synthesis stage
dont_use=$(sed -n "s/.*DONT_USE_CELLS='\([^']*\)'.*/\1/p" "$root/mk/flow.mk")
if [ -z "$dont_use" ]; then
    echo "unit_cells: no DONT_USE_CELLS in mk/flow.mk" >&2
    exit 1
fi
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" NUM_CORES=2
    OPENROAD_EXE="$(command -v openroad)" YOSYS_EXE="$(command -v yosys)"
    DONT_USE_CELLS="$dont_use" VERILOG_FILES="$(ls "$build"/rtl/*.sv | sort | tr '\n' ' ')")

# Flat and hierarchical runs side by side, two threads each
# A minimum keep size of 0 keeps every module, down to the clock gate wrappers.
run_synth() {
    local name=$1
    shift
    local start=$SECONDS
    if ! timeout 3600 "${orfs[@]}" WORK_HOME="$build/$name" "$@" synth > "$build/logs/$name.log" 2>&1; then
        tail -n 20 "$build/logs/$name.log"
        echo "unit_cells: $name synthesis failed, see $build/logs/$name.log" >&2
        return 1
    fi
    echo $((SECONDS - start)) > "$build/logs/$name.seconds"
}

run_synth flat &
flat_job=$!
run_synth hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 &
hier_job=$!
status=0
wait $flat_job || status=1
wait $hier_job || status=1
[ $status -eq 0 ] || exit 1

# Project count of the flat database
results=results/asap7/stq/base
COUNT_DB="$build/flat/$results/1_synth.odb" COUNT_REPORT="$build/flat_cells.txt" \
    timeout 600 openroad -no_init -threads 1 -exit "$root/flow/scripts/cell_count.tcl" \
    > "$build/logs/flat_count.log" 2>&1

lib_files=$("${orfs[@]}" WORK_HOME="$build/hier" print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
[ -n "$lib_files" ] || { echo "unit_cells: no LIB_FILES from the flow" >&2; exit 1; }

"${PYTHON_EXE:-python3}" - "$rtl_hash" "$build" $lib_files <<'PY' | tee "$build/unit_cells.txt"
import gzip
import re
import sys
from collections import defaultdict

rtl_hash, build, *lib_files = sys.argv[1:]
results = f"{build}/%s/results/asap7/stq/base"


def fail(message):
    sys.exit(f"unit_cells: {message}")


# Library cells: output pins and kind
library = {}
for path in lib_files:
    cell = pin = None
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
        for line in handle:
            line = line.strip()
            if match := re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                cell = library.setdefault(match.group(1), {"outputs": set(), "kind": "logic"})
            elif cell is None:
                continue
            elif match := re.match(r'(pin|bus)\s*\(\s*"?([^")\s\[]+)', line):
                pin = match.group(2)
            elif re.match(r'direction\s*:\s*"?output', line):
                cell["outputs"].add(pin)
            elif re.match(r"(ff|latch)\s*\(", line):
                cell["kind"] = "flop"
            elif line.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "clock_gate"
for name, cell in library.items():
    if not re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name):
        cell["kind"] = "macro"
    elif cell["kind"] == "logic" and re.match(r"(BUF|HB|INV)", name):
        cell["kind"] = "buffer"
if not library:
    fail("no cells in the Liberty files")

# Structural Verilog as written by yosys
TOKEN = re.compile(r"\\(\S+)\s*|([A-Za-z_$][\w$]*)\s*|(\d+)'[bhdo][\w?]+\s*|\[([^\]]*)\]\s*|([{}(),.=])\s*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges, self.directions, self.instances, self.assigns = {}, {}, [], []

    def bits(self, items):
        bits = []
        for index, (name, width, select, punct) in enumerate(items):
            if width:
                bits += [None] * int(width)
            elif name:
                if index + 1 < len(items) and items[index + 1][2] is not None:
                    select = items[index + 1][2]
                msb, lsb = (int(part) for part in select.split(":")) if select and ":" in select \
                    else (int(select),) * 2 if select else self.ranges.get(name, (None, None))
                if msb is None:
                    bits.append((name, None))
                else:
                    step = -1 if msb >= lsb else 1
                    bits += [(name, bit) for bit in range(msb, lsb + step, step)]
        return bits


def tokens(text):
    out, position, text = [], 0, text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse {text[position:position + 60]!r}")
        escaped, plain, width, select, punct = match.groups()
        out.append((escaped or plain, width, select, punct))
        position = match.end()
    return out


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", " ", handle.read(), flags=re.S)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        statements = [tokens(statement) for statement in body.split(";")]
        statements = [items for items in statements if items]
        if not statements:
            continue
        header = statements[0]
        if header[0][0] != "module":
            fail(f"{path}: expected a module, found {header[:3]}")
        module = Module(header[1][0])
        for items in statements[1:]:
            head = items[0][0]
            if head in ("input", "output", "inout", "wire", "reg"):
                select = next((item[2] for item in items if item[2]), None)
                for name in (item[0] for item in items[1:] if item[0]):
                    if select:
                        module.ranges[name] = tuple(int(part) for part in select.split(":"))
                    if head not in ("wire", "reg"):
                        module.directions[name] = head
            elif head == "assign":
                split = items.index((None, None, None, "="))
                module.assigns.append((module.bits(items[1:split]), module.bits(items[split + 1:])))
            elif len(items) > 3 and items[1][0] and items[2][3] == "(":
                pins, pin, depth, start = {}, None, 0, 0
                for index, item in enumerate(items[3:], 3):
                    if item[3] == "." and depth == 0:
                        pin = items[index + 1][0]
                    elif item[3] == "(":
                        depth += 1
                        start = index + 1
                    elif item[3] == ")" and depth == 1:
                        depth = 0
                        pins[pin] = module.bits(items[start:index])
                module.instances.append((head, items[1][0], pins))
            else:
                fail(f"{path}: cannot parse a statement in {module.name}: {items[:4]}")
        modules[module.name] = module
    return modules


def count(module, modules):
    counts = defaultdict(int)
    for cell, name, pins in module.instances:
        if cell in modules:
            continue
        if cell not in library:
            fail(f"{module.name}: {cell} is neither a module nor a library cell")
        counts[library[cell]["kind"]] += 1
    return counts


# Units by instance path below the top
UNITS = [
    (r"g_load\[\d+\]\.u_port\.u_result_queue", "load result queues"),
    (r"g_load\[\d+\]\.u_port", "load ports"),
    (r"u_load_arb", "load arbiter"),
    (r"g_store\[\d+\]\.u_port\.u_response_queue", "store response queues"),
    (r"g_store\[\d+\]\.u_port", "store ports"),
    (r"u_store_route", "store route"),
    (r"g_bank\[\d+\]\.u_bank", "bank"),
    (r"u_commit", "commit and drain order"),
    (r"u_drain\.u_out_queue", "drain output buffer"),
    (r"u_drain", "drain"),
    (r"u_credit", "credits"),
    (r"u_csr", "register slice"),
    (r"u_\w*reset\w*", "reset synchronizers"),
]

# Parts of a bank, by the register, output, or instance and pin that a cell feeds
BANK_PARTS = [
    (r"(g_entry\[\d+\]\.)?entry_(tag|mask|seq)|valid|committed|guard|has_free|freed|g_entry\[\d+\]\.u_gate"
     r"|u_\w+\.write_\w+", "entries and allocation"),
    (r"age|u_age_gate", "age matrix"),
    (r"commit_match_q|commit_hit|commit_index|flush_mark_q", "commit match and flush"),
    (r"search_valid_q|(g_search\[\d+\]\.)?copy_\w+|g_search\[\d+\]\.u_gate|compare_valid_q|match_q|covered_q"
     r"|u_compare_gate", "search registers and compare"),
    (r"select_q|select_hit_q|select_cover_q|fwd_\w+|u_select_gate|u_fwd_\w+\.read_\w+", "select and forwarding read"),
    (r"drain_\w+|u_drain_\w+\.read_\w+", "drain read"),
    (r"u_(fwd|drain)_(low|high)", "macro wrappers"),
]
SHARED = "shared by several parts"
ROWS = ["load ports", "load result queues", "load arbiter", "store ports", "store response queues", "store route"] \
    + [part for pattern, part in BANK_PARTS] + [SHARED] \
    + ["commit and drain order", "drain", "drain output buffer", "credits", "register slice",
       "reset synchronizers", "top level"]
BANK_ROWS = [part for pattern, part in BANK_PARTS] + [SHARED]


def unit_of(path):
    return next((unit for pattern, unit in UNITS if re.fullmatch(pattern + r"(\..*)?", path)), None)


def bank_part(name):
    base = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*", "", name))
    return next((part for pattern, part in BANK_PARTS if re.fullmatch(pattern, base)), None)


def bank_split(module, modules):
    # A logic cell belongs to the part of every register, output or instance pin in its fanout
    # up to the next register, and to the shared row when these are in more than one part.
    alias = {}

    def net(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        for a, b in zip(left, right):
            if a is not None and b is not None and net(a) != net(b):
                alias[net(a)] = net(b)

    sinks = defaultdict(list)
    logic = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        if cell in modules:
            for pin, bits in pins.items():
                if modules[cell].directions[pin] == "input":
                    for bit in filter(None, bits):
                        sinks[net(bit)].append(bank_part(f"{name}.{pin}") or bank_part(name) or f"?{name}")
            continue
        outputs = [net(bit) for pin, bits in pins.items() if pin in library[cell]["outputs"]
                   for bit in bits if bit]
        kind = library[cell]["kind"]
        for pin, bits in pins.items():
            if pin not in library[cell]["outputs"]:
                for bit in filter(None, bits):
                    sinks[net(bit)].append(index if kind in ("logic", "buffer") else bank_part(name) or f"?{name}")
        if kind in ("logic", "buffer"):
            logic[index] = outputs
    for port, direction in module.directions.items():
        if direction == "output":
            for bit in module.bits([(port, None, None, None)]):
                sinks[net(bit)].append(bank_part(port) or f"?{port}")

    def following(index):
        return (sink for bit in logic[index] for sink in sinks[bit] if isinstance(sink, int))

    reach = {}
    for start in logic:
        if start in reach:
            continue
        reach[start] = None
        stack = [(start, following(start))]
        while stack:
            index, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                reach[index] = set().union(*(reach[sink] for sink in following(index)),
                                           (sink for bit in logic[index] for sink in sinks[bit]
                                            if not isinstance(sink, int)))
            elif child not in reach:
                reach[child] = None
                stack.append((child, following(child)))
            elif reach[child] is None:
                fail(f"{module.name}: combinational loop through {module.instances[child][1]}")

    parts = defaultdict(lambda: defaultdict(int))
    for index, (cell, name, pins) in enumerate(module.instances):
        if cell in modules:
            continue
        found = reach[index] if index in logic else {bank_part(name) or f"?{name}"}
        unknown = [part for part in found if part.startswith("?")]
        if unknown or not found:
            fail(f"{module.name}: no bank part for {name} (feeds {', '.join(unknown) or 'nothing'})")
        parts[found.pop() if len(found) == 1 else SHARED][library[cell]["kind"]] += 1
    return parts


hier = read_netlist(results % "hier" + "/1_2_yosys.v")
if len(hier) < 10 or "stq" not in hier:
    fail(f"the hierarchical netlist has {len(hier)} modules, so the hierarchy was not kept")
rows = {row: defaultdict(int) for row in ROWS}


def walk(module, path, unit):
    counts = bank_split(module, hier) if unit == "bank" else {unit: count(module, hier)}
    for row, kinds in counts.items():
        for kind, value in kinds.items():
            rows[row][kind] += value
    for cell, name, pins in module.instances:
        if cell in hier:
            child = f"{path}.{name}" if path else name
            child_unit = bank_part(name) if unit == "bank" else unit if unit in BANK_ROWS else unit_of(child)
            if child_unit is None:
                fail(f"no unit for {child} ({cell})")
            walk(hier[cell], child, child_unit)


walk(hier["stq"], "", "top level")

flat = read_netlist(results % "flat" + "/1_2_yosys.v")
if list(flat) != ["stq"]:
    fail("the flat netlist is not one module")
flat_counts = count(flat["stq"], flat)
with open(f"{build}/flat_cells.txt") as handle:
    project = re.search(r"^standard cells\s+(\d+)", handle.read(), re.M)
if not project:
    fail("no standard cell count in flat_cells.txt")
seconds = {}
for name in ("flat", "hier"):
    with open(f"{build}/logs/{name}.seconds") as handle:
        seconds[name] = int(handle.read())


def line(label, counts):
    other = counts["logic"] + counts["buffer"]
    values = (counts["flop"], counts["clock_gate"], other, counts["buffer"],
              counts["flop"] + counts["clock_gate"] + other)
    print(f"{label:<32}" + "".join(f"{value:>9}" for value in values))
    return values[-1]


print(f"RTL state: sha256sum rtl/*.sv | sha256sum = {rtl_hash}")
print(f"synthesis time: flat {seconds['flat']} s, hierarchical {seconds['hier']} s, side by side")
print()
print(f"{'unit':<32}" + "".join(f"{head:>9}" for head in ("flops", "ck gates", "other", "buf/inv", "total")))
banks = defaultdict(int)
total = defaultdict(int)
for row in ROWS:
    if row == BANK_ROWS[0]:
        print("banks (4)")
    line(f"  {row}" if row in BANK_ROWS else row, rows[row])
    for kind, value in rows[row].items():
        total[kind] += value
        if row in BANK_ROWS:
            banks[kind] += value
    if row == BANK_ROWS[-1]:
        line("  all four banks", banks)
hier_total = line("total, hierarchical", total)
flat_total = line("total, flat", flat_counts)
print()
print(f"macros: {total['macro']} hierarchical, {flat_counts['macro']} flat")
print(f"hierarchical minus flat: {hier_total - flat_total:+d} cells "
      f"({100.0 * (hier_total - flat_total) / flat_total:+.1f}%)")
print(f"flat database by flow/scripts/cell_count.tcl: {project.group(1)} standard cells")
if int(project.group(1)) != flat_total:
    fail("the flat netlist and the project's count of its database disagree")
PY
