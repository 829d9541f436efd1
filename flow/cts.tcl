# Clock tree

source [file dirname [info script]]/settings.tcl

source [file dirname [info script]]/clock_structure.tcl

source [file dirname [info script]]/scan_order.tcl

# Views, modes and corners
read_scenes $layout_dir/3_place.odb

set block [ord::get_db_block]

# Clock group of a register for the bus list
# A gated register belongs to its gate, an ungated one to its unit.
proc bus_group {inst} {
  set gate [clock_gate_above $inst]
  if {$gate ne ""} {
    regsub {\.u_cell$} [string map {\\ {}} $gate] {} name
    dict set ::gate_instances $name $gate
    set region [clock_region_of $gate]
    set port [clock_root_port [[[ord::get_db_block] findInst $gate] findITerm CLK]]
    if {$port ne "clk"} {
      set region $port
    }
    return [list $name $region]
  }
  set name [string map {\\ {}} [$inst getName]]
  set region [clock_region_of $name]
  if {[clock_root_port [$inst findITerm CLK]] ne "clk"} {
    set region [clock_root_port [$inst findITerm CLK]]
  }
  if {[string match spare_* $name]} {
    set region spare
  }
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub {\.[^.]+$} $name {} unit
  return [list "ungated $unit" $region]
}

# List the direct buses between clock groups
# With ideal clocks, a register-to-register path whose hold slack at FF is under 30 ps has so little
# logic that skew between its two ends needs hold cells. Each such bus between two clock groups is
# listed by region, and one whose ends lie in different regions is named as a crossing, with its
# hold slack at FF once the tree stands.
set bus_slack_limit 30
set gate_instances [dict create]
set bus_endpoints [dict create]
set bus_pairs [dict create]
foreach path [find_timing_paths -path_delay min -scenes func_ff -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $bus_slack_limit] {
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  set end [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$start eq "NULL" || $end eq "NULL" || [catch {$start getInst} start_inst] || [catch {$end getInst} end_inst]} continue
  if {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} continue
  if {[[$end getMTerm] getName] ne "D"} continue
  lassign [bus_group $start_inst] launch launch_region
  lassign [bus_group $end_inst] capture capture_region
  if {$launch eq $capture} continue
  set key [list $launch_region $capture_region $launch $capture]
  dict lappend bus_endpoints $key [get_full_name [get_property $path endpoint]]
  dict incr bus_pairs [list $launch_region $capture_region]
}
puts "direct buses between clock groups, hold slack at FF under $bus_slack_limit ps with ideal clocks:"
foreach pair [lsort [dict keys $bus_pairs]] {
  puts [format "bus region pair %s -> %s: %d endpoints" {*}$pair [dict get $bus_pairs $pair]]
}
set crossings [dict filter $bus_endpoints script {key ends} {expr {[lindex $key 0] ne [lindex $key 1]}}]
dict for {key ends} $crossings {
  puts [format "bus crossing %s -> %s: %s -> %s, %d endpoints" {*}$key [llength $ends]]
}

