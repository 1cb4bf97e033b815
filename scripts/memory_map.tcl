source flow/settings.tcl
source flow/checks.tcl
source scripts/ss_ff_session.tcl

proc fail {message} {
  puts "memory_map: FAIL $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# INPUTS
foreach name {CHECK_DB CHECK_SPEF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set report_file $::env(CHECK_REPORT)
foreach file [list $db_file $spef_file $func_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# SESSION
# Setup at SS and hold at FF, each corner with its own annotation of the one
# extraction.
read_ss_ff_session $db_file $spef_file

# READ PATHS
# Bits 125:0 of each bank reach the capture register ig_coef; the top two are
# written as zero and left unconnected.
set capture_bits 126
set capture_pattern {^ig_coef\[[0-9]+\]_reg/D$}
set rows {}
set details {}
set faults {}

foreach bank {0 1 2 3} {
  set macro u_delay.u_bank$bank.u_ram
  set rd_pins [get_pins -quiet $macro/rd_out*]
  if {![llength $rd_pins]} {
    fail "no rd_out pins on $macro"
  }

  set ends [find_timing_paths -through $rd_pins -path_delay max -corner ss -sort_by_slack \
              -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints {}
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![regexp $capture_pattern $endpoint]} {
      lappend faults "$macro reaches $endpoint, which is not the capture register"
    }
    dict set endpoints $endpoint 1
  }
  if {[dict size $endpoints] != $capture_bits} {
    lappend faults "$macro reaches [dict size $endpoints] capture bits, expected $capture_bits"
  }
  if {![llength $ends]} {
    fail "no timed path through $macro/rd_out"
  }

  # Worst setup path at SS
  set worst [lindex $ends 0]
  # The path is launched at the macro's clock pin and leaves by one rd_out pin
  set start $macro/clk
  set endpoint [get_full_name [get_property $worst endpoint]]
  set rd_pin [get_full_name [get_property $worst startpoint]]
  if {![string match $macro/rd_out* $rd_pin]} {
    fail "worst path of $macro starts at $rd_pin, not at an rd_out pin"
  }
  set setup [$worst slack]

  # Hold at FF on that path, and the worst hold of the bank
  set same [find_timing_paths -from [get_pins $start] -through [get_pins $rd_pin] -to [get_pins $endpoint] \
              -path_delay min -corner ff]
  if {[llength $same] != 1} {
    fail "no hold path at FF from $start through $rd_pin to $endpoint"
  }
  set hold [$same slack]
  set bank_hold [find_timing_paths -through $rd_pins -path_delay min -corner ff]
  if {[llength $bank_hold] != 1} {
    fail "no hold path at FF through $macro/rd_out"
  }
  set hold_end [get_full_name [get_property $bank_hold endpoint]]

  lappend rows [list u_delay.u_bank$bank $start $rd_pin $endpoint [ps $setup] [ps $hold] \
                  [ps [$bank_hold slack]] $hold_end]
  foreach slack [list $setup $hold [$bank_hold slack]] {
    if {$slack < 0} {
      lappend faults "$macro read path slack [ps $slack] ps"
    }
  }

  tee -quiet -variable text [list report_checks -from [get_pins $start] -through [get_pins $rd_pin] \
                               -to [get_pins $endpoint] -path_delay max -corner ss -format full_clock_expanded]
  append details "\nBANK $bank, SETUP AT SS\n$text"
  tee -quiet -variable text [list report_checks -from [get_pins $start] -through [get_pins $rd_pin] \
                               -to [get_pins $endpoint] -path_delay min -corner ff -format full_clock_expanded]
  append details "\nBANK $bank, HOLD AT FF ON THE SAME PATH\n$text"
}

# REPORT
set lines {}
lappend lines "database $db_file"
lappend lines "parasitics $spef_file (ss and ff)"
lappend lines "constraints $func_sdc, func mode"
lappend lines ""
lappend lines [format "%-15s %-30s %-34s %-20s %9s %9s %9s  %s" bank startpoint "rd_out pin" endpoint \
                 "setup SS" "hold FF" "worst FF" "worst hold endpoint"]
foreach row $rows {
  lappend lines [format "%-15s %-30s %-34s %-20s %9s %9s %9s  %s" {*}$row]
}
lappend lines ""
lappend lines "Slacks in ps. setup SS and hold FF are the bank's worst setup path and the same path at FF."
lappend lines "worst FF is the bank's worst hold through any rd_out pin."
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines "\n"]
puts $file $details
close $file
puts [join $lines "\n"]

if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  fail "[llength $faults] fault(s), see $report_file"
}
puts "memory_map: PASS, four banks, report in $report_file"
