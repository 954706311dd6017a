# Cells that the flow added or changed, by kind, between the synthesized netlist and a layout database
import collections
import os
import re
import sys

import odb


def block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


KINDS = [
    ("clock tree", r"^(clkbuf|clkload|clkport|delaybuf|wclk_delay_)"),
    ("port buffers", r"^(input\d+|output\d+|scan_port_buffer_\d+|input_scan_(en|mode)\d*)$"),
    ("scan enable tree", r"^scan_enable_"),
    ("hold cells", r"^hold\d+$"),
    ("repair buffers", r"^(place|wire|load_slew|rebuffer|split|max_cap|max_length|buffer)\d+$"),
    ("gate clones", r"^clone\d+$"),
]
PHYSICAL = r"^(TAPCELL|DECAP|FILLER)"

synthesized = {inst.getName(): inst.getMaster().getName() for inst in block(os.environ["CELLS_BEFORE"]).getInsts()}
layout = block(os.environ["CELLS_AFTER"])
counts = collections.Counter()
unknown = []
for inst in layout.getInsts():
    name, master = inst.getName(), inst.getMaster().getName()
    if re.match(PHYSICAL, master):
        continue
    if name in synthesized:
        before = synthesized[name]
        if before != master:
            base_before, base_after = (re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell) for cell in (before, master))
            if before.startswith("DFF") and master.startswith("SDF"):
                counts["swapped to scan flops"] += 1
            else:
                counts["resized" if base_before != base_after else "Vt swapped"] += 1
        continue
    if master.startswith("TIE"):
        counts["tie cells"] += 1
        continue
    kind = next((kind for kind, pattern in KINDS if re.match(pattern, name) or re.match(pattern, name.split(".")[-1])),
                None)
    if kind is None:
        counts["other new names"] += 1
        unknown.append(f"{name} {master}")
    else:
        counts[kind] += 1
counts["removed"] = len(set(synthesized) - {inst.getName() for inst in layout.getInsts()})

# Buffers and inverters between the scan_en port and its loads
term = layout.findBTerm("scan_en")
if term is None:
    print("flow_cells: FAIL no port scan_en")
    sys.exit(1)
tree = set()
nets = [term.getNet()]
while nets:
    net = nets.pop()
    for pin in net.getITerms():
        inst = pin.getInst()
        if pin.isInputSignal() and re.match(r"^(BUF|INV)", inst.getMaster().getName()) and inst.getName() not in tree:
            tree.add(inst.getName())
            nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
counts["buffers on scan_en"] = len(tree)

for kind in [kind for kind, _ in KINDS] + ["tie cells", "swapped to scan flops", "resized", "Vt swapped", "removed",
                                           "other new names", "buffers on scan_en"]:
    print(f"flow_cells: {kind}: {counts[kind]}")
for line in unknown[:5]:
    print(f"flow_cells: new name, for example {line}")
