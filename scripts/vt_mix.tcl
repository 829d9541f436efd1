# Vt mix of the placed cells

source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(VT_DEF)
set limit $::env(VT_SLVT_MAX_PCT)
if {![file exists $def_file]} {
  puts "vt_mix: missing $def_file"
  exit 1
}

read_lef $tech_lef
foreach flavour {L R SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
puts "vt_mix: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Count logic cells by the flavour at the end of the master name
# Taps, fill and decap cells carry a flavour too, but hold no logic.
set names {L LVT R RVT SL SLVT SRAM SRAM}
set count [dict create L 0 R 0 SL 0 SRAM 0]
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {![string match CORE* $class] || $class in {CORE_WELLTAP CORE_SPACER}} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    puts "vt_mix: FAIL, no Vt flavour in cell [$master getName] of [$inst getName]"
    exit 1
  }
  dict incr count $flavour
}

set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
  puts "vt_mix: FAIL, no logic cells in $def_file"
  exit 1
}
puts "vt_mix: $total logic cells, $skipped macros, taps and fill left out"
foreach {flavour name} $names {
  set share [expr {100.0 * [dict get $count $flavour] / $total}]
  puts [format "vt_mix: %-4s %7d cells %6.2f %%" $name [dict get $count $flavour] $share]
  puts [format "FIGURE vt_[string tolower $name]_pct %.2f" $share]
}

set slvt [expr {100.0 * [dict get $count SL] / $total}]
if {$slvt > $limit} {
  puts [format "vt_mix: FAIL, SLVT is %.2f %% of cells, limit %s %%" $slvt $limit]
  exit 1
}
puts [format "vt_mix: PASS, SLVT is %.2f %% of cells, limit %s %%" $slvt $limit]
