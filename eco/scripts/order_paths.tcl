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

# REWIRED LEGS
# A metal-only ECO lists each rewired path as startpoint pin, a pin it passes
# (- for none) and endpoint pin; each must keep the hold floor at FF.
set floor 0.0
if {[info exists ::env(CHECK_HOLD_FLOOR)] && $::env(CHECK_HOLD_FLOOR) ne ""} {
  set floor $::env(CHECK_HOLD_FLOOR)
  if {![string is double -strict $floor]} {
    fail "CHECK_HOLD_FLOOR is $floor, not a number"
  }
}
set rewired {}
if {[info exists ::env(CHECK_LEGS)] && $::env(CHECK_LEGS) ne ""} {
  if {![file exists $::env(CHECK_LEGS)]} {
    fail "no file $::env(CHECK_LEGS)"
  }
  set legs_file [open $::env(CHECK_LEGS)]
  set rewired [split [string trim [read $legs_file]] "\n"]
  close $legs_file
  if {[llength $rewired] == 0} {
    fail "$::env(CHECK_LEGS) lists no leg"
  }
  lappend lines "" [format "%-34s %-22s %-24s %10s %10s" from through to "setup SS" "hold FF"]
}
set worst_rewired 1e9
foreach leg $rewired {
  if {[llength $leg] != 3} {
    fail "unread leg: $leg"
  }
  lassign $leg from through to
  set row [list $from $through $to]
  foreach delay {max min} corner {ss ff} {
    set options [list -from [get_pins $from] -to [get_pins $to] -path_delay $delay -corner $corner]
    if {$through ne "-"} {
      lappend options -through [get_pins $through]
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
      fail "no $delay path on the leg $leg"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend row $slack
    if {$delay eq "min"} {
      set worst_rewired [expr {min($worst_rewired, $slack)}]
    }
  }
  lappend lines [format "%-34s %-22s %-24s %10.1f %10.1f" {*}$row]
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
if {[llength $rewired] && $worst_rewired < $floor} {
  fail [format "hold on a rewired leg is %.1f ps, below the floor of %.1f ps" $worst_rewired $floor]
}
puts "order_paths: PASS"
