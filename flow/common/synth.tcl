yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set seq_lib [lindex $::env(SEQ_LIB_SS) 0]
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }

# LIBRARIES
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS_SS)] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# COARSE SYNTHESIS
synth -top $top -run :fine
foreach pattern $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -run coarse:fine
synth -top $top -run fine:check
opt -purge

# Name each flop after its register bit, for equivalence and scan reports.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

if {$::env(SYNTH_ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(SYNTH_ADDER_MAP)
  techmap
  opt -fast -purge
}

# FLOPS
# Flops come from the first threshold voltage only, and never as DFFHQx4,
# which has no scan twin.
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $::env(ABC_DRIVER)"
puts $fh "set_load $::env(ABC_LOAD)"
close $fh
set abc_libs {}
foreach lib $::env(LIB_SS) { lappend abc_libs -liberty $lib }
abc {*}$abc_libs {*}$dont_use -D $::env(CLOCK_PERIOD) -constr $constr \
  -script $::env(FLOW_DIR)/common/abc.script -showtmp

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUF)
opt_clean -purge

# REPORTS
tee -o $out/reports/synth_check.rpt check -mapped
set stat_libs {}
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS_SS)] { lappend stat_libs -liberty $lib }
tee -o $out/reports/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
