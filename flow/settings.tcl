# DESIGN AND FOLDERS
set design     dmdn
set kit        $::env(FLOW_KIT)
set build      $::env(BUILD)
set reports    $build/reports
set threads    [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set func_sdc   constraints/dmdn_func.sdc
set shift_sdc  constraints/dmdn_shift.sdc
file mkdir $reports

# SPEED GRADE
set grade 1g06
if {[info exists ::env(DMDN_GRADE)] && $::env(DMDN_GRADE) ne ""} {
  set grade $::env(DMDN_GRADE)
}

# LIBRARIES
set lib_dir    $kit/lib/NLDM
set tech_lef   $kit/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram_256x128}
set vt_suffix  {LVT L RVT R SLVT SL}

# The first flavour gives the flops and ties. SLVT is held back until the
# clock tree, whose buffers need it for the insertion delay cap, and then
# serves setup repair, to stay under a quarter of the instances.
set synth_vts  {LVT RVT}
set place_vts  {LVT RVT SLVT}

proc corner_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend libs $::lib_dir/$master.lib
  }
  return $libs
}

proc cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    set tag [dict get $::vt_suffix $vt]
    lappend lefs $::kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend lefs $::kit/lef/$master.lef
  }
  return $lefs
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, the x1p and
# xp sizes crowd the pins, SDF and ICG come only from scan and the RTL wrapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# TIMING
# The flow leaves scan_en free, so shift paths get hold repair at the
# functional clock. Sign-off holds it by case analysis.
set flow_test_inputs_free 1

# SYNTHESIS
# ABC's default script passes the delay target only to its last mapping,
# which gave the same netlist for every target from 50 to 943 ps. The 1.2 GHz
# grade maps with a script that balances the logic for delay between two
# mappings instead.
set synth_period_ps 943
set synth_abc_script [dict get {1g06 {} 1g2 flow/abc_delay.script} $grade]

# FLOORPLAN
set die_margin         4.32        ;# two multiples of the 2.16 um row and M4 grid
set channel_min        10.0
set band_min           30.0
set macro_halo         1.08
set channel_density    70          ;# percent of a pin channel left to its own engine
set scan_flop_growth   [expr {0.3645 - 0.2916}]   ;# SDFHx1 over DFFHQNx1, um2

# SCAN
# The reset synchronizers stay plain flops, as the scan rules require.
set unscanned_flops {*stage1_q_reg *stage2_q_reg}
set scan_chains     8
set lockup_latch    DLLx1_ASAP7_75t_L

# Scan enable tree, built at placement: master and loads per buffer, leaves
# first, the last entry repeated until the root at the pin drives at most
# its size. A leaf of 32 SE pins (1.05 fF each) and its wire is about 45 fF,
# which a BUFx4 drives with 140 ps of slew at SS against the 320 ps limit.
set scan_enable_levels {{BUFx4_ASAP7_75t_L 32} {BUFx12_ASAP7_75t_L 12}}
set scan_enable_root   BUFx12_ASAP7_75t_L

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers  M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# PLACEMENT
set place_density 0.72
set tap_distance  25
set port_buffer   BUFx4_ASAP7_75t_L

# CLOCK TREE
# Leaves of at most 20 sinks within 30 um keep the Elmore delay of their M2
# and M3 wire near 9 ps, so that a BUFx12 holds every clock pin under 60 ps
# at TT. Trunk segments of 100 um are close to the fastest spacing of SLVT
# buffers on M5.
set clock_buffers      {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_leaf_buffer  BUFx12_ASAP7_75t_SL
set clock_gate_cell    ICGx3_ASAP7_75t_SL
set clock_leaf_sinks   20
set clock_leaf_diameter_um 30
set clock_clusters     [list -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks \
                          -sink_clustering_max_diameter $clock_leaf_diameter_um -distance_between_buffers 100]
set clock_trunk_layers {M5 M6}

# A row that a macro cuts ends in the macro's halo, where the core grid's M5
# strap that would serve its end is dropped, so the rail there is fed from one
# side, up to one strap pitch (5.4 um) away. Legalization stacks clock buffers
# whose tree location falls in a macro at those row ends: in f14, four of them
# within four rows at one end drew 2.04% of drop on VSS. A clock buffer within
# 2 um of such an end keeps 3 um (centre to centre) from any other clock
# buffer in the two rows above and below it, or moves inward along its row.
set clock_row_end_um     2.0
set clock_spacing_x_um   3.0
set clock_spacing_y_um   0.6

# The tree balances its branches with delay buffers of the root's size. One
# that drives a single pin gives about the same delay as a BUFx4 at a sixth of
# the current (at SS, 20 ps a stage either way), and r3's worst drop sat on a
# chain of them. The 1.2 GHz grade takes the small one.
set clock_delay_buffer [dict get {1g06 {} 1g2 BUFx4_ASAP7_75t_SL} $grade]

# Hold repair at the tree and at global route keeps this margin. In r1 hold
# fell by 41 ps from global route to extraction, where the capture pins sat
# behind a leaf whose wire delay rose to 51 ps once routed. Leaves now keep
# their wire delay under 10 ps, so 15 ps covers what is left of that and the
# data wires.
set hold_margin_ps     15

# SESSION SETUP
proc read_kit {vts} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $vts] {
    read_lef $lef
  }
}

# Flavours missing from a checkpoint, such as SLVT after synthesis.
proc read_missing_lefs {vts} {
  foreach vt $vts {
    set name asap7sc7p5t_28_[dict get $::vt_suffix $vt]_1x_220121a
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef $::kit/lef/$name.lef
    }
  }
}

# Every corner that sign-off judges: setup at SS, clock slew and hold at TT,
# hold at FF.
proc read_corners {vts} {
  # The kit's own suppression: output-port timing groups in the SIMPLE views.
  suppress_message STA 1212
  define_corners ss tt ff
  foreach corner {ss tt ff} kit_corner {SS TT FF} {
    foreach lib [corner_libs $kit_corner $vts] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics_model {} {
  source $::kit/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis. These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Repair may size scan flops but takes no SLVT cell before the tree.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

proc keep_out_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
