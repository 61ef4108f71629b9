yosys -import
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# cells and macros as black boxes
set libs $kit(slow_libs)
foreach macro $kit(macros) {
  lappend libs $kit(platform)/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# elaborate
read_slang --keep-hierarchy --ignore-assertions --top $synth(top) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $synth(top)

# coarse synthesis, hierarchy kept so that cells carry their unit's name
synth -top $synth(top) -run :fine {*}$synth(coarse_options)
synth -top $synth(top) -run fine:check -noabc
chformal -remove
delete t:\$print
opt

# flip-flops keep the names of their registers
# sort after every splitnets, because the wire order it leaves follows the heap layout, so the abc
# input and the enumerated names would change with the checkout path
splitnets
sort
yosys rename -wire -move-to-cell t:\$_*DFF*
set dont_use {}
foreach cell $kit(dont_use) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $kit(flop_lib) {*}$dont_use
opt

# logic
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth(abc_driver)"
puts $constraints "set_load $synth(abc_load)"
close $constraints
set lib_args {}
foreach lib $kit(slow_libs) {
  lappend lib_args -liberty $lib
}
abc -script $synth(abc_script) {*}$lib_args {*}$dont_use -constr $build/abc.constr -D $synth(abc_period)

# flat netlist, cells named after their unit
yosys rename -enumerate -pattern _%_
flatten
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$lib_args

# cells by unit
set report [open $build/reports/synth_units.txt w]
set total [llength [tee -q -s result.string select -list t:* ]]
set counted 0
foreach unit $synth(units) {
  set count [llength [tee -q -s result.string select -list $synth(top)/c:$unit.*]]
  incr counted $count
  puts $report [format "%-20s %7d" $unit $count]
}
puts $report [format "%-20s %7d" top [expr {$total - $counted}]]
puts $report [format "%-20s %7d" total $total]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
