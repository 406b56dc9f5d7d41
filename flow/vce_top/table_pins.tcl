# Run after global_route: every signal pin of every table macro must be connected and covered by a
# route guide of its net on the pin's layer or the one above. A pin without one was not reached.
set reached 0
set missed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} { lappend missed "$name (unconnected)"; continue }
        set pin [$iterm getBBox]
        set found 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {M4 M5}} continue
            set box [$guide getBox]
            if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
                set found 1
                break
            }
        }
        if {$found} { incr reached } else { lappend missed $name }
    }
}
puts "table_pins: $reached pins reached, [llength $missed] missed"
foreach name [lrange $missed 0 19] { puts "table_pins: missed $name" }
if {$reached == 0 || [llength $missed]} { error "table_pins: not every table macro pin is reached" }
