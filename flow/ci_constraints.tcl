source [file join [file dirname [info script]] open.tcl]

set mode $::env(MODE)
open_checkpoint 7_placed
read_constraints sdc/$top.$mode.sdc

if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks]} {
  error "$top $mode: check_setup found unconstrained or unclocked logic"
}
puts "$top $mode: every endpoint constrained and every query matched"
