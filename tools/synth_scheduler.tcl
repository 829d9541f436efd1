# Synthesis of the scheduler alone, for its register-by-register equivalence with another version
#   gatesyn tools/synth_scheduler.tcl OUT_DIR THREADS "LIBERTY FILES" SOURCES..
# Writes OUT_DIR/net.v, the netlist, OUT_DIR/words.v, the RTL as read in word-level cells with
# the netlist's flip-flops under their names, and OUT_DIR/stages, hints for the proof. No clock is
# given, so the netlist is built for area: it only carries the proof from one RTL to the other.

lassign $argv out_dir threads libs
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

foreach lib $libs {
  read_liberty $lib
}

# the cells and register rules of the design's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
read_rtl -top dgr_scheduler -parameter LANES=8 {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

synthesize -stages $out_dir/stages -words $out_dir/words.v
write_netlist $out_dir/net.v
report_cell_usage -flat > $out_dir/cells.txt
