# Scan replacement: every flop becomes its sky130hd scan twin
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_power_grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# The twin has the same pins plus SCD and SCE, so each flop is rebuilt
# under its own name with its nets. SCE joins scan_enable here, and SCD is
# left open until the chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9])$} $master -> kind drive]} continue
    set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_${drive}]
    if {$scan_master eq "NULL"} {
        set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}
global_connect
puts "Scan flops: $replaced"

check_supplies
save_stage 4_scan
