# Scan chain order behind the clock tree
# The chains are stitched after placement, region by region, then clock group by clock group, then
# by place, before any clock arrival is known. A scan path from one clock group into another shares
# less of the tree than one inside a group, so it keeps less hold slack at FF, and it needs hold
# cells where the second group is clocked later than the first. Once the tree stands, the runs of
# one clock group that the stitching made are ordered again within each stretch of a chain that lies
# in one region. Each join's hold slack is predicted from the two clock pins' early and late arrivals,
# the credit of the clock path that they share and the join's length; a join costs its length and a
# weight for every ps by which it falls short of the aim, and each run is laid one way or the other by
# the same cost of the paths inside it. The runs are taken cheapest join first, then single runs are
# moved while that lowers the chain's cost. Each chain keeps its flops, its first and last runs and
# its regions' order, and every run keeps its flops in their order or reversed.
#
# On the tree stage's databases of commit 3886f0d, before repair, the prediction was fitted to the
# timer's hold slack at FF in shift of every join between clock groups and of every twentieth path
# inside a group in all three configurations (1,694 paths), as a fixed part less the capture's late
# arrival over the launch's early one, plus the shared path's credit, plus a part for each um of the
# path. The fixed part came out at 19.3 to 22.1 ps, the part for each um at 0.36 to 0.55 ps on joins
# and 0.13 to 0.29 ps inside groups, and the fits' standard deviation at 5.1 to 7.2 ps.

# Hold slack at FF that a join should keep before repair, in ps: the repair's margin and 6 ps more,
# the spread of the prediction about the slack that the timer finds
set scan_order_slack_aim 16.0
# Weight of one ps that a join lacks, in um of scan wire
set scan_order_lack_weight 5.0
# Predicted slack of a scan path with equal early and late clocks and no shared clock path, and its
# growth with the path's length, in ps and ps per um, as fitted on the three configurations' joins
set scan_order_slack_base 20.0
set scan_order_slack_per_um 0.45

# Scan source of a flop: the flop or port behind its SI pin, through buffers and inverters
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [single_input_net $driver]
    if {$net eq ""} {
      break
    }
  }
  error "scan order: the SI pin of [$inst getName] traces to no flop or port"
}

# Clock group of a flop: the net below its clock gate, or root above an ungated flop
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [single_input_net $driver]
    if {$net eq ""} {
      return root
    }
  }
  error "scan order: no clock gate or root above [$inst getName]"
}

# Read the chains from scan_in to scan_out
proc scan_chains {} {
  set block [ord::get_db_block]
  set next_of [dict create]
  set first_of [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [scan_source $inst] kind source
    if {$kind eq "port"} {
      dict set first_of $source $inst
    } else {
      dict set next_of [$source getName] $inst
    }
  }
  set chains [dict create]
  foreach port [lsort -dictionary [dict keys $first_of]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> index]} {
      error "scan order: a chain starts at port $port"
    }
    set order {}
    set inst [dict get $first_of $port]
    while {$inst ne ""} {
      lappend order $inst
      set name [$inst getName]
      set inst [expr {[dict exists $next_of $name] ? [dict get $next_of $name] : ""}]
      if {[llength $order] > 100000} {
        error "scan order: chain $index does not end"
      }
    }
    dict set chains $index $order
  }
  return $chains
}