# Take the SRAM clock gates off the tree
# Each SRAM is clocked through a clock gate of its own, which drives nothing else. The tree builder
# would give the gates a macro tree of their own, clocked well before the registers that the SRAMs
# talk to, so each gate's clock pin is taken off and hung on the register tree once it stands.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gated_net [[$inst findITerm clk] getNet]
  set gate {}
  if {$gated_net ne "NULL"} {
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICGx4* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] clk is not driven by an SRAM clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates [list $inst $gate [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "took [llength $sram_gates] SRAM clock gates off their nets"

# Regions of the clk sinks
# The registers of each region give its centroid, which places the region's driver.
collect_region_points

# Gate the spare flops' clock where the settings ask for it
# A spare flop holds its tied data, so its clock pin spends power in every cycle for nothing. Where
# the power goal is tight, the spare flops of clk in each clock region hang below a clock gate of
# their own, clk_spare_gate_REGION. Its test enable is scan_en, so the flops shift in scan, and its
# enable is the core reset, the inverted output of the core reset synchroniser's last stage, so
# their clock runs only while the core is reset. A tied enable would stop the clock for the timer
# as well and leave the flops unclocked. Each flop keeps the region that its scan chain gives it,
# and the gate stands at the centroid of its flops. A metal-only change that uses a spare flop
# moves its clock pin onto a branch of its region's tree beside it.
if {[info exists spare_flop_gating] && $spare_flop_gating} {
  set reset_stage ""
  foreach inst [$block getInsts] {
    if {[string match {u_core_reset_sync.q$*} [string map {\\ {}} [$inst getName]]]} {
      set reset_stage $inst
    }
  }
  if {$reset_stage eq "" || [$reset_stage findITerm QN] eq "NULL" || [[$reset_stage findITerm QN] getNet] eq "NULL"} {
    error "cts: no inverted output of the core reset synchroniser's last stage"
  }
  set core_reset_net [[$reset_stage findITerm QN] getNet]
  set spare_flops [dict create]
  foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_*_flop [$inst getName]]} {
      set region [sink_region $inst]
      if {$region eq ""} {
        error "cts: spare flop [$inst getName] matches no clock region"
      }
      dict lappend spare_flops $region $iterm
    }
  }
  collect_trunk_obstacles
  set spare_gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  dict for {region iterms} $spare_flops {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [inst_center [$iterm getInst]] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set gate [odb::dbInst_create $block $spare_gate_master clk_spare_gate_$region]
    lassign [nearest_free_site $x $y $spare_gate_master] cell_x cell_y orient
    $gate setOrient $orient
    $gate setLocation $cell_x $cell_y
    $gate setPlacementStatus PLACED
    dict lappend ::trunk_row_cells $cell_y [list $cell_x [expr {$cell_x + [$spare_gate_master getWidth]}]]
    [$gate findITerm ENA] connect $core_reset_net
    [$gate findITerm SE] connect $scan_enable_net
    [$gate findITerm CLK] connect [$block findNet clk]
    set gated_net [odb::dbNet_create $block clk_spare_net_$region]
    [$gate findITerm GCLK] connect $gated_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated_net
    }
    puts [format "spare flops in region %s: %d below clk_spare_gate_%s at (%.1f, %.1f) um, enabled by %s" $region \
      [llength $iterms] $region [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$core_reset_net getName]]
  }
  detailed_placement
}
set clk_net [$block findNet clk]
set region_registers [clk_registers_by_region]
if {[dict exists $region_registers ""]} {
  error "cts: [llength [dict get $region_registers ""]] clk registers match no clock region, first [lindex [dict get $region_registers ""] 0]"
}
set region_sinks [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set region [clock_region_of [$inst getName]]
  } elseif {[$iterm isClocked]} {
    set region [sink_region $inst]
  } else {
    error "cts: [$inst getName] ($master) on clk is neither a clock gate nor a register"
  }
  if {$region eq ""} {
    error "cts: [$inst getName] on clk matches no clock region"
  }
  dict lappend region_sinks $region $iterm
}
foreach region $clock_regions {
  set x 0.0
  set y 0.0
  set names [dict get $region_registers $region]
  foreach name $names {
    lassign [inst_center [$block findInst $name]] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  dict set region_centroid $region [list [expr {round($x / [llength $names])}] [expr {round($y / [llength $names])}]]
  puts [format "clock region %s: %d registers, %d sinks on clk, centroid (%.1f, %.1f) um" $region [llength $names] \
    [llength [dict get $region_sinks $region]] {*}[lmap value [dict get $region_centroid $region] {expr {$value / 1000.0}}]]
}

# Place the trunk
# A root buffer beside the clk pin drives one repeater for each region, and each repeater drives its
# region's driver, which stands on the free site nearest the region's centroid. Every branch has
# the same two stages and the same wire length from the root to its driver, and its repeater splits
# it as evenly as the bank array allows.
collect_trunk_obstacles
set root_master $clock_trunk_master
set trunk_master $clock_trunk_master
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [place_trunk_cell ${clock_trunk_prefix}root $root_master $pin_x $pin_y]
lassign [inst_center $root] root_x root_y
foreach region $clock_regions {
  dict set driver $region [place_trunk_cell ${clock_trunk_prefix}driver_$region $trunk_master \
    {*}[dict get $region_centroid $region]]
}

# Place each repeater half the longest branch from both ends
# Repeaters stay out of the bank array, whose channels and the M6 tracks over it are the block's
# most crowded, so a branch to a region beyond the array runs around it. The longest branch is the
# longest of the shortest ways from the root through a free point to each driver. Candidates lie on
# a 1 um raster, and a repeater whose best place is taken goes to the nearest free site.
set array_margin 2000
set array_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_bank} [$inst getName]]} continue
  set box [$inst getBBox]
  if {![llength $array_box]} {
    set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $array_box left bottom right top
  set array_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
lassign $array_box array_left array_bottom array_right array_top
set die [$block getDieArea]
set points {}
for {set x [$die xMin]} {$x <= [$die xMax]} {incr x 1000} {
  for {set y [$die yMin]} {$y <= [$die yMax]} {incr y 1000} {
    if {$x > $array_left - $array_margin && $x < $array_right + $array_margin &&
        $y > $array_bottom - $array_margin && $y < $array_top + $array_margin} continue
    lappend points $x $y
  }
}
set longest 0
foreach region $clock_regions {
  lassign [inst_center [dict get $driver $region]] to_x to_y
  set shortest ""
  foreach {x y} $points {
    set length [expr {abs($x - $root_x) + abs($y - $root_y) + abs($x - $to_x) + abs($y - $to_y)}]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set longest [expr {max($longest, $shortest)}]
}
# A branch whose length can't be met outside the array sets a longer one, and the places are chosen
# again for it. The length counts four times as much as an even split between the two halves.
proc repeater_points {points half drivers root_x root_y} {
  set chosen [dict create]
  dict for {region to} $drivers {
    lassign $to to_x to_y
    set best {}
    set best_cost ""
    foreach {x y} $points {
      set first [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set second [expr {abs($x - $to_x) + abs($y - $to_y)}]
      set cost [expr {4 * abs($first + $second - 2 * $half) + abs($first - $half) + abs($second - $half)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $y [expr {$first + $second}]]
        set best_cost $cost
      }
    }
    dict set chosen $region $best
  }
  return $chosen
}
set driver_points [dict create]
foreach region $clock_regions {
  dict set driver_points $region [inst_center [dict get $driver $region]]
}
set chosen [repeater_points $points [expr {$longest / 2.0}] $driver_points $root_x $root_y]
set longest [tcl::mathfunc::max {*}[lmap {region point} $chosen {lindex $point 2}]]
set half [expr {$longest / 2.0}]
set chosen [repeater_points $points $half $driver_points $root_x $root_y]
foreach region $clock_regions {
  lassign [dict get $chosen $region] x y
  dict set repeater $region [place_trunk_cell ${clock_trunk_prefix}repeater_$region $trunk_master $x $y]
}

# Wire the trunk
set root_net [trunk_net ${clock_trunk_prefix}root_net]
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
foreach region $clock_regions {
  set repeater_net [trunk_net ${clock_trunk_prefix}repeater_net_$region]
  set region_net [trunk_net $clock_region_net_prefix$region]
  [[dict get $repeater $region] findITerm A] connect $root_net
  [[dict get $repeater $region] findITerm Y] connect $repeater_net
  [[dict get $driver $region] findITerm A] connect $repeater_net
  [[dict get $driver $region] findITerm Y] connect $region_net
  foreach iterm [dict get $region_sinks $region] {
    $iterm disconnect
    $iterm connect $region_net
  }
  lassign [inst_center [dict get $repeater $region]] via_x via_y
  lassign [inst_center [dict get $driver $region]] to_x to_y
  puts [format "clock trunk %s: driver at (%.1f, %.1f) um, repeater at (%.1f, %.1f) um, %.1f um and %.1f um from them against %.1f um" \
    $region [expr {$to_x / 1000.0}] [expr {$to_y / 1000.0}] [expr {$via_x / 1000.0}] [expr {$via_y / 1000.0}] \
    [expr {(abs($via_x - $root_x) + abs($via_y - $root_y)) / 1000.0}] \
    [expr {(abs($to_x - $via_x) + abs($to_y - $via_y)) / 1000.0}] [expr {$half / 1000.0}]]
}
set wired_trunk [trunk_record]

# Hang the gates that share direct buses below buffers of their own
# Gates of one region that exchange a direct bus of at least four endpoints are joined, and each
# group of joined gates hangs below one buffer at its centre, which the region's tree takes as one
# sink. Their clock paths then part only below that buffer, so skew between them stays small.
set cluster_bus_width 4
set cluster_of [dict create]
proc cluster_root {name} {
  while {[dict exists $::cluster_of $name] && [dict get $::cluster_of $name] ne $name} {
    set name [dict get $::cluster_of $name]
  }
  return $name
}
dict for {key ends} $bus_endpoints {
  lassign $key launch_region capture_region launch capture
  if {$launch_region ne $capture_region || $launch_region ni $clock_regions || [llength $ends] < $cluster_bus_width} continue
  if {![dict exists $gate_instances $launch] || ![dict exists $gate_instances $capture]} continue
  foreach name [list $launch $capture] {
    if {![dict exists $cluster_of $name]} {
      dict set cluster_of $name $name
    }
  }
  dict set cluster_of [cluster_root $launch] [cluster_root $capture]
}
set clusters [dict create]
foreach name [lsort [dict keys $cluster_of]] {
  dict lappend clusters [cluster_root $name] $name
}
set cluster_index 0
foreach {root members} $clusters {
  set gates [lmap name $members {$block findInst [dict get $gate_instances $name]}]
  set region [clock_region_of [[lindex $gates 0] getName]]
  set x 0
  set y 0
  foreach gate $gates {
    lassign [inst_center $gate] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set buffer [place_trunk_cell clk_cluster_$cluster_index $clock_cluster_master [expr {$x / [llength $gates]}] \
    [expr {$y / [llength $gates]}]]
  $buffer setPlacementStatus PLACED
  set cluster_net [trunk_net clk_cluster_net_$cluster_index]
  [$buffer findITerm A] connect [$block findNet $clock_region_net_prefix$region]
  [$buffer findITerm Y] connect $cluster_net
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $cluster_net
  }
  puts [format "clock cluster %d in region %s: %s" $cluster_index $region [join $members {, }]]
  incr cluster_index
}

# Build the trees below the drivers
# The first call builds every register clock gate's net and the second every region net and
# cfg_clk. A net that a call leaves out keeps the tree that stands on it, and a net behind a gate
# gets none unless named. The second call balances each region's tree with the time behind its
# gates, which a call that builds both at once leaves out. The SRAM gates' nets drive one pin each
# and need no tree.
set tree_nets {}
set sram_gate_names [lmap entry $sram_gates {[lindex $entry 1] getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set top_nets {}
foreach region $clock_regions {
  lappend top_nets $clock_region_net_prefix$region
}
lappend top_nets cfg_clk
# Build the trees with the named cells
# Built one gated net at a time, the builder takes the fastest buffers of the libraries (BUFx12f,
# SLVT) for nearly every gated tree, whatever the list names, and the second call resizes them to
# the largest cell of its own list. That shortens the insertion and costs clock power. Where the
# settings ask for a lean tree, every other buffer and inverter is barred while the trees are built,
# and the gated trees are kept as built while the region trees are built.
proc build_clock_trees {nets root buffers arguments} {
  set barred {}
  if {$::clock_tree_lean} {
    foreach cell [get_lib_cells {*/BUF* */INV*}] {
      if {[get_name $cell] ni $buffers && [get_name $cell] ne $root} {
        lappend barred $cell
      }
    }
    set_dont_use $barred
  }
  clock_tree_synthesis -clk_nets $nets -root_buf $root -buf_list $buffers {*}$arguments
  if {[llength $barred]} {
    unset_dont_use $barred
    set_dont_use $::dont_use_cells
  }
}
build_clock_trees $tree_nets $clock_tree_root $clock_tree_buffers \
  [list -sink_clustering_size [lindex $clock_tree_clustering 0] \
    -sink_clustering_max_diameter [lindex $clock_tree_clustering 1] -max_skew 30 -apply_ndr root_only]

# Keep the gated trees as built while the region trees are built, for a lean tree
set gated_tree_cells {}
foreach inst [$block getInsts] {
  if {$clock_tree_lean && [string match clkbuf* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend gated_tree_cells $inst
  }
}
build_clock_trees $top_nets $clock_region_root $clock_region_buffers \
  [list -sink_clustering_size [lindex $clock_region_clustering 0] \
    -sink_clustering_max_diameter [lindex $clock_region_clustering 1] -max_skew 30 -apply_ndr root_only]
foreach inst $gated_tree_cells {
  $inst setDoNotTouch 0
}
set faults [lsearch -all -inline -glob [check_clock_structure $wired_trunk 1e9 {}] trunk*]
if {[llength $faults]} {
  error "cts: the tree builder changed the trunk: [join $faults {; }]"
}

# Time the built tree
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_again
estimate_parasitics -placement

# Find the leaf buffers under a clock net
# The walk follows buffers and inverters only, so a clock gate never comes between an SRAM
# and the branch that it is hung on.
proc register_leaf_buffers {root} {
  set leaves {}
  set pending [list [list $root 0 {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted driver
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}] $inst]
          }
        }
      } elseif {[$iterm isClocked] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && !$inverted && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Find the registers that launch an SRAM's inputs
# The walk goes back from every input but the clock through logic to the registers, which set the
# hold that the SRAM's clock lead is for.
proc sram_input_registers {inst} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
        lappend found [$driver getName]
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Clock lead of an SRAM over the clk registers that launch its inputs, mean and earliest
# Registers of the register port's clock, whose data the kernel memory takes as a held crossing,
# are left out.
proc sram_clock_lead {inst registers scene} {
  set memory [clock_pin_arrival [$inst getName]/clk $scene clk]
  if {$memory eq ""} {
    error "cts: no arrival of clk at [$inst getName]/clk in $scene"
  }
  set arrivals {}
  foreach name $registers {
    set arrival [clock_pin_arrival $name/CLK $scene clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "cts: no register of clk launches the inputs of [$inst getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  return [list [expr {$mean - $memory}] [expr {$earliest - $memory}] [llength $arrivals]]
}

# Report each SRAM's clock lead
proc report_sram_clock_leads {scenes} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [sram_input_registers $inst]
    foreach scene $scenes {
      lassign [sram_clock_lead $inst $registers $scene] mean earliest count
      puts [format "SRAM clock lead of %s at %s: %.1f ps over the mean of its %d input registers, %.1f ps over the earliest" \
        [$inst getName] $scene $mean $count $earliest]
    }
  }
}

# Mean clk arrival of a list of registers, leaving out those of another clock
proc registers_mean_arrival {registers scene} {
  set arrivals {}
  foreach name $registers {
    set arrival [clock_pin_arrival $name/CLK $scene clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "cts: none of the registers $registers has an arrival of clk"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Lead at FF of an SRAM's clock pin over its input registers' mean arrival
proc sram_pin_lead {inst register_mean} {
  return [expr {$register_mean - [clock_pin_arrival [$inst getName]/clk func_ff clk]}]
}

# Net one buffer stage above a clock net, or nothing at a trunk driver or the root
proc tree_net_above {net} {
  set driver [net_driver_inst $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
      [string match $::clock_trunk_prefix* [$driver getName]]} {
    return ""
  }
  return [single_input_net $driver]
}

# Hang the SRAM clock gates in their regions' trees
# The SRAM inputs need 50 ps of hold and have hundreds of ps of setup to spare, and the read data
# gains what the clock leads by. Each gate stands beside its SRAM's clock pin and is tried on every
# net from the branch of the region's leaf buffer nearest the pin up to the region's net, directly
# and behind each trim buffer. Of the leads at FF from the low bound up, the one nearest the aim
# stands, else the longest. The aim is 50 ps plus the 4 ps that the lead was seen to lose from
# this stage to the routed block. The gate checks its enable at its own clock pin, which is early,
# but the enable comes from registers with a few gates between and has hundreds of ps to spare.
set sram_clock_lead_aim 54.0
set sram_clock_lead_low 45.0
set sram_clock_lead_high 80.0
set trim_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trim_index 0
foreach entry $sram_gates {
  lassign $entry inst gate
  set region [clock_region_of [$gate getName]]
  set region_net [$block findNet $clock_region_net_prefix$region]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED

  # Find the leaf buffer nearest the clock pin
  set nearest {}
  set nearest_distance {}
  foreach leaf [register_leaf_buffers $region_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: region $region of [$gate getName] has no register tree"
  }

  # List the nets up to the region's net
  set branches [list [single_input_net $nearest]]
  while {1} {
    set upper [tree_net_above [lindex $branches end]]
    if {$upper eq ""} break
    lappend branches $upper
  }

  # Try each net, directly and behind each trim buffer
  # The input registers' arrivals do not move, so only the SRAM's clock pin is timed for each.
  set registers [sram_input_registers $inst]
  set register_mean [registers_mean_arrival $registers func_ff]
  set clock_pin [$gate findITerm CLK]
  set trim_net [trunk_net sram_clock_trim_net_$trim_index]
  set candidates {}
  foreach branch $branches {
    $clock_pin connect $branch
    estimate_parasitics -placement
    set lead [sram_pin_lead $inst $register_mean]
    $clock_pin disconnect
    lappend candidates [list $lead [$branch getName] {}]
    if {$lead < $sram_clock_lead_low} continue
    foreach master $trim_masters {
      set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_trim_$trim_index]
      $trim setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $trim setPlacementStatus PLACED
      [$trim findITerm A] connect $branch
      [$trim findITerm Y] connect $trim_net
      $clock_pin connect $trim_net
      estimate_parasitics -placement
      lappend candidates [list [sram_pin_lead $inst $register_mean] [$branch getName] $master]
      $clock_pin disconnect
      odb::dbInst_destroy $trim
    }
  }

  # Keep the best
  set best {}
  foreach candidate $candidates {
    set lead [lindex $candidate 0]
    if {$lead < $sram_clock_lead_low || $lead > $sram_clock_lead_high} continue
    if {$best eq "" || abs($lead - $sram_clock_lead_aim) < abs([lindex $best 0] - $sram_clock_lead_aim)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 0 $candidates] end]
  }
  lassign $best lead branch_name master
  set branch [$block findNet $branch_name]
  if {$master eq ""} {
    $clock_pin connect $branch
    odb::dbNet_destroy $trim_net
  } else {
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_trim_$trim_index]
    $trim setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $trim setPlacementStatus PLACED
    [$trim findITerm A] connect $branch
    [$trim findITerm Y] connect $trim_net
    $clock_pin connect $trim_net
    incr trim_index
  }
  puts [format "%s clock gate in region %s: lead at FF %.1f ps on %s%s, of %d places tried" [$inst getName] $region \
    $lead $branch_name [expr {$master eq "" ? "" : " behind $master"}] [llength $candidates]]
}
detailed_placement
estimate_parasitics -placement

# Pad the early regions
# The tree builder takes no latency aim, so each region's mean register arrival is measured, and
# the drivers of the regions that arrive early get buffers ahead of them until every region lies
# within a few ps of the latest at both corners. A buffer's step is measured at its driver's output
# once, and the chain of up to four whose steps fit the gap best is added.
set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set pad_aim 3.0
set arrival_tolerance $clock_arrival_tolerance
set pad_index 0

proc region_means {region_registers stride} {
  set means [dict create]
  foreach scene {func_ss func_ff} {
    dict for {region names} $region_registers {
      dict set means $scene $region [lindex [register_arrivals $names $scene $stride] 0]
    }
  }
  return $means
}

proc driver_output_arrivals {region} {
  set name ${::clock_trunk_prefix}driver_$region/Y
  return [list [clock_pin_arrival $name func_ss clk] [clock_pin_arrival $name func_ff clk]]
}

# Put a chain of pad cells ahead of a region's driver, returning the cells and nets
proc insert_pads {region masters} {
  set block [ord::get_db_block]
  set driver [$block findInst ${::clock_trunk_prefix}driver_$region]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [inst_center $driver] x y
  set cells {}
  set nets {}
  foreach master $masters {
    set pad [place_trunk_cell ${::clock_trunk_prefix}pad_${region}_$::pad_index $master $x $y]
    set pad_net [trunk_net ${::clock_trunk_prefix}pad_net_${region}_$::pad_index]
    incr ::pad_index
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    set net $pad_net
    lappend cells $pad
    lappend nets $pad_net
  }
  $input disconnect
  $input connect $net
  return [list $cells $nets]
}

# Take a chain of pad cells out again
proc remove_pads {region cells nets} {
  set block [ord::get_db_block]
  set input [[$block findInst ${::clock_trunk_prefix}driver_$region] findITerm A]
  set upstream [[[lindex $cells 0] findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  foreach cell $cells {
    set box [$cell getBBox]
    set spans [dict get $::trunk_row_cells [$box yMin]]
    set index [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
    dict set ::trunk_row_cells [$box yMin] [lreplace $spans $index $index]
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Measure the step of one pad cell of each master
set pad_steps [dict create]
set probe_region [lindex $clock_regions 0]
lassign [driver_output_arrivals $probe_region] base_ss base_ff
foreach master $pad_masters {
  lassign [insert_pads $probe_region [list $master]] cells nets
  estimate_parasitics -placement
  lassign [driver_output_arrivals $probe_region] padded_ss padded_ff
  dict set pad_steps $master [list [expr {$padded_ss - $base_ss}] [expr {$padded_ff - $base_ff}]]
  remove_pads $probe_region $cells $nets
  puts [format "clock pad %s: step %.1f ps at SS, %.1f ps at FF" $master {*}[dict get $pad_steps $master]]
}
estimate_parasitics -placement

# List the chains of up to four pad cells with their summed steps
set pad_chains {{{} 0.0 0.0}}
for {set length 1} {$length <= 4} {incr length} {
  foreach chain $pad_chains {
    lassign $chain masters
    if {[llength $masters] != $length - 1} continue
    set first_index [expr {[llength $masters] ? [lsearch $pad_masters [lindex $masters end]] : 0}]
    foreach master [lrange $pad_masters $first_index end] {
      set new_masters [concat $masters [list $master]]
      set ss 0.0
      set ff 0.0
      foreach item $new_masters {
        lassign [dict get $pad_steps $item] step_ss step_ff
        set ss [expr {$ss + $step_ss}]
        set ff [expr {$ff + $step_ff}]
      }
      lappend pad_chains [list $new_masters $ss $ff]
    }
  }
}

# Order the clocks of gates that share direct buses
# A direct bus needs hold cells where its capturing registers are clocked later than its launching
# ones. Each gate on a direct bus may be delayed by one or two buffers ahead of its clock pin, and
# the delays are chosen gate by gate to shrink the bits of every bus whose capture lags its launch,
# weighed by bits, over all buses of the block, ungated registers included as fixed ends. A gate
# whose registers launch a path with less setup slack at SS than its delay and 60 ps stays.
set skew_setup_reserve 60.0
set skew_index 0
set group_registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_root_port $clock_pin] ne "clk"} continue
  dict lappend group_registers [lindex [bus_group $inst] 0] [$inst getName]
}
set bus_edges {}
dict for {key ends} $bus_endpoints {
  lassign $key launch_region capture_region launch capture
  if {[dict exists $group_registers $launch] && [dict exists $group_registers $capture]} {
    lappend bus_edges [list $launch $capture [llength $ends]]
  }
}
set arrival [dict create]
set delay [dict create]
foreach edge $bus_edges {
  foreach name [lrange $edge 0 1] {
    if {![dict exists $arrival $name]} {
      dict set arrival $name [lindex [register_arrivals [dict get $group_registers $name] func_ff 2] 0]
      dict set delay $name 0.0
    }
  }
}

# Find the gates that may move, with their setup slack
set options [list [list {} 0.0]]
foreach chain $pad_chains {
  lassign $chain masters ss ff
  if {[llength $masters] == 1 || ([llength $masters] == 2 && [lindex $masters 0] eq [lindex $masters 1])} {
    lappend options [list $masters $ff]
  }
}
set movable {}
foreach name [dict keys $arrival] {
  if {![dict exists $gate_instances $name]} continue
  set launch_pins [get_pins [lmap register [dict get $group_registers $name] {string cat $register /CLK}]]
  set worst [lindex [find_timing_paths -from $launch_pins -path_delay max -scenes func_ss -group_path_count 1] 0]
  set reserve [expr {$worst eq "" ? 1e9 : [get_property $worst slack] - $skew_setup_reserve}]
  lappend movable [list $name $reserve]
}

# Weigh the late captures of every bus
proc total_skew_cost {} {
  set cost 0.0
  set late 0
  foreach edge $::bus_edges {
    lassign $edge launch capture bits
    set lag [expr {[dict get $::arrival $capture] + [dict get $::delay $capture] - [dict get $::arrival $launch] - [dict get $::delay $launch]}]
    if {$lag + 2.0 > 0} {
      set cost [expr {$cost + $bits * ($lag + 2.0)}]
    }
    if {$lag > 3.0} {
      incr late $bits
    }
  }
  return [list $cost $late]
}

# Choose the delays gate by gate
# A gate is tried alone and together with the gates that launch buses into it, since a gate
# whose own launching gate must keep ahead of it can move only with that gate.
set movable_reserve [dict create]
foreach item $movable {
  dict set movable_reserve {*}$item
}
set moves {}
foreach item $movable {
  set name [lindex $item 0]
  lappend moves [list $name]
  set group [list $name]
  foreach edge $bus_edges {
    lassign $edge launch capture
    if {$capture eq $name && [dict exists $movable_reserve $launch] && $launch ni $group} {
      lappend group $launch
    }
  }
  if {[llength $group] > 1} {
    lappend moves $group
  }
}
set choice [dict create]
lassign [total_skew_cost] cost_before late_before
for {set pass 0} {$pass < 5} {incr pass} {
  set changed 0
  foreach move $moves {
    set saved [dict create]
    foreach name $move {
      dict set saved $name [dict get $delay $name]
    }
    set best_cost [expr {[lindex [total_skew_cost] 0] + 0.01 * [tcl::mathop::+ {*}[dict values $delay]]}]
    set best_option ""
    foreach option $options {
      lassign $option masters step
      set fits 1
      foreach name $move {
        if {$step > [dict get $movable_reserve $name]} {
          set fits 0
        }
        dict set delay $name $step
      }
      if {!$fits} continue
      set cost [expr {[lindex [total_skew_cost] 0] + 0.01 * [tcl::mathop::+ {*}[dict values $delay]]}]
      if {$cost < $best_cost - 1e-6} {
        set best_cost $cost
        set best_option $option
      }
    }
    if {$best_option eq ""} {
      dict for {name value} $saved {
        dict set delay $name $value
      }
      continue
    }
    lassign $best_option masters step
    foreach name $move {
      dict set delay $name $step
      if {[llength $masters]} {
        dict set choice $name $masters
      } else {
        dict unset choice $name
      }
    }
    set changed 1
  }
  if {!$changed} break
}
lassign [total_skew_cost] cost_after late_after
puts [format "clock skew order: %d buses, %d bits captured over 3 ps late at FF before, %d predicted after" \
  [llength $bus_edges] $late_before $late_after]

# Put the buffers ahead of the chosen gates
dict for {name masters} $choice {
  set gate [$block findInst [dict get $gate_instances $name]]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [inst_center $gate] x y
  foreach master $masters {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_skew_pad_$skew_index]
    lassign [nearest_free_site $x $y [$pad getMaster]] cell_x cell_y orient
    $pad setOrient $orient
    $pad setLocation $cell_x $cell_y
    $pad setPlacementStatus PLACED
    set pad_net [trunk_net clk_skew_pad_net_$skew_index]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    set net $pad_net
    incr skew_index
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "clock skew order: %s delayed by %s, about %.1f ps at FF" $name [join $masters {, }] [dict get $delay $name]]
}
if {$skew_index} {
  detailed_placement
  estimate_parasitics -placement
  foreach name [dict keys $arrival] {
    dict set arrival $name [lindex [register_arrivals [dict get $group_registers $name] func_ff 2] 0]
    dict set delay $name 0.0
  }
}
lassign [total_skew_cost] cost_final late_final
puts "clock skew order: $skew_index buffers added, $late_final bits captured over 3 ps late at FF"

# Pad the early regions to the latest
# The aim is the latest region before any padding, so that padding never chases its own overshoot.
# Each round measures before it adds, and the last measurement follows the last addition.
set padding [dict create]
foreach region $clock_regions {
  dict set padding $region {}
}
for {set round 1} {$round <= 4} {incr round} {
  set means [region_means $region_registers 2]
  if {$round == 1} {
    set latest_ss [tcl::mathfunc::max {*}[dict values [dict get $means func_ss]]]
    set latest_ff [tcl::mathfunc::max {*}[dict values [dict get $means func_ff]]]
  }
  puts [format "clock pad round %d: region means at SS %s; at FF %s" $round \
    [join [lmap {region mean} [dict get $means func_ss] {format "%s %.1f" $region $mean}] ", "] \
    [join [lmap {region mean} [dict get $means func_ff] {format "%s %.1f" $region $mean}] ", "]]
  if {$round == 4} break
  set added 0
  foreach region $clock_regions {
    set gap_ss [expr {$latest_ss - [dict get $means func_ss $region]}]
    set gap_ff [expr {$latest_ff - [dict get $means func_ff $region]}]
    if {$gap_ss <= $pad_aim && $gap_ff <= $pad_aim} continue
    set best {}
    set best_cost ""
    foreach chain $pad_chains {
      lassign $chain masters ss ff
      set cost [expr {max(abs($gap_ss - $ss) * ($ss > $gap_ss ? 2 : 1), abs($gap_ff - $ff) * ($ff > $gap_ff ? 2 : 1))}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $masters
        set best_cost $cost
      }
    }
    puts [format "clock pad round %d, %s: %.1f ps early at SS, %.1f ps at FF; %s" $round $region $gap_ss $gap_ff \
      [expr {[llength $best] ? "adds [join $best {, }]" : "nothing fits better"}]]
    if {![llength $best]} continue
    insert_pads $region $best
    dict lappend padding $region {*}$best
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}

# Record the trunk with its padding
# No step after this moves or resizes a trunk cell, which the check at the end of the stage proves.
keep_trunk
set trunk [trunk_record]
write_trunk_record $layout_dir/4_cts_trunk.txt $trunk
puts "clock trunk: [llength $trunk] cells recorded in $layout_dir/4_cts_trunk.txt"


report_clock_skew -setup
report_clock_skew -hold

# Report the crossings' hold slack at FF on the built tree
dict for {key ends} $crossings {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $ends] -path_delay min -scenes func_ff -group_path_count [llength $ends] \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "bus crossing %s -> %s: %s -> %s, %d endpoints, worst hold slack at FF %s ps before repair" {*}$key \
    [llength $ends] [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]]
}

# The block's hold reads a few ps better alone than inside the chip, so hold gets a margin.
set setup_margin 10
set hold_margin 10

# Order the scan chains by the built tree
# The joins between clock groups get their hold slack from the order of the runs, which is chosen
# again now that the clocks' arrivals are known (flow/scan_order.tcl).
report_scan_join_hold "as stitched" $hold_margin
order_scan_chains
estimate_parasitics -placement
report_scan_join_hold "as ordered" $hold_margin

# Repair setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Find the registers at the ports
# Repair may have put buffers, and the scan flops' inverted outputs put inverters, between a
# port and its register, so the walk passes both.
proc port_registers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set found {}
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      if {$forward != [$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" &&
              ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend pending [$other getNet]
          }
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# Report port register arrivals against the mean
# The port budgets count from the mean arrival, so a register far from it eats into them.
proc report_port_register_spread {scenes} {
  foreach {clock ports} {clk {req_* res_* ld_*} cfg_clk {reg_*}} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set registers {}
    foreach port [get_ports $ports] {
      lappend registers {*}[port_registers [get_full_name $port]]
    }
    set registers [lsort -unique $registers]
    foreach scene $scenes {
      set mean [mean_clock_arrival $clock $scene]
      set farthest 0.0
      set farthest_name ""
      set timed 0
      foreach name $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
        incr timed
        set offset [expr {($early + $late) / 2 - $mean}]
        if {abs($offset) > abs($farthest)} {
          set farthest $offset
          set farthest_name $name
        }
      }
      set verdict [expr {abs($farthest) <= $limit ? "within" : "BEYOND"}]
      puts [format "port registers of %s at %s: %d, mean arrival %.1f ps, farthest %+.1f ps (%s), %s the %.1f ps limit" \
        $clock $scene $timed $mean $farthest $farthest_name $verdict $limit]
    }
  }
}

# Report
estimate_parasitics -placement
report_port_register_spread {func_ss func_ff}
report_sram_clock_leads {func_ss func_ff}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "== $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Report the clock regions
# Each region's registers, driver, padding, and the mean and spread of its register arrivals at
# both corners; the insertion is the mean register arrival over the whole block.
set region_registers [clk_registers_by_region]
set all_registers [concat {*}[dict values $region_registers]]
foreach scene {func_ss func_ff} {
  lassign [register_arrivals $all_registers $scene] mean earliest latest
  puts [format "clock insertion at %s: mean %.1f ps over %d registers, skew %.1f ps" $scene $mean \
    [llength $all_registers] [expr {$latest - $earliest}]]
}
foreach region $clock_regions {
  set names [dict get $region_registers $region]
  lassign [inst_center [$block findInst ${clock_trunk_prefix}driver_$region]] x y
  set line [format "clock region %s: %d registers, driver at (%.1f, %.1f) um, padding %s" $region [llength $names] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [dict get $padding $region]] ? [join [dict get $padding $region] {, }] : "none"}]]
  foreach scene {func_ss func_ff} {
    lassign [register_arrivals $names $scene] mean earliest latest
    set driver_arrival [clock_pin_arrival ${clock_trunk_prefix}driver_$region/Y $scene clk]
    append line [format "; %s driver %.1f ps, insertion %.1f ps, skew %.1f ps" [string range $scene 5 end] \
      $driver_arrival $mean [expr {$latest - $earliest}]]
  }
  puts $line
}

# Check the clock structure
set faults [check_clock_structure [read_trunk_record $layout_dir/4_cts_trunk.txt] $arrival_tolerance {func_ss func_ff}]
foreach fault $faults {
  puts "clock structure FAIL: $fault"
}
if {[llength $faults]} {
  write_db $layout_dir/4_cts_failed.odb
  error "cts: the clock structure check failed with [llength $faults] faults"
}
puts "clock structure check: PASS"

save_stage 4_cts
