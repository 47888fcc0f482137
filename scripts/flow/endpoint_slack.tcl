# Setup slack of listed endpoints at one corner, in functional mode, on a
# database with either its global routes (no SPEF) or an extracted SPEF.
# Called from the project's root with ODB, CORNER (slow or fast), ENDPOINTS
# (a file with one pin name a line), OUT and optionally SPEF in the
# environment.
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(ODB)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extracted"
} else {
  source flow/setrc.tcl
  estimate_parasitics -global_routing
  set source "global route"
}
set ::clock_tree_built 1
source constraints/func/eqrx_150.sdc

set stream [open $::env(OUT) w]
set names [open $::env(ENDPOINTS)]
while {[gets $names name] >= 0} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $stream "$name\tmissing"
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  puts $stream [format "%s\t%.3f" $name [get_property $path slack]]
}
close $names
close $stream
puts "slack of the listed endpoints ($source) written to $::env(OUT)"
