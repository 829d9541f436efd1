# Layout settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Design inputs
set design_top dgr
set repository_dir [file normalize [file dirname [info script]]/..]
proc design_path {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [file normalize $::env($variable)]
  }
  return [file normalize $::repository_dir/$default]
}
set netlist_file [design_path LAYOUT_NETLIST build/synth/dgr.v]
set sdc_file [design_path LAYOUT_SDC constraints/dgr_func.sdc]
set shift_sdc_file [design_path LAYOUT_SHIFT_SDC constraints/dgr_shift.sdc]
set layout_dir [design_path LAYOUT_DIR build/layout]
file mkdir $layout_dir

# Threads
set thread_count 6
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
}
set_thread_count $thread_count

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef]

# Timing views by corner
proc corner_libraries {corner} {
  set libraries {}
  # The Vt mix is LVT and SLVT, as in synthesis.
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAM has a typical view only, used at every corner.
  lappend libraries $::lib_dir/fakeram_256x64.lib
  return $libraries
}
set slow_libraries [corner_libraries SS]
set fast_libraries [corner_libraries FF]

# Read views
proc read_views {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Cells
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set scan_buffer_master BUFx4_ASAP7_75t_L
set scan_inverter_master INVx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* SDFL* ICG*}

# Floorplan targets
set core_utilization 0.56
set core_aspect 1.3

# Outline frozen at RTL freeze
# The frozen RTL's first synthesis gave 5,995.4 um2 of cells after scan and
# 6,320.2 um2 of SRAMs, which fill 56 % of this core at 1.3:1.
set frozen_core_size {169.074 130.140}
set bank_channel_width 12.0
set bank_row_gap_rows 4
set macro_halo 1.0
set mouth_depth 6.0
set mouth_overhang 0.0
set core_margin 1.08

# Global routing's share of each layer's tracks kept back
set route_layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.2}

# Clock cells
# The trunk and the top of each region's tree take the largest buffer, which keeps the insertion
# short at the cost of clock power. A lean tree holds the builder to the named cells.
set clock_trunk_master BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_root BUFx12_ASAP7_75t_L
set clock_region_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_region_root BUFx16f_ASAP7_75t_L
set clock_cluster_master BUFx8_ASAP7_75t_L
set clock_tree_lean 0
set clock_region_clustering {32 50}
set clock_tree_clustering {24 40}

# Placement density and routability target
set place_density 0.62
set routability_target 0.9

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set supply_pin_layer M9

# Apply layers and wire values
# The per-layer values are fitted to the extraction of a routed block of this design: net by net,
# each layer's routed length against the extracted and the estimated capacitance and resistance,
# with the platform's values scaled by the ratio of the two fits. Placement estimates take their
# average over the layers, weighted by routed length.
set fitted_layer_rc {
  M2 0.04443 0.1591
  M3 0.03712 0.1270
  M4 0.02128 0.1606
  M5 0.01953 0.1702
  M6 0.01002 0.1573
  M7 0.00927 0.1542
}
set fitted_signal_rc {0.0261 0.1518}
proc apply_layer_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  source $::platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $::fitted_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $::fitted_signal_rc 0] -capacitance [lindex $::fitted_signal_rc 1]
  # Clock nets run on M5, whose resistance is a third of the platform's clock estimate.
  set_wire_rc -clock -layer M5
  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

# Extract the routed wires
# The technology LEF gives the cuts no resistance, so they take the platform's via values first,
# which the estimates use as well.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_routed_block {spef_file} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
}

# Hold repair may use the delay cells
# One delay cell stands in for three or four of the smallest buffers on a path that needs 30 ps or
# more, as the port, SRAM and scan paths do. Every other step leaves them alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Options that the router's own hold repair needs come from the tool settings.
proc repair_hold {margin} {
  set options {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set options $::env(HOLD_REPAIR_ARGS)
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::dont_use_cells
}

# Read a stage at both corners in both modes
# The SRAM's one typical view serves both corners, so it is read once. Clocks are propagated
# once the tree is built.
proc read_scenes {database} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  set libraries {}
  foreach library [concat $::slow_libraries $::fast_libraries] {
    if {$library ni $libraries} {
      lappend libraries $library
      read_liberty $library
    }
  }
  read_db $database

  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $::fast_libraries
  }
  free_scan_enable
  apply_layer_settings
}

# Leave scan_en free in shift
# A clock gate whose SE pin is held at 1 passes no clock edge in the timer, so every gated register
# would go untimed in shift, and the scan paths would get no hold repair. Sign-off holds scan_en by
# case analysis and times those gates itself.
proc free_scan_enable {} {
  set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_mode func
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# Read the constraints again behind the tree
# The port budgets count from the registers' mean clock arrival, which the constraints find only
# when they are read with the tree and its wires in place.
proc read_constraints_again {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  free_scan_enable
}

# Save a stage
proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "saved $name"
}

# Settings of the speed grade
# GRADE_SETTINGS names a file of settings for the 1,200 MHz grade, sourced last; release 1.0 has none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source [file join $::repository_dir $::env(GRADE_SETTINGS)]
}
