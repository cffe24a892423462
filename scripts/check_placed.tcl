# Placed-database checks that the early sign-off run leaves out: every supply
# pin on a supply net, every macro placed inside the core, on the grid and
# clear of the others. Usage: openroad -exit scripts/check_placed.tcl, with
# CHECK_ODB set to the database.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if {$supply_pins == 0} {
  fail "no supply pin found, so nothing was checked"
}
puts "checked $supply_pins supply pins and [llength $macros] macros: $failures failures"
if {$failures > 0} {
  exit 1
}
