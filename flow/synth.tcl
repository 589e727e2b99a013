yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set rtl_dir $::env(RTL_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/$level/settings.tcl

set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# sources, package first
set sources [list $rtl_dir/bf_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}

foreach lib $slow_libs { read_liberty -lib $lib }

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# a hardened block is an instance of its abstract and takes no parameters
foreach module $synth_blackboxes {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] { setparam -unset $name t:$module }
}

# slang names each instance's module after its path, so a kept unit is found by its prefix
foreach module $synth_keep_modules {
  set copies [tee -q -s result.string select -list-mod "$module" "$module\$*"]
  if {[string trim $copies] eq ""} { error "kept module $module is not in the design" }
  setattr -mod -set keep_hierarchy 1 "$module" "$module\$*"
}

# UNIT_REPORT=1 keeps every unit's hierarchy, for the synthesis record's counts by unit
if {[info exists ::env(UNIT_REPORT)] && $::env(UNIT_REPORT) eq "1"} {
  setattr -mod -set keep_hierarchy 1 *
}

# every macro keeps the registers that drive its pins, which flat synthesis would otherwise merge into
# one register serving all the banks of the block
yosys proc
flatten
opt_clean
setattr -set keep 1 t:$sram_master %ci2 {t:$*dff*} %i

# registers that a level keeps apart, where flat synthesis would merge equal ones across the die
if {[info exists synth_keep_registers]} {
  foreach pattern $synth_keep_registers { setattr -set keep 1 {t:$*dff*} n:$pattern %i }
}

synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops are named after their registers, so paths and queries read in the RTL's terms
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
set dont_use_args {}
foreach cell [concat $dont_use_cells $delay_cells] { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# combinational logic, mapped for the clock period
# abc's own script with the period as its delay target. The delay-recovering script gave 33% more
# cells and a 10% taller partition for no slack that placement needed.
set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream
set period_ps [expr {round($synth_period_ns * 1000)}]
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
