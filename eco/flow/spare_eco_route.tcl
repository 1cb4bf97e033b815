source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# One routing round of the metal-only ECO, in a session of its own so that
# the detailed router reads the database afresh. ROUTE_MODE=write only writes
# the final views of ROUTE_IN.
read_db $::env(ROUTE_IN)
read_missing_lefs $place_vts
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set tag $::env(ROUTE_TAG)

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

if {$::env(ROUTE_MODE) eq "write"} {
  check_placement
  check_supplies
  write_db $build/final.odb.tmp
  file rename -force $build/final.odb.tmp $build/final.odb
  write_def $build/final.def
  set physical_only {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build/final.v
  exit
}

# ROUTE_NETS are routed. ROUTE_FREE, the other nets of the checker's markers,
# keep their wires but are not held, so that the router sees them under every
# rule and may move them.
set names [read_lines $::env(ROUTE_NETS)]
set free [lsearch -all -inline -not -exact [read_lines $::env(ROUTE_FREE)] {}]
set route_lookup [dict create]
foreach name [concat $names $free] {
  if {[$block findNet $name] eq "NULL"} {
    stop_flow "no net $name"
  }
  dict set route_lookup $name 1
}

# A later round routes its nets again on a fresh global route of the whole
# block, since a net held in an earlier round lost its guides there. The
# adjustment is the released route stage's.
if {$::env(ROUTE_AGAIN) eq "1"} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
}

# HELD WIRING
# The detailed router also rips up and moves wires of nets it was not asked
# to route. Every other net's wiring is therefore lent to it as special
# wiring, which it must route around and cannot move, and the net's own wire
# is set aside and put back after routing. Its global-route guides go, since
# the router rejects guides on a special net.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $route_lookup [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] $wire
}

# Keep-clear boxes, as layer and box in DBU, one a line.
set obstructions {}
foreach line [read_lines $::env(ROUTE_BOXES)] {
  if {$line eq ""} continue
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    stop_flow "no layer $layer_name"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
puts "SPARE ECO ROUTE: $tag: [dict size $held] nets held as special wiring, [llength $free] free, [llength $obstructions] keep-clear boxes"

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_thread_count $route_threads
detailed_route -output_drc $reports/spare_eco_drc_$tag.rpt -droute_end_iter 64 -verbose 1 -no_pin_access
set_thread_count $threads
set violations 0
if {[file exists $reports/spare_eco_drc_$tag.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/spare_eco_drc_$tag.rpt]]
}

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
dict for {name wire} $held {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
puts "SPARE ECO ROUTE: $tag: router violations $violations"
if {$violations} {
  stop_flow "$violations routing violations, see $reports/spare_eco_drc_$tag.rpt"
}
foreach name [concat $names $free] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    stop_flow "$name was left unrouted"
  }
}
write_db $::env(ROUTE_OUT)
