set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# SUPPLIES
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS
# Same rule as scripts/bump_sources.py: bumps every 50 um, VDD and VSS alternating, centred on the
# die with 16 um pads kept inside it. The M9 straps alternate every 5 um, VDD 2.5 um east of each
# bump column and VSS 2.5 um west of it, so two straps of either net lie under every pad. pdngen
# takes the offset to a strap's centre.
set bump_pitch 50.0
set columns [expr {int(floor(($die_width - 16.0) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set m9_width 4.0
set m9_pitch 10.0
set m9_first [expr {$first_column + 2.5 - $core_x}]
set m9_offset [expr {$m9_first - floor($m9_first / $m9_pitch) * $m9_pitch}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
# M7 to M9 are sized for the lanes' current (doc/physical_top.rst). The
# kit's deck allows M7 at most 640 nm wide and not at an even multiple of
# 32 nm, which the technology LEF does not say, so M7 straps are 608 nm at
# the M5 pitch. M8 straps are at the layer's maximum width, and M9 straps at
# its wide-metal spacing.
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.472 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep pdngen's arrays inside the V6 and V8 spacing rules, which its defaults break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
# The lane's supply pins are its M6 straps, reached by the M7 straps above.
# The grid's keep-out is half the placement halo. With both at 2.16 um the
# M5 straps ended on the rail of the first row beside a lane, which then
# had no via and dropped 25 mV (top-final-1).
define_pdn_grid -name lanes -macro -cells vce_lane -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# TABLE MACROS
# M5 straps cross every M4 supply stripe of the macro, and M6 ties them to the M7 straps.
define_pdn_grid -name tables -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.8
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.34 0.08}
