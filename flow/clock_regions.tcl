# Clock regions of the clk tree
# The clk sinks fall into regions that follow the floorplan's fields and the data flow. A clock
# gate's group takes the region of the gate's name; an ungated register takes that of its own
# name. The first row whose expression matches decides, so a configuration whose fields lie
# elsewhere needs no table of its own. The pass gate loads the lane registers of the issuing pass,
# which feed the result unit's tags and the crossbar's selects with no logic between, so all three
# stand in the control region. Where the settings gate the spare flops' clock, each region's gate
# takes that region.
set clock_region_table {
  {^u_engine\.g_bank\[}                 banks
  {^u_load_control\.}                   banks
  {^ld_}                                banks
  {^u_engine\.g_lane\[}                 lanes
  {^u_engine\.u_crossbar\.}             lanes
  {^u_engine\.u_weight\.}               weights
  {^u_engine\.u_kernel\.}               weights
  {^u_kernel_request_sync\.}            weights
  {^u_engine\.u_pass_gate\.}            control
  {^u_engine\.lane_}                    control
  {^u_engine\.u_result\.}               control
  {^u_request_queue\.}                  control
  {^u_point_generator\.}                control
  {^u_scheduler\.}                      control
  {^req_}                               control
  {^u_core_reset_sync\.}                control
  {^u_cfg_reset_core_sync\.}            control
  {^u_engine\.u_count_gate\.}           weights
  {^u_engine\.(tap_|stage_|engine_)}    weights
  {^clk_spare_gate_banks$}              banks
  {^clk_spare_gate_lanes$}              lanes
  {^clk_spare_gate_weights$}            weights
  {^clk_spare_gate_control$}            control
}
set clock_regions {banks lanes weights control}

# Region of a clock gate or an ungated register, or nothing where no row matches
# The database escapes the brackets of flattened names, which the table leaves out.
proc clock_region_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern region} $::clock_region_table {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return ""
}
