set top $::env(CLOCK_POWER_TOP)
set report $::env(CLOCK_POWER_REPORT)

proc require {file} {
    if {![file readable $file]} {
        error "clock power: no file $file"
    }
    return $file
}

# DESIGN
foreach lib $::env(CLOCK_POWER_LIBS) {
    read_liberty [require $lib]
}
read_verilog [require $::env(CLOCK_POWER_NETLIST)]
link_design $top
read_spef [require $::env(CLOCK_POWER_SPEF)]

# PARASITICS
# Floating outputs (an adder's unused carry) and unused input ports have no parasitics. Any
# other driver without them would lose its wire's power, so those are counted to fail the level.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] "\n"]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
    error "clock power: no annotation count in: [lindex $lines 0]"
}
set loaded 0
set partial ""
foreach name [lrange $lines 1 end] {
    set name [string trim $name]
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "clock power: unannotated driver $name is neither a pin nor a port"
    }
    if {$partial ne ""} {
        incr loaded
    } elseif {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs]} {
            incr loaded
        }
    }
}
if {$partial eq ""} {
    error "clock power: no count of partially annotated drivers"
}

# CONSTRAINTS
read_sdc [require $::env(CLOCK_POWER_SDC)]
set_propagated_clock [all_clocks]

# ACTIVITY
# Every input port and every internal net holds still. The clock nets keep the rate of their
# clock, and the gated clocks take it too, because the timer reads no enable on a clock gate.
set_power_activity -input -activity 0 -duty $::env(CLOCK_POWER_DUTY)
set_power_activity -global -activity 0 -duty $::env(CLOCK_POWER_DUTY)

# BLOCKS AND PASS-THROUGH
# A hardened block counts with its own session. Its instances are listed so that a view which
# states power fails the level instead of counting twice.
set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $::env(CLOCK_POWER_BLOCKS)} {
        lappend blocks $cell
    }
}
set registers [all_registers -cells -edge_triggered]
set pass_through [get_cells -quiet $registers -filter "full_name =~ u_pass_through.*"]

# REPORT
set out [open $report w]
puts $out "design $top"
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] period [get_property $clock period]"
}
puts $out "parasitics unannotated_drivers $unannotated with_loads $loaded"
puts $out "instances blocks [llength $blocks] pass_through_registers [llength $pass_through]"
puts $out "== design"
with_output_to_variable text [list report_power -digits 6]
puts $out [string trimright $text]
if {[llength $blocks]} {
    puts $out "== blocks"
    with_output_to_variable text [list report_power -instances $blocks -digits 6]
    puts $out [string trimright $text]
}
if {[llength $pass_through]} {
    puts $out "== pass_through_registers"
    with_output_to_variable text [list report_power -instances $pass_through -digits 6]
    puts $out [string trimright $text]
}
close $out
