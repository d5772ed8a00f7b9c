# The evidence behind the allowances of flow/handoff/allowances.txt (apb_pwdata and apb_paddr
# hold): the hold time of each of those inputs in the lane's model session, with the layout tool's
# joint inputs on (as the models are written) and off, beside OpenSTA's figure for the netlist from
# the hand-off's read-back. One corner a session, as the models.
source flow/handoff/layout_session.tcl

# OpenSTA's hold time of each port: the last column of the netlist figures, negated.
set figures [open $::env(HANDOFF_NETLIST_FIGURES)]
while {[gets $figures line] >= 0} {
    if {[lindex $line 0] eq "port"} {
        set opensta([lindex $line 1]) [expr {-[lindex $line end]}]
    }
}
close $figures

proc hold_time {port} {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq ""} {
        return ""
    }
    return [expr {-[get_property $path slack]}]
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-16s %10s %10s %10s %10s %10s" port opensta_ps joint_on joint_off on-opensta off-opensta]
set summary {}
foreach group {apb_pwdata apb_paddr} {
    set worst_on 0.0
    set worst_off 0.0
    set ports {}
    foreach object [get_ports ${group}*] {
        lappend ports [get_full_name $object]
    }
    if {$ports eq ""} {
        puts $report "joint inputs FAIL: no port $group"
        close $report
        exit 1
    }
    foreach port [lsort -dictionary $ports] {
        set_joint_inputs 1
        set on [hold_time [get_ports $port]]
        set_joint_inputs 0
        set off [hold_time [get_ports $port]]
        if {$on eq ""} {
            puts $report [format "%-16s %s" $port "no hold path"]
            continue
        }
        if {![info exists opensta($port)]} {
            puts $report "joint inputs FAIL: $port is not in $::env(HANDOFF_NETLIST_FIGURES)"
            close $report
            exit 1
        }
        set d_on [expr {$on - $opensta($port)}]
        set d_off [expr {$off - $opensta($port)}]
        set worst_on [expr {max($worst_on, $d_on)}]
        set worst_off [expr {max($worst_off, abs($d_off))}]
        puts $report [format "%-16s %10.2f %10.2f %10.2f %10.2f %10.2f" $port $opensta($port) $on $off $d_on $d_off]
    }
    lappend summary [format "%s: largest difference with joint inputs on %.2f ps, off %.2f ps" $group $worst_on $worst_off]
}
puts $report [join $summary "; "]
close $report
