read_db $::env(GRID_DB)
set block [ord::get_db_block]

# UNPLACED CELLS
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUT)/grid.odb
write_def $::env(OUT)/grid.def
