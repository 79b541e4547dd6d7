yosys -import

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# kit cells and macros are black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set includes {}
foreach dir $::env(RTL_INCLUDES) {
  lappend includes -I $dir
}
read_slang --top $::env(DESIGN) -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) {*}$includes {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# generic synthesis, flat, with fast carry chains and no early ABC pass
synth -flatten -top $::env(DESIGN) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# registers are named after their Q wires before mapping
splitnets
yosys rename -wire
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# ABC maps for delay at the core period
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_BUFFER)"
puts $file "set_load 3.9"
close $file
set liberties {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberties -liberty $lib
}
abc -D $::env(ABC_PERIOD_PS) {*}$liberties {*}$dont_use -constr $constraints

setundef -zero
splitnets
opt_clean -purge
lassign $::env(TIE_CELLS) tie_high tie_low
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $::env(SYNTH_BUFFER) A Y
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -mapped -assert
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noexpr -noattr -nohex -nodec $build/synth.tmp.v