# Early and late arrival of clk or cfg_clk at a pin at FF
proc scan_pin_arrivals {pin} {
  if {[dict exists $::scan_arrival_cache $pin]} {
    return [dict get $::scan_arrival_cache $pin]
  }
  with_output_to_variable text {report_arrival -scene func_ff -digits 3 $pin}
  if {![regexp {\((clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "scan order: no clock arrival at $pin"
  }
  dict set ::scan_arrival_cache $pin [list $early $late]
  return [list $early $late]
}
set scan_arrival_cache [dict create]

# Clock path of a flop: the output pins of the tree cells above it, leaf first
proc scan_clock_path {inst} {
  set name [$inst getName]
  if {[dict exists $::scan_path_cache $name]} {
    return [dict get $::scan_path_cache $name]
  }
  set pins {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [$driver getName]/[[$iterm getMTerm] getName]
      }
    }
    set net [single_input_net $driver]
    if {$net eq ""} break
  }
  dict set ::scan_path_cache $name $pins
  return $pins
}
set scan_path_cache [dict create]

# Credit of the clock path that two flops share: late less early arrival where they part
proc scan_common_credit {launch capture} {
  set launch_path [scan_clock_path $launch]
  foreach pin [scan_clock_path $capture] {
    if {$pin in $launch_path} {
      lassign [scan_pin_arrivals $pin] early late
      return [expr {$late - $early}]
    }
  }
  return 0.0
}

# Cut a chain into runs of one clock group, each with its region
proc scan_runs {order} {
  set runs {}
  set run {}
  set group ""
  foreach inst $order {
    set this [scan_clock_group $inst]
    if {[llength $run] && $this ne $group} {
      lappend runs $run
      set run {}
    }
    set group $this
    lappend run $inst
  }
  lappend runs $run
  set records {}
  set region ""
  foreach run $runs {
    foreach inst $run {
      set this [sink_region $inst]
      if {$this ne ""} {
        set region $this
        break
      }
    }
    lappend records [dict create flops $run region $region first [lindex $run 0] last [lindex $run end] \
      within [list [run_within_cost $run] [run_within_cost [lreverse $run]]]]
  }
  return $records
}

# Cost of the scan paths inside a run as laid, from the hold slack that they lack
proc run_within_cost {flops} {
  set cost 0.0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set cost [expr {$cost + $::scan_order_lack_weight * [lindex [join_cost $launch $capture] 2]}]
  }
  return $cost
}

# Ends of a run as laid: its first and last flop
proc run_ends {run reversed} {
  if {$reversed} {
    return [list [dict get $run last] [dict get $run first]]
  }
  return [list [dict get $run first] [dict get $run last]]
}

# Predicted hold slack at FF in shift of a scan path from one flop to the next
# The launch is clocked early and the capture late, less the credit of the clock path that they
# share; the path itself gives a fixed part and a part that grows with its length.
proc scan_path_slack {launch capture distance} {
  lassign [scan_pin_arrivals [$launch getName]/CLK] launch_early -
  lassign [scan_pin_arrivals [$capture getName]/CLK] - capture_late
  return [expr {$::scan_order_slack_base + $::scan_order_slack_per_um * $distance
    - ($capture_late - $launch_early) + [scan_common_credit $launch $capture]}]
}

# Cost of a join from one flop to the next: its wire and the hold slack that it lacks
proc join_cost {launch capture} {
  set key "[$launch getName] [$capture getName]"
  if {[dict exists $::scan_join_cache $key]} {
    return [dict get $::scan_join_cache $key]
  }
  lassign [inst_center $launch] x y
  lassign [inst_center $capture] next_x next_y
  set distance [expr {(abs($next_x - $x) + abs($next_y - $y)) / 1000.0}]
  set lack [expr {max(0.0, $::scan_order_slack_aim - [scan_path_slack $launch $capture $distance])}]
  set result [list [expr {$distance + $::scan_order_lack_weight * $lack}] $distance $lack]
  dict set ::scan_join_cache $key $result
  return $result
}
set scan_join_cache [dict create]

# Cost of a sequence of laid runs, {run reversed} pairs, after a fixed flop and before another
proc sequence_cost {entry sequence exit} {
  set previous $entry
  set cost 0.0
  foreach item $sequence {
    lassign $item run reversed
    lassign [run_ends $run $reversed] first last
    set cost [expr {$cost + [lindex [join_cost $previous $first] 0] + [lindex [dict get $run within] $reversed]}]
    set previous $last
  }
  if {$exit ne ""} {
    set cost [expr {$cost + [lindex [join_cost $previous $exit] 0]}]
  }
  return $cost
}

# Order the runs of one stretch: cheapest join first, then move single runs while that helps
proc order_stretch {entry runs exit} {
  set sequence {}
  set previous $entry
  while {[llength $runs]} {
    set best ""
    for {set i 0} {$i < [llength $runs]} {incr i} {
      foreach reversed {0 1} {
        lassign [run_ends [lindex $runs $i] $reversed] first
        set cost [expr {[lindex [join_cost $previous $first] 0] + [lindex [dict get [lindex $runs $i] within] $reversed]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $i $reversed]
        }
      }
    }
    lassign $best cost i reversed
    lappend sequence [list [lindex $runs $i] $reversed]
    set previous [lindex [run_ends [lindex $runs $i] $reversed] 1]
    set runs [lreplace $runs $i $i]
  }
  set cost [sequence_cost $entry $sequence $exit]
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set i 0} {$i < [llength $sequence] && !$improved} {incr i} {
      set item [lindex $sequence $i]
      set rest [lreplace $sequence $i $i]
      for {set j 0} {$j <= [llength $rest] && !$improved} {incr j} {
        foreach reversed {0 1} {
          if {$j == $i && $reversed == [lindex $item 1]} continue
          set candidate [linsert $rest $j [list [lindex $item 0] $reversed]]
          set candidate_cost [sequence_cost $entry $candidate $exit]
          if {$candidate_cost < $cost - 0.01} {
            set sequence $candidate
            set cost $candidate_cost
            set improved 1
            break
          }
        }
      }
    }
    if {!$improved} break
  }
  return $sequence
}

