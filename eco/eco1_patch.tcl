# Change 1: saturation flag and revision number

# Gates of the patch, in the order they are mapped
# Each gate has a name, a spare function, its input pins and, for a flop, its clock. An input is the output of another
# patch gate (gate), a register pin of the base (pin), the net on a register's D pin before the
# change (dpin), a net of a buffered tree below a register pin (tree), or a cut net that
# scripts/eco_cut.py finds equal to a function of the base's registers (cut).
set eco_gates {
  clip_valid     nor2  {A {pin u_engine.u_weight.round_valid QN} B {tree u_core_reset_sync.q QN}} -
  clip_set_n     nand2 {A {gate clip_valid} B {cut weight_above_max}} -
  clip_set       inv   {A {gate clip_set_n}} -
  clip           flop  {D {gate clip_set}} clk
  clipped_next   aoi21 {A1 {gate clipped} A2 {gate clip} B {tree u_core_reset_sync.q QN}} -
  clipped        flop  {D {gate clipped_next}} clk
  clip_status    inv   {A {gate clipped}} -
  clip_first     flop  {D {gate clip_status}} cfg_clk
  clip_middle    inv   {A {gate clip_first}} -
  clip_sync      flop  {D {gate clip_middle}} cfg_clk
  clip_read      inv   {A {gate clip_sync}} -
  read_idle_n    nand2 {A {pin u_register_unit.state_q[0] QN} B {pin u_register_unit.state_q[1] QN}} -
  read_request   nor2  {A {gate read_idle_n} B {pin reg_req_q QN}} -
  read_low_n     nand2 {A {pin reg_we_q QN} B {pin reg_addr_q[0] QN}} -
  read_page_n    nand2 {A {gate read_request} B {cut address_page_zero}} -
  read_select    nor2  {A {gate read_low_n} B {gate read_page_n}} -
  read_select_n  inv   {A {gate read_select}} -
  read_live      nor2  {A {gate read_select_n} B {tree u_cfg_reset_sync.q QN}} -
  id_low_old_n   inv   {A {dpin u_register_unit.rdata_q[0]}} -
  id_low         aoi21 {A1 {gate read_select} A2 {pin reg_addr_q[1] QN} B {gate id_low_old_n}} -
  id_high_n      oai21 {A1 {pin reg_addr_q[1] QN} A2 {gate clip_read} B {gate read_live}} -
  id_high_old_n  inv   {A {dpin u_register_unit.rdata_q[1]}} -
  id_high        nand2 {A {gate id_high_old_n} B {gate id_high_n}} -
}

# Register inputs that the patch drives
set eco_rewires {
  u_register_unit.rdata_q[0] D id_low
  u_register_unit.rdata_q[1] D id_high
}

# Registers of the patched RTL that the patch's flops carry
# The flops take spare cells with spare names, so the equivalence step is told which register
# each one stands for, and pairs the two by that name.
set eco_registers {
  clip       u_engine.u_weight.clip_q
  clipped    u_engine.u_weight.clipped_q
  clip_first {u_status_sync.first_stage[4]}
  clip_sync  {u_status_sync.q[4]}
}
