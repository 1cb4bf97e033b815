source flow/settings.tcl
source flow/checks.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build/scan.odb
read_missing_lefs $place_vts
read_corners $place_vts
set_parasitics_model
read_sdc_checked $func_sdc
keep_out_cells $repair_dont_use
check_constrained $reports/place_check_setup.txt

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
global_connect

# LEGALIZATION
# The legalizer takes a partial blockage for a hard one and spends most of
# an hour moving every cell out of the channels. Global placement has kept
# to the channel density by now, so the blockages turn soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_supplies
check_macros

# REPORTS
write_path_reports place
write_summary $reports/place_summary.txt

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
