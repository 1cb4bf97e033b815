# ECO report: setup at SS and hold at FF on each leg of the ORDER path, from
# CTRL's bit to the front set, the back set and the output beat register.
source flow/settings.tcl
source flow/checks.tcl
source scripts/ss_ff_session.tcl

proc fail {message} {
  puts "order_paths: FAIL $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) $func_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

read_ss_ff_session $::env(CHECK_DB) $::env(CHECK_SPEF)

# LEGS
set legs {
  reg_order_reg           u_seq.front_order_reg/D
  u_seq.front_order_reg   back_order_reg/D
  back_order_reg          {ob_data[*]_reg/D}
  reg_order_reg           {s_axi_rdata[2]_reg/D}
}
set lines [list [format "%-24s %-24s %10s %10s" from to "setup SS" "hold FF"]]
set worst_hold 1e9
foreach {from to} $legs {
  set row [list $from $to]
  foreach delay {max min} corner {ss ff} {
    set paths [find_timing_paths -from [get_pins $from/CLK] -to [get_pins $to] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
      fail "no $delay path from $from to $to"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend row $slack
    if {$delay eq "min"} {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
  lappend lines [format "%-24s %-24s %10.1f %10.1f" {*}$row]
}

set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines "\n"]
foreach {from to} [lrange $legs 0 1] {
  puts $file ""
  tee -quiet -variable text [list report_checks -from [get_pins $from/CLK] -to [get_pins $to] -path_delay min -corner ff -format full_clock_expanded]
  puts $file $text
}
close $file
puts [join $lines "\n"]
if {$worst_hold < 0} {
  fail "hold misses on the ORDER path"
}
puts "order_paths: PASS"
