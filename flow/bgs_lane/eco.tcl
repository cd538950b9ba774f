# bgs_lane room for ECO cells

# ECO 1 changes a decision in the update stage and ECO 2 the luma scale index in front of the
# scale table. The registers of both get a free site on each side, so the placer spreads
# them and leaves sites for a few gates among them.
set eco_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_update\.} $name] || [regexp {^u_operands\..*scale} $name]} {
    lappend eco_registers $inst
  }
}
if {![llength $eco_registers]} {
  fail "no update-stage or scale-table registers found for the ECO room"
}
set_placement_padding -instances $eco_registers -left 1 -right 1
puts "eco room: [llength $eco_registers] registers padded"
