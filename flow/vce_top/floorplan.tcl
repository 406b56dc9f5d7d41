set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# OUTLINE
set lane_master [$db findMaster vce_lane]
set table_master [$db findMaster fakeram_256x128]
if {$lane_master eq "NULL" || $table_master eq "NULL"} { error "floorplan: vce_lane or fakeram_256x128 has no LEF" }
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

# Lane origins stay on a 0.432 um grid, which is common to the sites, M3 and M5, so the lane's
# own pins and rows land on the top's tracks.
set x_grid 0.432
set row 0.27
set inset 1.08                                      ;# die edge to core edge
set margin [snap 10.0 $x_grid]                      ;# die edge to the outer lanes
set channel [expr {[snap [expr {$lane_width + 10.0}] $x_grid] - $lane_width}]
set lift [expr {ceil(6.0 / $row) * $row}]           ;# rows below the lanes
set band 90.0                                       ;# north band for the table macros and top logic

set die_width [expr {2 * $margin + 4 * $lane_width + 3 * $channel}]
set lane_y [expr {$inset + $lift}]
set lane_top [expr {$lane_y + $lane_height}]
set core_top [expr {$inset + ceil(($lane_top + $band - $inset) / $row) * $row}]
set die_height [expr {$core_top + $inset}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset $inset [expr {$die_width - $inset}] $core_top]
source [file join $::env(FLOW_HOME) platforms asap7 openRoad make_tracks.tcl]
puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um, channel %.3f um, band %.3f um" \
    $die_width $die_height $lane_width $lane_height $channel [expr {$core_top - $lane_top}]]

# Instances are numbered by the first number in their name (u_lane2, u_table_store2/...).
proc by_number {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(\d+)} [$inst getName] -> number]} { error "floorplan: [$inst getName] has no lane number" }
        if {[dict exists $found $number]} { error "floorplan: two $master instances for lane $number" }
        dict set found [expr {$number}] $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} { error "floorplan: $master instances are not lanes 0 to 3" }
    return $found
}

# LANES
set lanes [by_number vce_lane]
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 2.16}]
dict for {number inst} $lanes {
    set x [expr {$margin + $number * ($lane_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block {*}[lmap value [list [expr {$x - $halo}] [expr {$lane_y - $halo}] \
        [expr {$x + $lane_width + $halo}] [expr {$lane_top + $halo}]] { ord::microns_to_dbu $value }]
}

# TABLE MACROS
# Upright only: the pins are M4 squares on one side edge and M4 runs horizontally, so a turned macro
# would leave them without tracks. Each sits flush with the north core edge over its own lane, with
# its pins facing the middle of the die, where the builder is. The y origin stays on the M4 pitch.
set tables [by_number fakeram_256x128]
dict for {number inst} $tables {
    set centre [expr {$margin + $number * ($lane_width + $channel) + $lane_width / 2}]
    set x [snap [expr {$centre - $table_width / 2}] $x_grid]
    set y [expr {floor(($core_top - $table_height) / 0.048) * 0.048}]
    set orientation [expr {$number < 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block {*}[lmap value [list [expr {$x - $halo}] [expr {$y - $halo}] \
        [expr {$x + $table_width + $halo}] [expr {$y + $table_height + $halo}]] { ord::microns_to_dbu $value }]
}

# PINS
proc ports {patterns} {
    set found [get_ports $patterns]
    if {![llength $found]} { error "floorplan: no port matches $patterns" }
    return $found
}

# Each lane's sample and table ports face it on the south edge, and the rest go to the north edge.
dict for {number inst} $lanes {
    set x [expr {$margin + $number * ($lane_width + $channel)}]
    set_io_pin_constraint -pin_names [ports lane${number}_*] \
        -region bottom:[format %.3f [expr {$x + 2}]]-[format %.3f [expr {$x + $lane_width - 2}]]
}
set middle [expr {$die_width / 2}]
place_pin -pin_name dsp_clk -layer [expr {[info exists ::env(PIN_LAYER_V)] ? $::env(PIN_LAYER_V) : "M5"}] -location [list $middle $die_height] -pin_size {0.024 0.3} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports {fab_clk dsp_rst_n fab_rst_n ahb_* scan_* test_mode}] \
    -region top:[format %.3f [expr {$middle - 100}]]-[format %.3f [expr {$middle + 100}]]
set horizontal [expr {[info exists ::env(PIN_LAYER_H)] ? $::env(PIN_LAYER_H) : "M4"}]
set vertical [expr {[info exists ::env(PIN_LAYER_V)] ? $::env(PIN_LAYER_V) : "M5"}]
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 0.48
