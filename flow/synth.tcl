yosys -import

set design $::env(DESIGN)
set out_dir $::env(SYNTH_OUT)
set cell_libs $::env(SLOW_LIBS)
set macro_libs $::env(MACRO_LIBS)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
file mkdir $out_dir

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# CELLS AND MACROS
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
# The units report keeps each module apart, and slang flattens unless told not to.
set slang_args [list --top $design]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# UNPACKED ARRAYS
# read_slang keeps unpacked arrays as memories, and the memory passes of synth
# merge their write ports into wide words, so the flops of select_bank[45]
# would be named select_bank[0..2][0..127]. Mapped here, each element keeps
# its own name (select_bank[44][7]). The element words are split at once,
# because an element cut to one live bit would otherwise lose its bit index.
memory_collect
memory_map
splitnets {c:$memory*} {%co:+[Q]} {w:*} %i

# GENERIC SYNTHESIS
# The kit's adder map (FAx1, HAxp5) and the generic ABC pass are left out. A
# Kogge-Stone carry tree, restructured by ABC for delay, is faster at 1 GHz.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$hierarchical} {
  synth -top $design -noabc -extra-map $kogge_stone
} else {
  synth -top $design -flatten -noabc -extra-map $kogge_stone
}
chformal -remove
opt_clean -purge

# REGISTER NAMES
# Each flop takes the name of the register bit it drives, so that equivalence
# can pair registers by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt

# LOGIC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -D $::env(CLOCK_PERIOD_PS) -script flow/abc_delay.script -constr $constraints {*}$lib_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PORT_BUFFER)
opt_clean -purge

# REPORTS
tee -o $out_dir/synth_check.txt check -mapped
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