# Sum the joins of a laid chain: count, joins short of the slack aim, lack and wire between runs
proc chain_join_figures {sequence} {
  set joins 0
  set lacking 0
  set lack_sum 0.0
  set wire 0.0
  set previous ""
  set within 0.0
  foreach item $sequence {
    lassign $item run reversed
    set within [expr {$within + [lindex [dict get $run within] $reversed] / $::scan_order_lack_weight}]
    lassign [run_ends $run $reversed] first last
    if {$previous ne ""} {
      lassign [join_cost $previous $first] - distance lack
      incr joins
      if {$lack > 0} {
        incr lacking
      }
      set lack_sum [expr {$lack_sum + $lack}]
      set wire [expr {$wire + $distance}]
    }
    set previous $last
  }
  return [list $joins $lacking $lack_sum $wire $within]
}

# Connect each flop's SI to the one before it, as the new order asks
proc restitch_chain {index flops} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set changed 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [scan_source $inst] kind source
      if {$kind ne "flop" || $source ne $previous} {
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
        remove_unloaded_buffers $old_net
        incr changed
      }
    }
    set previous $inst
  }
  return $changed
}

# Take away the buffers that drove only a disconnected scan input
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} return
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set above [single_input_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {$above eq "" ? "NULL" : $above}]
  }
}

# Order every chain again
proc order_scan_chains {} {
  dict for {index order} [scan_chains] {
    set runs [scan_runs $order]
    set old [lmap run $runs {list $run 0}]
    if {[llength $runs] < 3} {
      set new $old
    } else {
      # Keep the first and last runs, and order each stretch of one region between them
      set new [list [list [lindex $runs 0] 0]]
      set middle [lrange $runs 1 end-1]
      set last [lindex $runs end]
      while {[llength $middle]} {
        set region [dict get [lindex $middle 0] region]
        set count 0
        while {$count < [llength $middle] && [dict get [lindex $middle $count] region] eq $region} {
          incr count
        }
        set stretch [lrange $middle 0 $count-1]
        set middle [lrange $middle $count end]
        set entry [lindex [run_ends {*}[lindex $new end]] 1]
        set exit [expr {[llength $middle] ? "" : [dict get $last first]}]
        lappend new {*}[order_stretch $entry $stretch $exit]
      }
      lappend new [list $last 0]
    }
    set flops {}
    foreach item $new {
      lassign $item run reversed
      set run_flops [dict get $run flops]
      lappend flops {*}[expr {$reversed ? [lreverse $run_flops] : $run_flops}]
    }
    set changed [restitch_chain $index $flops]
    lassign [chain_join_figures $old] joins lacking lack wire within
    lassign [chain_join_figures $new] new_joins new_lacking new_lack new_wire new_within
    puts [format "scan order chain %d: %d runs; joins predicted under %.0f ps of hold slack at FF %d -> %d, lacking %.0f -> %.0f ps; paths inside runs lacking %.0f -> %.0f ps; wire between runs %.0f -> %.0f um; %d scan inputs moved" \
      $index [llength $runs] $::scan_order_slack_aim $lacking $new_lacking $lack $new_lack $within $new_within $wire $new_wire $changed]
  }
}

# Count the scan inputs under the hold margin at FF in shift, at joins between clock groups and inside groups
proc report_scan_join_hold {label margin} {
  set joins {}
  set inside {}
  dict for {index order} [scan_chains] {
    set previous ""
    foreach inst $order {
      if {$previous ne ""} {
        if {[scan_clock_group $inst] ne [scan_clock_group $previous]} {
          lappend joins [$inst getName]/SI
        } else {
          lappend inside [$inst getName]/SI
        }
      }
      set previous $inst
    }
  }
  set line "scan joins $label:"
  foreach pins [list $joins $inside] kind {"between clock groups" "inside a group"} {
    set under 0
    set worst ""
    foreach path [find_timing_paths -to [get_pins $pins] -path_delay min -scenes shift_ff \
        -group_path_count [llength $pins] -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < $margin} {
        incr under
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %d %s, %d under %.0f ps of hold slack at FF in shift, worst %.1f ps;" \
      [llength $pins] $kind $under $margin $worst]
  }
  puts [string trimright $line ";"]
}
