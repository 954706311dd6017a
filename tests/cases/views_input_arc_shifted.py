# Bad input for the views check: the SS setup arc of st1_req_addr[3] made 150 ps longer
import re

text = texts["stq_SS.lib"]
start = text.index('pin("st1_req_addr[3]")')
match = re.compile(r'rise_constraint\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)').search(text, start)
later = ",".join(f"{float(value) + 150:.5f}" for value in match[1].split(","))
texts["stq_SS.lib"] = text[:match.start(1)] + later + text[match.end(1):]
