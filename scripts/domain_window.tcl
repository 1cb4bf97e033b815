# Hand-off report: the window for the phase of cfg_clk against core_clk at
# the block's pins. Paths between the domains are timed as synchronous from
# pins that switch together, so the worst path of each direction and check
# bounds how early or late cfg_clk may arrive (doc/integration.rst, Clocks).
source flow/settings.tcl
source flow/checks.tcl
source scripts/ss_ff_session.tcl

proc fail {message} {
  puts "domain_window: FAIL $message"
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

# A setup slack from core_clk to cfg_clk bounds how early cfg_clk may come,
# a hold slack in the same direction how late; the other direction the reverse.
set lines [list [format "%-10s %-10s %-6s %-6s %9s  %-s" from to check corner slack path]]
set limits {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach check {setup hold} corner {ss ff} {
    set delay [dict get {setup max hold min} $check]
    # Register to register only: port paths carry the port budgets instead.
    set end {}
    foreach candidate [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                         -path_delay $delay -corner $corner -sort_by_slack \
                         -group_path_count 200 -endpoint_path_count 1] {
      set start [get_full_name [get_property $candidate startpoint]]
      set stop [get_full_name [get_property $candidate endpoint]]
      if {[string match */* $start] && [string match */* $stop]} {
        set end $candidate
        break
      }
    }
    if {$end eq {}} {
      fail "no register to register $check path from $from to $to at $corner"
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "unread slack $slack from $from to $to"
    }
    set early [expr {($from eq "core_clk") == ($check eq "setup")}]
    lappend limits [list [expr {$early ? "early" : "late"}] $slack]
    lappend lines [format "%-10s %-10s %-6s %-6s %9.1f  %s -> %s" $from $to $check $corner $slack \
                     $start $stop]
  }
}
set worst_early {}
set worst_late {}
foreach item $limits {
  lassign $item side slack
  if {$side eq "early"} {
    lappend worst_early $slack
  } else {
    lappend worst_late $slack
  }
}
set early [tcl::mathfunc::min {*}$worst_early]
set late [tcl::mathfunc::min {*}$worst_late]
lappend lines "" [format "cfg_clk may reach its pin from %.1f ps before to %.1f ps after core_clk" $early $late]
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$early < 0 || $late < 0} {
  fail "a path between the domains already misses with aligned pins"
}

# A floor on the early side holds an ECO to the window handed off earlier.
set floor 0.0
if {[info exists ::env(CHECK_WINDOW_FLOOR)] && $::env(CHECK_WINDOW_FLOOR) ne ""} {
  set floor $::env(CHECK_WINDOW_FLOOR)
  if {![string is double -strict $floor]} {
    fail "CHECK_WINDOW_FLOOR is $floor, not a number"
  }
}
if {$early < $floor} {
  fail [format "the early side is %.1f ps, below the floor of %.1f ps" $early $floor]
}
puts "domain_window: written to $::env(CHECK_REPORT)"
