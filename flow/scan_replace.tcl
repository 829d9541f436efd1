# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap every flop
# The scan twin has the same QN output, so data and polarity stay as they are.
# A flop with a true Q output gets an inverter behind its QN.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> negative drive vt]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach pin {CLK D QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus $status
  }
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$negative eq "" && [dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_master] ${name}_q]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "replaced $swapped flops by scan flops, $inverted of them with an output inverter"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
