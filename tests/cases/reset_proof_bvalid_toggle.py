# Bad input for the reset proof: the AXI write response valid loses its reset and toggles from its own output
import re

netlist = texts["netlist"]
name = "\\u_csr.s_axi_bvalid$"
if netlist.count(name) != 1:
    raise ValueError(f"{netlist.count(name)} flops match the write response valid, not one")

start = netlist.index(name)
end = netlist.index(");", start)
flop = netlist[start:end]
output = re.search(r"\.QN\(([^)]*)\)", flop).group(1)
texts["netlist"] = netlist[:start] + re.sub(r"\.D\([^)]*\)", f".D({output})", flop) + netlist[end:]
