# Yosys synthesis of the flow, with the design sorted after splitnets

# Yosys splitnets makes the new single-bit wires in the order of the old
# wires' addresses in memory, which changes from run to run. The opt_clean
# after it lays out the connections in wire order, and insbuf numbers its
# buffers in connection order, so one checkout gave differently numbered
# netlists. Sorting the design by name right after splitnets removes that.
# The flow's script calls splitnets by its plain name, and yosys -import
# keeps a command that already exists, so this one is used.
set design_sorted 0
proc splitnets {args} {
  yosys splitnets {*}$args
  yosys sort
  set ::design_sorted 1
}

source $::env(SCRIPTS_DIR)/synth.tcl

if { !$design_sorted } {
  error "splitnets was not called by $::env(SCRIPTS_DIR)/synth.tcl, so the netlist was not sorted"
}
