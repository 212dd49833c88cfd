# Top synthesis
yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# read kit cells and the SRAM as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(SRAM_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the partition for its ports only, since it is hardened and placed as a macro
foreach file $::env(BLACKBOX_FILES) {
  read_verilog -lib -sv $file
}

# read the top RTL with the grade's defines
set defines {}
if {[info exists ::env(TOP_SYNTH_DEFINES)]} {
  foreach name $::env(TOP_SYNTH_DEFINES) {
    lappend defines -D$name
  }
}
foreach file $::env(TOP_RTL_FILES) {
  read_verilog -defer -sv {*}$defines $file
}
hierarchy -check -top $design

# elaborate and flatten, keeping partitions and the monitor as instances
# With -nordff the trace capture registers stay at the spine ports. Otherwise Yosys takes them for the address
# register of the sine and cosine tables and moves them behind the lookup, which leaves logic on a spine net.
set synth_args [list -top $design -flatten -nordff]
if {$::env(SYNTH_NOABC)} {
  lappend synth_args -noabc
}
synth {*}$synth_args -run :fine
chformal -remove
synth {*}$synth_args -run fine:check

# name flops after the registers they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# map adders, when a map is given
if {$::env(SYNTH_ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(SYNTH_ADDER_MAP)
  techmap
  opt -fast -purge
}

# map flops to DFFHQNx1, which has a scan twin
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt
setundef -zero

# map logic for the clock period at the slow corner
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set constraints [file join $results abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel
abc -D $::env(SYNTH_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use

# Clean up nets and constants
# The ports stay buses, so that the netlist has the RTL's ports for gate-level simulation.
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
opt_clean -purge

# check and report
select -assert-count 8 t:subcarrier_partition
select -assert-count 1 t:thermal_monitor
tee -o [file join $reports synth_check.txt] check -assert -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$liberty
tee -o [file join $reports synth_flops.txt] select -count t:DFF* t:SDF* t:ICG*
write_verilog -noattr -noexpr -nohex -nodec [file join $results 1_synth.v]
