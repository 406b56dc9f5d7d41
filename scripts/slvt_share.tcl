set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]

proc fail {message} {
  puts "ERROR: $message"
  puts "SLVT SHARE FAIL"
  exit 1
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  fail "missing database [expr {[info exists ::env(DB)] ? $::env(DB) : {(DB not set)}}]"
}
if {[catch {read_db $::env(DB)} message]} { fail "reading $::env(DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(DB)" }

# COUNT BY THRESHOLD
# Taps, fill and decap are physical only, and macros and hardened blocks are
# not standard cells, so none of them counts.
set count [dict create L 0 R 0 SL 0]
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match {TAPCELL*} $name] || [string match {FILLER*} $name]
      || [string match {DECAP*} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    fail "cell [$inst getName] of master $name has no known threshold"
  }
  dict incr count $flavor
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$cells == 0} { fail "no standard cells in $::env(DB)" }
set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "database   %s" $::env(DB)]
puts [format "cells      %d (LVT %d, RVT %d, SLVT %d), %d macros and physical cells left out" \
  $cells [dict get $count L] [dict get $count R] [dict get $count SL] $skipped]
puts [format "SLVT share %.2f%% (limit %.1f%%)" $share $limit_pct]
if {$share > $limit_pct} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
exit 0
