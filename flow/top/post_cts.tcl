# SRAM clock pins onto the register tree, scan order and timing repair, POST_CTS_TCL
set block [ord::get_db_block]

# The net at the top of a clock net's buffers, below any clock gate
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Each SRAM takes the leaf of the nearest register under the net it had.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend leaves [[tree_root $leaf] getName] [list $inst $leaf]
}
dict for {name root} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  if {![dict exists $leaves $root]} {
    utl::error FLW 971 "No register is clocked from $root, the clock net of $name."
  }
  set best ""
  set best_distance 0
  foreach entry [dict get $leaves $root] {
    lassign $entry register leaf
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin connect $best
}
utl::info FLW 972 "[dict size $::sram_clock_nets] SRAM clock pins on register leaves."


# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The lane window is judged one corner at a time (the project's lane check and
# sign-off), because a session with both corners mixes them in the forwarded
# clocks' latency: here the lanes read up to -1.9 ns of setup and -148 ps of
# hold, and repair strung thousands of hold buffers on them. In this session and
# the routing stage that inherits its constraints, the lanes are left out of
# repair and their nets from the partitions' pins to the ports stay as they are.
set_false_path -to [get_ports lane*]
set held 0
foreach bterm [$block getBTerms] {
  if {![string match lane* [$bterm getName]] && ![string match fwd_clk* [$bterm getName]]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  incr held
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    [[[$driver getInst] findITerm A] getNet] setDoNotTouch 1
    [$driver getInst] setDoNotTouch 1
    incr held
  }
}
utl::info FLW 974 "$held lane and forwarded clock nets held out of repair."
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl
# the reordered chains and moved pins need fresh estimates
estimate_parasitics -placement

# Each SRAM clock pin gets a buffer of its own at its channel's open end, and the
# clock buffers that the tree builder left in the SRAM pin channels move out to
# their loads (flow/top/sram_channels.tcl), ahead of the slew step and the
# balance, which then see them where they stand.
source $::env(PROJECT_ROOT)/flow/top/sram_channels.tcl
sram_channels::sram_clock_buffers BUFx12f_ASAP7_75t_L clksram_
sram_channels::move_out clock
estimate_parasitics -placement

# Clock buffers at partition clock pins across the partition row, and at far
# clock loads (flow/top/clock_slew.tcl), ahead of repair.
# Sign-off holds clock pins to 60 ps at TT. At this stage the estimate read the
# clock nets' slew within 3% of sign-off's extraction at the median (top-final-1,
# 1,160 clock nets), but 88 ps where the extraction read 202, so the loads get a
# buffer from 45 ps at the slow corner. From 50 ps, six registers of one leaf
# (channel 2's signature SRAM in top-final-11) read up to 62.3 ps at TT.
# Tree levels: on top-final-7 the tree builder's tap net
# clknet_4_13__leaf_shared_clock_regs ran from its BUFx24 at (285, 33) to twelve
# leaf buffers 50 to 60 um north, 212 um of routed wire. This stage's estimate
# read 163 ps of slew at clkbuf_leaf_49's input, the routed database 0.393 ns
# at SS (limit 0.32) and 0.417 ns at FF, so that the registers below those
# leaves came up to 180 ps late: the top's worst hold miss (-15.9 ps at FF into
# the intake's data_term[24]), its latest port registers (port skew 143.3 ps)
# and its slowest clock pins (89.6 ps at TT) all sit there. Routed slew ran
# 2.4 times this estimate on that net, so a tree level is split from 90 ps
# (about 0.22 ns routed): its slow loads are grouped by place and each group
# gets a buffer at its centre. The balance below then pads the other children
# of every branch point to match, so such a buffer no longer runs one branch
# late (top-final-6's +77.8 ps under clkbuf_4_13__f_shared_clock_regs, when
# only the branch points above the delay chains were balanced).
source $::env(PROJECT_ROOT)/flow/top/clock_slew.tcl
set buffered [partition_clock_buffers clkgap_]
if {[clock_slew_buffers 45 90 25 clkslew_ 0] + $buffered > 0} {
  estimate_parasitics -placement
}

# core clock balanced over the flat sinks (flow/top/clock_balance.tcl), at every
# branch point of the core tree: top-cts-trial-3 took the estimated spread of
# the flat leaves from 113 to 87 ps that way
source $::env(PROJECT_ROOT)/flow/top/clock_balance.tcl
foreach path $::env(SLOW_LIB_FILES) {
  if {[string match *scmp_channel_slow.lib $path]} {
    clock_balance::read_partition_view $path
  }
}
set heads [clock_balance::remove_chains delaybuf_*_core_clk]
clock_balance::balance $heads BUFx24_ASAP7_75t_L 25 12 core_clk
foreach name $::held_gates {
  [$block findInst $name] setDoNotTouch 1
}

# Long data wires are buffered here, ahead of routing. On top-final-6 a BUFx3
# drove 241 um along the pin edge of two prefetch SRAMs (wd_in[67], 0.5475 ns at
# SS, limit 0.32), and channel 0's link registers got scan_en at up to 0.327 ns;
# repair at global routing had left both on wires that routing then lengthened.
# A wire of at most 100 um keeps a BUFx4's slew near 0.15 ns at SS, so the scan
# enable becomes a tree by region and the SRAM data nets get a buffer near the
# pin edge.
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
# Data nets that cross over a partition get a strong driver (flow/top/gap_buffers.tcl).
source $::env(PROJECT_ROOT)/flow/top/gap_buffers.tcl
if {[partition_row_drivers rowbuf_] > 0} {
  estimate_parasitics -placement
}
repair_timing_helper
# Data buffers that hop from one SRAM channel to another move to the open end of
# their loads' channel (flow/top/sram_channels.tcl). This comes after the repair:
# moved ahead of it, the icon load data's buffers were put back at (223, 21) by
# the repair's own wire buffering (wire10733, a first start of top-final-9).
sram_channels::move_out data
detailed_placement
check_placement -verbose

# supplies of the tree and repair buffers
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
