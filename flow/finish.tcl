source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build/eco.odb
read_missing_lefs $place_vts
read_corners $place_vts

# FILL
# Every row is filled, decaps first, so the deck sees no gap and the taps stay.
# Each flavour has its own implant, so the fill of every flavour is offered.
set fill_cells {}
foreach vt $place_vts {
  set tag [dict get $vt_suffix $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_supplies
check_macros

# WRITE
write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def

# Taps, decaps and fill carry no logic, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
