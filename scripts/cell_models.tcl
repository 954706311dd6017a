# Simulation models of the kit's standard cells, from their Liberty (run by yosys -c)
source flow/settings.tcl

# The register file has its own model, and the clock gate one written by hand, because read_liberty leaves
# clock gating cells out.
foreach library [corner_libraries TT] {
    if {[string match *fakeregfile* $library]} continue
    yosys read_liberty -ignore_miss_func -overwrite $library
}
yosys write_verilog -noattr $::env(CHECK_MODELS)
