read_db $::env(SOURCE_DB)

# Taps and fill have no signal pins and no simulation model, so they are left out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "Left out: $physical"
write_verilog -remove_cells $physical $::env(GATE_NETLIST)
