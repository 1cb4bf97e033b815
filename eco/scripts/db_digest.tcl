package require sha256

# RECORDS
proc digest_is_fill {master} {
  set type [$master getType]
  return [expr {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]
                || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

proc digest_hash {records} {
  return [sha2::sha256 -hex [join $records "\n"]]
}

# Rows cut around the macros share a band, so a band is known by its y alone.
# An instance whose origin lies in no band, or that is unplaced, goes to band
# "-".
proc digest_scan {block} {
  set units [$block getDbUnitsPerMicron]
  set tops {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set tops [$box yMin] [$box yMax]
  }
  set starts [lsort -integer [dict keys $tops]]

  set cells {}
  set fill {}
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set record "[$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    if {[digest_is_fill $master]} {
      lappend fill $record
    } else {
      lappend cells $record
    }

    set band -
    if {[$inst isPlaced]} {
      set low 0
      set high [expr {[llength $starts] - 1}]
      while {$low <= $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $starts $middle] <= $y} {
          set low [expr {$middle + 1}]
        } else {
          set high [expr {$middle - 1}]
        }
      }
      if {$high >= 0 && $y < [dict get $tops [lindex $starts $high]]} {
        set band $high
      }
    }
    dict lappend members $band $record
  }

  set pins {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    incr pin_count
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr shapes
      }
    }
    if {$shapes == 0} {
      lappend pins "[$bterm getName] none"
    }
  }

  # Empty bands are listed too, so that the row lines follow the floorplan.
  set bands {}
  for {set band 0} {$band < [llength $starts]} {incr band} {
    lappend bands $band
  }
  if {[dict exists $members -]} {
    lappend bands -
  }
  set rows {}
  set sorted {}
  foreach band $bands {
    set records {}
    if {[dict exists $members $band]} {
      set records [lsort [dict get $members $band]]
    }
    dict set sorted $band $records
    set y -
    if {$band ne "-"} {
      set y [format %.3f [expr {double([lindex $starts $band]) / $units}]]
    }
    dict set rows $band [list $y [llength $records] [string range [digest_hash $records] 0 11]]
  }

  return [dict create \
    design [$block getName] \
    units $units \
    counts [dict create cells [llength $cells] fill [llength $fill] pins $pin_count] \
    sha256 [dict create cells [digest_hash [lsort $cells]] fill [digest_hash [lsort $fill]] pins [digest_hash [lsort $pins]]] \
    rows $rows \
    members $sorted]
}

# WRITE
proc digest_write {block file} {
  set digest [digest_scan $block]
  set lines [list "# written by scripts/db_digest.tcl" "design [dict get $digest design]" "units [dict get $digest units]"]
  foreach category {cells fill pins} {
    lappend lines "$category [dict get $digest counts $category]"
  }
  lappend lines "rows [dict size [dict get $digest rows]]"
  foreach category {cells fill pins} {
    lappend lines "sha256 $category [dict get $digest sha256 $category]"
  }
  set header [lrange $lines 1 end]
  lappend lines "# row band, y in um, instances, sha256 prefix"
  dict for {band row} [dict get $digest rows] {
    lappend lines "row $band [join $row { }]"
  }

  set channel [open $file w]
  fconfigure $channel -translation lf
  puts $channel [join $lines "\n"]
  close $channel
  return $header
}

