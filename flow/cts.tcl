# Clock tree

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
read_scenes $layout_dir/3_place.odb

set block [ord::get_db_block]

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

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30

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

# Mean of the early and late clock arrival at a pin, in ps, or nothing for another clock
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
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

# Net one buffer stage above a clock net, or nothing at the root
proc tree_net_above {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

# Hang the SRAM clock gates on the register tree
# Each gate is fed from a net two buffer stages above the branch of the nearest leaf buffer below
# its old clock net, and stands beside its SRAM's clock pin. The SRAM inputs need 50 ps of hold and
# have hundreds of ps of setup to spare, and the read data gains what the clock leads by. One stage
# gave a lead of only 15 ps at FF. The gate checks its enable at its own clock pin, which is early,
# but the enable comes from registers with a few gates between and has hundreds of ps to spare.
set sram_clock_lead_stages 2
foreach entry $sram_gates {
  lassign $entry inst gate net_name
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  set nearest_distance {}
  foreach leaf [register_leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: $net_name, the clock of [$gate getName], has no register tree"
  }
  set branch {}
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }

  # Step up the tree where a buffer drives the net
  for {set stage 0} {$stage < $sram_clock_lead_stages} {incr stage} {
    set upper [tree_net_above $branch]
    if {$upper eq ""} break
    set branch $upper
  }
  [$gate findITerm CLK] connect $branch
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  puts [format "%s clock gate %s on %s, beside %s (%s)" [$inst getName] [$gate getName] \
    [$branch getName] [$nearest getName] [[$nearest getMaster] getName]]
}
detailed_placement

# Time the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_again
estimate_parasitics -placement

# Trim each SRAM's clock lead
# The tree's stages take 35 to 40 ps each at FF, so two stages can leave an SRAM leading its input
# registers by well under the 50 ps of input hold that it asks, and three by 75 ps or more. A gate
# whose lead is short is tried one stage up, alone and behind a buffer of its own that takes back
# part of the step, and of the leads of at least 45 ps the one nearest to 50 ps stands. Where none
# of the three reaches 45 ps, the longest stands, since the trim buffer only shortens the lead.
set sram_clock_lead_target 50.0
set sram_clock_lead_low 45.0
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_gates {
  lassign $entry inst gate
  set registers [sram_input_registers $inst]
  set clock_pin [$gate findITerm CLK]
  set branch [$clock_pin getNet]
  set lead [lindex [sram_clock_lead $inst $registers func_ff] 0]
  set upper [tree_net_above $branch]
  if {$lead >= $sram_clock_lead_low || $upper eq ""} {
    puts [format "%s clock gate on %s: lead at FF %.1f ps" [$inst getName] [$branch getName] $lead]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  estimate_parasitics -placement
  set raised [lindex [sram_clock_lead $inst $registers func_ff] 0]

  set buffer [odb::dbInst_create $block $trim_master sram_clock_trim_$index]
  set trim_net [odb::dbNet_create $block sram_clock_trim_net_$index]
  $trim_net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $trim_net
  $clock_pin disconnect
  $clock_pin connect $trim_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set trimmed [lindex [sram_clock_lead $inst $registers func_ff] 0]

  set best ""
  foreach name {trimmed raised lead} {
    set value [set $name]
    if {$value >= $sram_clock_lead_low && ($best eq "" ||
        abs($value - $sram_clock_lead_target) < abs([set $best] - $sram_clock_lead_target))} {
      set best $name
    }
  }
  if {$best eq ""} {
    set best trimmed
    foreach name {raised lead} {
      if {[set $name] > [set $best]} {
        set best $name
      }
    }
  }
  if {$best ne "trimmed"} {
    $clock_pin disconnect
    $clock_pin connect [expr {$best eq "raised" ? $upper : $branch}]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
    estimate_parasitics -placement
  } else {
    incr index
  }
  puts [format "%s clock gate: lead at FF %.1f ps on %s, %.1f ps on %s, %.1f ps behind a trim buffer; %s kept" \
    [$inst getName] $lead [$branch getName] $raised [$upper getName] $trimmed [dict get {trimmed trimmed raised raised lead branch} $best]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold
# The block's hold reads a few ps better alone than inside the chip, so hold gets a margin.
set setup_margin 10
set hold_margin 10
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

save_stage 4_cts
