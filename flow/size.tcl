yosys -import

set out $::env(SIZE_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set includes {}
foreach dir $::env(RTL_INCLUDES) {
  lappend includes -I $dir
}

# read_slang flattens the design unless it is told to keep the hierarchy
read_slang --top $::env(DESIGN) --keep-hierarchy -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) {*}$includes {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# the flow's synthesis from here on, each unit mapped on its own
synth -top $::env(DESIGN) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

splitnets
yosys rename -wire
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

set constraints $out/abc.constr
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

tee -q -o $out/hierarchy.json stat -json
tee -o $out/hierarchy.txt stat -top $::env(DESIGN)
tee -q -o $out/registers.txt select -list t:DFF*