# READ
# Returns the digest and a list of problems. Every line must parse and every
# header must be present, since a digest read in part would compare as equal.
proc digest_read {file} {
  if {![file isfile $file]} {
    return [list {} [list "no digest file $file"]]
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel

  set digest [dict create rows {}]
  set problems {}
  set number 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    incr number
    if {[regexp {^# } $line]} {
      continue
    } elseif {[regexp {^design (\S+)$} $line -> value]} {
      dict set digest design $value
    } elseif {[regexp {^units ([0-9]+)$} $line -> value]} {
      dict set digest units $value
    } elseif {[regexp {^(cells|fill|pins|rows) ([0-9]+)$} $line -> category value]} {
      dict set digest counts $category $value
    } elseif {[regexp {^sha256 (cells|fill|pins) ([0-9a-f]{64})$} $line -> category value]} {
      dict set digest sha256 $category $value
    } elseif {[regexp {^row ([0-9]+|-) ([0-9]+\.[0-9]{3}|-) ([0-9]+) ([0-9a-f]{12})$} $line -> band y count hash]} {
      dict set digest rows $band [list $y $count $hash]
    } else {
      lappend problems "$file line $number not understood: $line"
    }
  }

  foreach key {design units counts.cells counts.fill counts.pins counts.rows sha256.cells sha256.fill sha256.pins} {
    if {![dict exists $digest {*}[split $key .]]} {
      lappend problems "$file has no [string map {counts. {} . { }} $key] line"
    }
  }
  if {[dict exists $digest counts rows] && [dict get $digest counts rows] != [dict size [dict get $digest rows]]} {
    lappend problems "$file lists [dict size [dict get $digest rows]] rows, its header [dict get $digest counts rows]"
  }
  return [list $digest $problems]
}

# COMPARE
# Returns the differences, empty on a match. Lines for what matches go to the
# caller's variable named by notes_name, when one is given.
proc digest_compare {block file {notes_name ""}} {
  if {$notes_name ne ""} {
    upvar 1 $notes_name notes
  }
  set notes {}
  lassign [digest_read $file] expected problems
  if {[llength $problems] > 0} {
    return $problems
  }
  set live [digest_scan $block]
  set differences {}

  foreach key {design units} {
    if {[dict get $expected $key] ne [dict get $live $key]} {
      lappend differences "$key: [dict get $expected $key] expected, [dict get $live $key] found"
    }
  }

  # CATEGORIES
  foreach category {cells fill pins} {
    set old_count [dict get $expected counts $category]
    set new_count [dict get $live counts $category]
    if {[dict get $expected sha256 $category] eq [dict get $live sha256 $category]} {
      lappend notes "$category: sha256 matches, $new_count records"
    } else {
      lappend differences "$category: sha256 differs, $old_count expected, $new_count found"
    }
  }

  # ROWS
  set old_rows [dict get $expected rows]
  set new_rows [dict get $live rows]
  set changed {}
  foreach band [lsort -dictionary -unique [concat [dict keys $old_rows] [dict keys $new_rows]]] {
    set old [expr {[dict exists $old_rows $band] ? [dict get $old_rows $band] : {- 0 none}}]
    set new [expr {[dict exists $new_rows $band] ? [dict get $new_rows $band] : {- 0 none}}]
    if {$old ne $new} {
      lappend changed $band
      set y [lindex $new 0]
      if {$y eq "-"} {
        set y [lindex $old 0]
      }
      set detail($band) [format "row %s at %s um: %d instances %s expected, %d %s found" $band $y \
        [lindex $old 1] [lindex $old 2] [lindex $new 1] [lindex $new 2]]
    }
  }
  set total [dict size $new_rows]
  if {[llength $changed] == 0} {
    lappend notes "rows: all $total match"
  } else {
    lappend differences "rows: [llength $changed] of $total differ"
    foreach band [lrange $changed 0 19] {
      lappend differences "  $detail($band)"
    }
    if {[llength $changed] > 20} {
      lappend differences "  and [expr {[llength $changed] - 20}] more rows"
    }
  }

  # EXAMPLES
  # The digest keeps only a hash per row, so the instances shown are the live
  # records of the differing rows, spread over as many rows as fit in 20.
  # Movable cells come first, since taps and fixed cells seldom change.
  set members [dict get $live members]
  set per_row [expr {max(1, 20 / max(1, [llength $changed]))}]
  set examples {}
  foreach band $changed {
    if {![dict exists $members $band]} {
      continue
    }
    set movable {}
    set fixed {}
    foreach record [dict get $members $band] {
      if {[lindex $record 5] eq "PLACED" && ![regexp {^(DECAP|FILLER|TAPCELL)} [lindex $record 1]]} {
        lappend movable $record
      } else {
        lappend fixed $record
      }
    }
    foreach record [lrange [concat $movable $fixed] 0 [expr {$per_row - 1}]] {
      if {[llength $examples] < 20} {
        lappend examples "  row $band: $record"
      }
    }
  }
  if {[llength $examples] > 0} {
    lappend differences "live records in differing rows (name, master, x and y in DBU, orientation, status):" {*}$examples
  }
  return $differences
}

# STANDALONE
# Sourced into a session that already holds a database and with no mode set,
# the file only defines the procs above.
set digest_modes {}
foreach name {DIGEST_OUT DIGEST_EXPECT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend digest_modes $name
  }
}
if {[llength $digest_modes] == 0 && [[ord::get_db] getChip] ne "NULL"} {
  return
}

proc fail {message} {
  puts "db_digest: FAIL $message"
  if {[info exists ::env(DIGEST_REPORT)] && $::env(DIGEST_REPORT) ne ""} {
    set channel [open $::env(DIGEST_REPORT) w]
    puts $channel "db_digest: FAIL $message"
    close $channel
  }
  exit 1
}

if {[llength $digest_modes] == 0} {
  fail "neither DIGEST_OUT nor DIGEST_EXPECT is set"
}
if {[llength $digest_modes] > 1} {
  fail "both DIGEST_OUT and DIGEST_EXPECT are set"
}
if {![info exists ::env(DIGEST_DB)] || $::env(DIGEST_DB) eq ""} {
  fail "DIGEST_DB is not set"
}
set db_file $::env(DIGEST_DB)
if {![file isfile $db_file]} {
  fail "no database $db_file"
}
if {$digest_modes eq "DIGEST_EXPECT" && ![file isfile $::env(DIGEST_EXPECT)]} {
  fail "no digest file $::env(DIGEST_EXPECT)"
}

if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}

# WRITE MODE
if {$digest_modes eq "DIGEST_OUT"} {
  if {[catch {digest_write $block $::env(DIGEST_OUT)} header]} {
    fail "cannot write $::env(DIGEST_OUT): $header"
  }
  puts "db_digest: $db_file"
  foreach line $header {
    puts "  $line"
  }
  puts "db_digest: written to $::env(DIGEST_OUT)"
  exit 0
}

# COMPARE MODE
set expect_file $::env(DIGEST_EXPECT)
if {[catch {digest_compare $block $expect_file notes} differences]} {
  fail "compare crashed: $differences"
}
set lines [list "db_digest: $db_file against $expect_file"]
foreach line [concat $notes $differences] {
  lappend lines "  $line"
}
if {[llength $differences] > 0} {
  lappend lines "db_digest: FAIL, no match"
} else {
  lappend lines "db_digest: PASS, the database matches the digest"
}
puts [join $lines "\n"]

if {[info exists ::env(DIGEST_REPORT)] && $::env(DIGEST_REPORT) ne ""} {
  set channel [open $::env(DIGEST_REPORT) w]
  puts $channel [join $lines "\n"]
  close $channel
}
exit [expr {[llength $differences] > 0}]
