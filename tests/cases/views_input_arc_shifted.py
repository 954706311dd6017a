# Bad input for the views check: the SS setup arc of st1_req_addr[3] made 150 ps longer, which the check misses (listed in the README)
import re

text = texts["stq_SS.lib"]
start = text.index("timing_type : setup_rising;", text.index('pin("st1_req_addr[3]")'))
end = text.index("}\n      }", start)
arc = re.sub(r'values\("([^"]*)"\)',
             lambda match: 'values("' + ",".join(f"{float(value) + 150:.5f}" for value in match[1].split(",")) + '")',
             text[start:end])
texts["stq_SS.lib"] = text[:start] + arc + text[end:]
