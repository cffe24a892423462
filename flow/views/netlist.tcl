# Netlists of one level from its final database
read_db $::env(VIEWS_ODB)

# Fill, tap, decap and antenna cells have no function, so the logical netlist
# leaves them out, as the flow's own does. The physical netlist keeps every
# cell and its supply pins, for LVS.
proc physical_only {master} {
  foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if {[string match $type [$master getType]]} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      dict set removed [$master getName] 1
    }
  }
}

set cells 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  if {[dict exists $removed [[$inst getMaster] getName]]} {
    incr left_out
  }
}
puts "netlist: $cells instances, $left_out of them physical only"
if {$left_out == 0 || $left_out == $cells} {
  error "no split between logical and physical-only cells in $::env(VIEWS_ODB)"
}

write_verilog -remove_cells [dict keys $removed] $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN).v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)_physical.v
