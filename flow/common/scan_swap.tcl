# Scan flops in place of plain flops, and scan_en on every clock gate
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer registers stay plain flops, out of every chain. The database
# escapes brackets in names, the list does not.
set synchronizers {}
set listing [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach line [split [read $listing] \n] {
  if {$line ne ""} {
    dict set synchronizers [lindex [split $line /] end] 1
  }
}
close $listing

# DFFHQN to SDFH of the same strength and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> strength flavour]} continue
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} continue
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_${flavour}] ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Synthesis tied the test enable of its clock gates low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net == $scan_enable} continue
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] && [[$driver findITerm A] getNet] == $scan_enable} continue
  if {![string match TIELO* $master]} {
    utl::error FLW 912 "Clock gate [$inst getName] has its test enable on [$net getName]."
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr gates
}

# Every other register must be a scan flop or a synchronizer, and every
# listed synchronizer must be found. Reset synchronizers keep their
# asynchronous flops.
set found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synchronizers $name]} {
    incr found
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
    utl::error FLW 913 "Register [$inst getName] ($master) has no scan twin."
  }
}
if {$found != [dict size $synchronizers]} {
  utl::error FLW 911 "Found $found of [dict size $synchronizers] synchronizer registers."
}
utl::info FLW 914 "Scan: $swapped flops swapped, $found synchronizer registers kept, $gates clock gates on scan_en."
