# Setup repair of the functional ECO on a routed database

proc overlaps {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Timing on the extraction
# The timing repair estimates every net that it touches afresh, a net of
# unchanged pins too, and short nets came out at half their extraction (a
# register output at 0.009 pF that extracts at 0.019), so the repair
# judged itself about 0.3 ns too well (run record fix-8). Here the
# extraction is read again, and only the nets whose pins differ from the
# extracted database's (::pins_before) get a placement estimate.
proc extracted_timing {extraction} {
    suppress_message STA 1651
    annotate_parasitics $extraction
    unsuppress_message STA 1651
    set estimated 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} continue
        set sta_net [sta::find_net $name]
        if {$sta_net eq "NULL"} {
            error "ECO: no timing net for $name"
        }
        est::estimate_parasitic_net $sta_net
        incr estimated
    }
    return $estimated
}

# A cell of the extracted database that the timing repair made larger keeps
# its new size only where it fits in the free sites beside it, or never if
# in_place is 0. Otherwise it gets its old master (::sized) back and is
# marked do not touch for the next pass. Cells named in free are left to
# the legalizer. In route-16 legalization moved upsized cells by up to
# 22.7 um, and their nets, routed again, came out up to twice as long as
# the repair had timed them.
proc restore_sizes {free in_place} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $free $name]} continue
        if {![dict exists $::sized $name] || [dict get $::sized $name] eq [$inst getMaster]} continue
        if {!$in_place || [overlaps $inst]} {
            $inst swapMaster [dict get $::sized $name]
            $inst setDoNotTouch 1
            incr restored
        }
    }
    return $restored
}

# On a routed design repair_timing times the nets that it changes on
# incremental global routes, which gave short nets almost no wire, and the
# global router's callback crashed OpenROAD in a cell swap in fix-5,
# route-16 and fix-9 (grt::GlobalRouter::addDirtyNet). The repair is made
# to see an unrouted design, so that it keeps the placement estimate behind
# the extraction. Passes after the first only size and swap pins, since
# marked cells stop rebuffering and cloning (ODB-0370). The cells' do not
# touch marks are cleared at the end.
proc repair_setup_extracted {extraction margin free in_place} {
    rename ::design_is_routed ::design_is_routed_checked
    proc ::design_is_routed {args} {
        return 0
    }
    repair_timing -setup -setup_margin $margin -max_passes 10 -skip_buffer_removal
    for {set pass 1} {$pass <= 4} {incr pass} {
        set restored [restore_sizes $free $in_place]
        set estimated [extracted_timing $extraction]
        puts "ECO repair: pass $pass, $restored cells given their old size back, $estimated nets estimated"
        report_worst_slack -max -digits 3
        if {!$restored && [sta::worst_slack -max] >= $margin} break
        if {[catch {repair_timing -setup -setup_margin $margin -max_passes 10 -skip_buffer_removal \
                -skip_buffering -skip_gate_cloning} message]} {
            puts "ECO repair: pass $pass stopped: $message"
            break
        }
    }
    set restored [restore_sizes $free $in_place]
    set estimated [extracted_timing $extraction]
    puts "ECO repair: $restored cells given their old size back after the last pass, $estimated nets estimated"
    rename ::design_is_routed {}
    rename ::design_is_routed_checked ::design_is_routed
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
}
