# Bad input for the views check: the clock pin moved 0.192 um east in the abstract
import re

start = texts["stq.lef"].index("PIN clk\n")
match = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(texts["stq.lef"], start)
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT {x0 + 0.192:.3f} {y0:.3f} {x1 + 0.192:.3f} {y1:.3f} ;"
texts["stq.lef"] = texts["stq.lef"][:match.start()] + moved + texts["stq.lef"][match.end():]
