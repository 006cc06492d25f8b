# Flat JSON of a synthesized netlist, for the ECO's cone comparison
# The hierarchy is kept in the cell names with a slash, as the layout's
# database names them.
foreach liberty $::env(FLATTEN_LIBERTY) {
    yosys read_liberty -lib $liberty
}
yosys read_verilog $::env(FLATTEN_NETLIST)
yosys hierarchy -top ssw_engine
yosys setattr -mod -unset keep_hierarchy
yosys flatten -noscopeinfo -separator /
yosys write_json $::env(FLATTEN_JSON)
