# Bad input for the views check: the SS clock-to-output arc of st0_rsp_valid made 150 ps later
import re

text = texts["stq_SS.lib"]
start = text.index('pin("st0_rsp_valid")')
match = re.compile(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)').search(text, start)
later = ",".join(f"{float(value) + 150:.5f}" for value in match[1].split(","))
texts["stq_SS.lib"] = text[:match.start(1)] + later + text[match.end(1):]
