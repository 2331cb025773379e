# Yosys synthesis of one level at the slow corner
yosys -import

set level $::env(LEVEL)
set results $::env(RESULTS)
source $::env(PLATFORM)/platform.tcl
source flow/grade/grade.tcl
file mkdir $results

# SLVT is left to timing repair after placement, which can spend it on the paths that need it
# and keep the unit within the grade's 35%
set flavours {LVT RVT}
set libs {}
foreach lib [dict get $platform::libs SS] {
  if {[regexp {_(S?LVT|RVT)_} $lib match flavour] && $flavour in $flavours} {
    lappend libs $lib
  }
}

# Cells and macros as black boxes
foreach lib [concat $libs $platform::macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL, package first. The SRAM models under model/ are never read, so the macros stay black boxes.
set files [lsort [glob rtl/*.sv]]
set files [concat rtl/routing_unit_pkg.sv [lsearch -all -inline -not -exact $files rtl/routing_unit_pkg.sv]]
set slang_args [list --top $level --ignore-assertions --threads $::env(THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $level

# Black-box instances keep the parameters that slang elaborated, which no timer reads
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Generic synthesis, flat, with fast adders and without the kit's full adders
synth -top $level -flatten -noabc -extra-map $platform::kit/../common/lcu_kogge_stone.v
opt -purge

# Flop names for equivalence: one bit a wire, and each flop named after the wire it drives
splitnets
yosys rename -wire t:*DFF*

# Flops, QN only
set dont_use {}
foreach pattern $grade::dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $libs *_SEQ_LVT_*] {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay at the 1000 ps clock
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/synth/abc.script {*}$liberty_args {*}$dont_use -constr $results/abc.constr -D 1000

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Results
foreach lib $platform::macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $results/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
