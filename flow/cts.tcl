# Clock tree

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
read_scenes $layout_dir/3_place.odb

set block [ord::get_db_block]

# Take the SRAM clock pins off
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that they talk to. They are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "took [llength $sram_clocks] SRAM clock pins off their nets"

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

# Hang the SRAMs on the register tree
# Each SRAM gets a buffer of its own, fed from a net two buffer stages above the branch of the
# nearest leaf buffer below its old clock net. Its inputs need 50 ps of hold and have hundreds of
# ps of setup to spare, and its read data gains what its clock leads by. One stage gave a lead of
# only 15 ps at FF. Its 25 fF clock pin would slow a whole leaf if it joined one.
set sram_clock_lead_stages 2
set index 0
foreach entry $sram_clocks {
  lassign $entry inst net_name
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
    $pin connect $root
    puts "[$inst getName] clk back on $net_name, which has no register tree"
    continue
  }
  set branch {}
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }

  # Step up the tree where a buffer drives the net
  for {set stage 0} {$stage < $sram_clock_lead_stages} {incr stage} {
    set upper {}
    foreach iterm [$branch getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set upper [$input getNet]
          }
        }
      }
    }
    if {$upper eq ""} break
    set branch $upper
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $branch
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s (%s) from %s, beside %s" [$inst getName] [$net getName] \
    [[$nearest getMaster] getName] [$branch getName] [$nearest getName]]
  incr index
}
detailed_placement

# Time the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_again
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
