read_db $::env(PDN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply 0.7
set report_dir $::env(IR_DIR)
file mkdir $report_dir

# RESISTANCES
# The kit's values as sign-off takes them. The platform gives M8 and M9 none, and these read them as
# M7 (0.401 ohm a square), which is the thinner assumption.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# LOADS
# Placement has not run, so the top logic's estimate is spread evenly over the taps and end caps,
# which stand at the same density in every row.
set lane_watts [expr {$::env(LANE_MW) / 1000.0}]
set table_watts [expr {$::env(TABLE_MW) / 1000.0}]
set top_watts [expr {$::env(TOP_MW) / 1000.0}]
set spread {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [string match {*WELLTAP*} [[$inst getMaster] getType]]} { lappend spread $inst }
}
if {![llength $spread]} { error "ir_floorplan: no taps to carry the top logic" }
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "vce_lane"} {
        psm::set_inst_power $inst [sta::cmd_scene] $lane_watts
    } elseif {$master eq "fakeram_256x128"} {
        psm::set_inst_power $inst [sta::cmd_scene] $table_watts
    } elseif {$inst in $spread} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$top_watts / [llength $spread]}]
    } else {
        continue
    }
    dict incr counts $master
}
puts "ir_floorplan: loads $counts"

# BUMPS
# Each feed point becomes a square of the strap's width on the M9 strap under it, as in sign-off.
set die [$block getDieArea]
set sources $report_dir/bump_points.csv
exec python3 [file join [file dirname [info script]] .. .. scripts bump_sources.py] \
    --die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] --format csv > $sources
set points {}
set stream [open $sources]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] net layer x y
    dict lappend points $net [list $layer $x $y]
}
close $stream
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set shapes {}
    foreach wire [$db_net getSWires] {
        foreach box [$wire getWires] { if {![$box isVia]} { lappend shapes $box } }
    }
    # The solver feeds a net over all of its pins, so the grid's own M9 pins become plain wires.
    set wire [odb::dbSWire_create $db_net ROUTED]
    foreach term [$db_net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set term [lindex [$db_net getBTerms] 0]
    if {$term eq ""} { set term [odb::dbBTerm_create $db_net bumps_$net] }
    set pin [odb::dbBPin_create $term]
    foreach point [dict get $points $net] {
        lassign $point layer x y
        set px [ord::microns_to_dbu $x]
        set py [ord::microns_to_dbu $y]
        set under {}
        foreach box $shapes {
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { set under $box; break }
        }
        if {$under eq ""} { error "ir_floorplan: $net point $point lies on no $layer strap of $net" }
        set half [expr {min([$under getDX], [$under getDY]) / 2}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_floorplan: $net fed at [llength [dict get $points $net]] points"
}

# ANALYSIS
set limit $::env(IR_LIMIT_PCT)
set summary [open $report_dir/summary.rpt w]
puts $summary "net worst_mv worst_pct limit_pct instance x y"
set failed {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv -enable_em -em_outfile $report_dir/$net.current.csv
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst -1
    set stream [open $report_dir/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} { error "ir_floorplan: unparsed line in $net.voltage.csv: $line" }
        set drop [expr {abs($volts - $nominal)}]
        if {$drop > $worst} { set worst $drop; set where [list $inst $x $y] }
    }
    close $stream
    if {$worst < 0} { error "ir_floorplan: no voltages for $net" }
    set pct [expr {100 * $worst / $supply}]
    puts $summary [format "%s %.2f %.3f %.2f %s" $net [expr {1000 * $worst}] $pct $limit [join $where]]
    if {$pct > $limit} { lappend failed $net }
}
close $summary
puts [exec cat $report_dir/summary.rpt]

# INSTANCE OUTLINES
set stream [open $report_dir/instances.csv w]
puts $stream "instance,master,x0,y0,x1,y1"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]] ,]
}
close $stream
if {[llength $failed]} { error "ir_floorplan: drop over $limit% on $failed" }
