# Reset proof of the AXI handshake outputs on the synthesized netlist, by a two-copy miter under sby
import os
import re
import shutil
import subprocess
import sys
import time

OUTPUTS = ["s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"]
TIMEOUT_S = 600

SCRIPT = """\
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -lib {cells}
read_verilog -sv -lib {clock_gate} {register_file}
read_verilog {netlist}
hierarchy -check -top stq

# Cone of the outputs
# It is cut with the cells as black boxes, which is much faster than selecting it in the flattened design.
select -set cone {outputs} %ci*
delete -output o:* @cone %d
delete c:* @cone %d
opt_clean -purge
read_verilog -overwrite {cells}
hierarchy -check -top stq
proc
flatten
opt_clean -purge

# A clock gate or the register file in the cone would stay a black box that the proof cannot see through.
select -assert-none t:* t:$* %d
tee -q -o {work}/cone.txt select -count t:$*ff*
tee -q -a {work}/cone.txt select -count c:*

# Two copies on shared inputs
rename stq reset_cone
copy reset_cone reset_copy
miter -equiv -flatten reset_cone reset_copy miter
read_verilog -formal -sv {wrapper}
prep -top reset_proof

# Open inputs become ports of the top, because sby cannot replay a counterexample through inputs left open inside
# the miter.
flatten
setundef -undriven -expose
opt_clean
"""


def finish(verdict, message):
    print(f"RESET PROOF {verdict}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    # Inputs and tools
    for name in ("PROOF_NETLIST", "PROOF_CELLS", "PROOF_DIR"):
        if not os.environ.get(name):
            finish("FAIL", f"{name} is not set")
    scripts = os.path.dirname(os.path.abspath(__file__))
    work = os.path.abspath(os.environ["PROOF_DIR"])
    files = {
        "netlist": os.path.abspath(os.environ["PROOF_NETLIST"]),
        "cells": os.path.abspath(os.environ["PROOF_CELLS"]),
        "clock_gate": os.path.join(scripts, "icg_model.sv"),
        "register_file": os.path.join(os.path.dirname(scripts), "model", "fakeregfile_32x46.sv"),
        "wrapper": os.path.join(scripts, "reset_proof.sv"),
    }
    for path in files.values():
        if not os.path.isfile(path):
            finish("FAIL", f"missing input {path}")
    for tool in ("timeout", "sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            finish("FAIL", f"missing tool {tool}")
    os.makedirs(work, exist_ok=True)

    # Bad input, applied to a copy of the netlist
    if os.environ.get("PROOF_CASE"):
        print(f"applying the case {os.environ['PROOF_CASE']}")
        with open(files["netlist"]) as stream:
            texts = {"netlist": stream.read()}
        with open(os.environ["PROOF_CASE"]) as stream:
            exec(stream.read(), {"texts": texts})
        files["netlist"] = os.path.join(work, "netlist.v")
        with open(files["netlist"], "w") as stream:
            stream.write(texts["netlist"])

    # Proof
    config = os.path.join(work, "reset_proof.sby")
    with open(config, "w") as stream:
        stream.write(SCRIPT.format(work=work, outputs=" ".join(f"o:{name}" for name in OUTPUTS), **files))
    start = time.time()
    run = subprocess.run(["timeout", str(TIMEOUT_S), "sby", "-f", "-j", "1", "-d", os.path.join(work, "sby"), config],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = round(time.time() - start)
    print(run.stdout)
    if run.returncode == 124:
        finish("FAIL", f"sby did not finish within {TIMEOUT_S} s")
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", run.stdout)
    status = done.group(1) if done else f"no status (exit {run.returncode})"

    if status == "FAIL":
        step = re.search(r"failed assertion .* step (\d+)", run.stdout)
        trace = re.search(r"counterexample trace: (\S+)", run.stdout)
        finish("FAIL", f"counterexample, the two copies' outputs differ at step {step.group(1) if step else '?'}"
               f" after different initial values, trace {trace.group(1) if trace else 'not written'}")
    if status != "PASS" or run.returncode != 0:
        error = re.search(r"ERROR: .*", run.stdout)
        finish("FAIL", f"sby ended with {status}" + (f", {error.group(0)}" if error else ""))
    with open(os.path.join(work, "cone.txt")) as stream:
        flops, cells = re.findall(r"(\d+) objects", stream.read())
    finish("PASS", f"{', '.join(OUTPUTS)} do not depend on the initial values of the cone's {flops} flops"
           f" ({cells} cells) after reset, sby with abc pdr in {seconds} s")


try:
    main()
except Exception as error:
    finish("FAIL", f"{type(error).__name__}: {error}")
