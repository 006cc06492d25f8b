# Every instance of the IHP reference netlist is a sg13g2 cell or an IHP SRAM
yosys -import

set netlist $::env(NETLIST)
if {![file exists $netlist]} {
    error "no netlist at $netlist"
}

foreach liberty $::env(LIBERTY) {
    read_liberty -lib $liberty
}
read_verilog $netlist

# An instance of a module that neither the netlist nor the views define
# stops here.
hierarchy -check -top ssw_engine

# The netlist keeps the RTL's modules, so their instances are expanded and
# only leaf cells remain.
setattr -unset keep_hierarchy
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo

proc instances {selection} {
    set listed [string trim [tee -q -s result.string select -list {*}$selection]]
    return [lsearch -all -inline -not [split $listed "\n"] {}]
}

set all [llength [instances t:*]]
set foreign [instances {t:* t:sg13g2_* t:RM_IHPSG13_2P_* %u %d}]
if {[llength $foreign]} {
    puts "IHP CHECK FAIL: [llength $foreign] of $all instances are not sg13g2 cells or IHP SRAMs"
    foreach name [lrange $foreign 0 19] {
        puts "  $name"
    }
    exit 1
}

set macros [llength [instances t:RM_IHPSG13_2P_*]]
puts "IHP CHECK PASS: $all instances, of them $macros IHP SRAMs"
