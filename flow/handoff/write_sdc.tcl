source flow/handoff/sdc_writer.tcl

set source $::env(HANDOFF_SDC)
set design $::env(HANDOFF_DESIGN)
set variant $::env(HANDOFF_VARIANT)
set records [sdc_records $source]

# MEASURING SDC
# A port named in HANDOFF_FREE loses its case analysis and is timed from every clock, so that
# its own setup and hold times can be read as well. The clock crossings' bounds go too, since
# they would bound the freed port's paths into the other clock's registers.
if {$variant eq "measure"} {
    set free [expr {[info exists ::env(HANDOFF_FREE)] ? $::env(HANDOFF_FREE) : {}}]
    set clocks {}
    set kept {}
    foreach record $records {
        lassign $record kind command
        if {$command eq "create_clock"} {
            lappend clocks [lindex $record [expr {[lsearch [lrange $record 2 end] -name] + 3}]]
        }
        if {[llength $free] && $command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} continue
        if {$command eq "set_case_analysis" && [lindex $record end] in [lmap port $free {sdc_query get_ports $port}]} continue
        lappend kept $record
    }
    foreach port $free {
        lappend kept [list section "FREED [string toupper $port]"]
        foreach clock $clocks {
            lappend kept [list command set_input_delay 0 -clock $clock -add_delay [sdc_query get_ports $port]]
        }
    }
    sdc_write $kept $::env(HANDOFF_OUT) measure [list \
        "Written by flow/handoff/write_sdc.tcl from $source for the read-back of the Liberty views." \
        "Every port delay is 0, with no drive, clock uncertainty or port exception, so the slacks at" \
        "the ports give the setup and hold times and the clock-to-output delays."]
    exit 0
}

# STAND-ALONE SDC
# References of every corner, {corner {clock {mean early late pin port}}}.
set corner $::env(HANDOFF_CORNER)
set references {}
foreach {name path} $::env(HANDOFF_REFERENCES) {
    dict set references $name [sdc_read_references $path]
}
if {![dict exists $references $corner]} {
    error "no references for the corner $corner"
}

set header [list \
    "Written by flow/handoff/write_sdc.tcl from $source for $design at [string toupper $corner]." \
    "" \
    "The project's port budgets count from the mean clock arrival at the level's own registers" \
    "(blocks left out). Here each budget is a number from the clock's edge at its port, resolved" \
    "on the routed layout with propagated clocks: a max delay counts from the late arrival at" \
    "the register nearest the mean and a min delay from the early arrival, added to an input's" \
    "budget and taken from an output's." \
    ""]
dict for {clock values} [dict get $references $corner] {
    set means {}
    foreach name [dict keys $references] {
        if {[dict exists $references $name $clock mean]} {
            lappend means "[dict get $references $name $clock mean] ps at [string toupper $name]"
        }
    }
    lappend header "$clock: mean arrival [join $means {, }]." \
        "$clock at [string toupper $corner]: register [dict get $values pin], early [dict get $values early] ps, late [dict get $values late] ps."
}
lappend header "" "The numbers hold for this corner's Liberty and SPEF only."
sdc_write $records $::env(HANDOFF_OUT) standalone $header [dict get $references $corner]
