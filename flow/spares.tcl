# SPARE CELL CLUSTERS
# Each cluster holds one set of the kinds that small functional changes need, next to a tie cell
# that holds every spare input low. Outputs stay open. Combinational spares and the tie are set
# dont_touch, so that the repairs keep them. The spare flops are left free, because the tree
# builder stops on a dont_touch sink. They hang on their clock's root net, so that the tree
# balances them with the other registers, and the scan stitch takes them into a chain and
# connects their SI.

proc spare_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spare cells: no net on port $port"
    }
    return [$bterm getNet]
}

# The scan enable net that most scan flops take; the swap has put them all on one.
proc scan_enable_net {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SE]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict incr counts [[$pin getNet] getName]
    }
    if {![dict size $counts]} {
        error "spare cells: no scan flop to take the scan enable from"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [[ord::get_db_block] findNet $best]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

# A net that an earlier stage set dont_touch takes the pin and keeps its setting.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# cells: master and count in turn; flops: list of {master clock_port count}
proc insert_spare_cluster {cluster x_um y_um cells flops scan_enable} {
    set block [ord::get_db_block]
    set row_height [ord::microns_to_dbu 0.27]

    set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1

    set members [list $tie]
    foreach {master_name count} $cells {
        set master [spare_master $master_name]
        set kind [regsub {_ASAP7_75t_\w+$} $master_name {}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            lappend members $inst
        }
    }

    foreach entry $flops {
        lassign $entry master_name clock_port count
        set master [spare_master $master_name]
        set kind [regsub {_ASAP7_75t_\w+$} $master_name {}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_${clock_port}_$index]
            [$inst findITerm CLK] connect [spare_port_net $block $clock_port]
            [$inst findITerm D] connect $tie_net
            connect_held [$inst findITerm SE] $scan_enable
            lappend members $inst
        }
    }

    $tie_net setDoNotTouch 1

    # Three rows around the centre; the legalizer moves them onto free sites.
    set rows 3
    set per_row [expr {int(ceil([llength $members] / double($rows)))}]
    set widths {}
    for {set row 0} {$row < $rows} {incr row} {
        set width 0
        foreach inst [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]] {
            incr width [[$inst getMaster] getWidth]
        }
        lappend widths $width
    }
    set x_centre [ord::microns_to_dbu $x_um]
    set y_centre [ord::microns_to_dbu $y_um]
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x_centre - [lindex $widths $row] / 2}]
        set y [expr {$y_centre + ($row - 1) * $row_height}]
        foreach inst [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
    return [llength $members]
}

# One line a spare: name, master, cluster, x and y of its centre in um, and a flop's clock port.
proc write_spare_list {path pattern} {
    set channel [open $path w]
    puts $channel "name,master,cluster,x_um,y_um,clock"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([a-z0-9]+)_} $name -> cluster]} continue
        if {![string match $pattern $name]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set clock ""
        regexp {_SDF\w+_(p?clk)_\d+$} $name -> clock
        puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $cluster $x $y $clock]
    }
    close $channel
}
