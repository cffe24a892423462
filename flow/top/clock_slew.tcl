# Clock buffers at far clock loads, for the tree stage (post_cts.tcl); the first
# ECO round (top-final-2) ran the same step on the routed top.
#
# The tree builder ends some leaves and branches on long wires where their loads
# lie far from the driver: in top-final-1, 199.8 ps at TT on the pixel reset
# synchronizers' clock pins (limit 60), 231 ps at u_channel3/ring_clk, and
# 170 ps at the leaf buffers under clkbuf_4_13__f_shared_clock_regs, 50 um north
# of it. On every clock net, the loads whose slew at the slow corner exceeds
# 'limit' ps are grouped by place ('reach' um) and each group gets a clock
# buffer of its own at its centre. Buffers inside the tree count only over
# 'branch_limit' ps, so that the trunk keeps its balance; a tree buffer whose
# loads are all that slow moves to their centre instead. Nets held out of
# repair (the lanes and forwarded clocks) are left. With 'dry' set, the groups
# are only reported. Returns the number of buffers.
proc clock_slew_buffers {limit branch_limit reach prefix dry} {
  set block [ord::get_db_block]
  set clock_buffer BUFx12f_ASAP7_75t_L
  set reach [expr {$reach * 1000}]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      lappend clock_nets $net
    }
  }
  set count 0
  set moved_loads 0
  foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slow {}
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads $load
      # SRAM and partition clock pins are left: sign-off holds register clock pins
      # to the clock-slew limit, and a buffer at a partition's clock pin delays
      # that partition's whole tree (in top-final-3's first start, buffers at the
      # ring_clk pins left the ring's data into u_channel0 162 ps short of hold
      # at global routing)
      if {[[[$load getInst] getMaster] isBlock]} continue
      set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set in_tree [regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]
      if {$slew > ($in_tree ? $branch_limit : $limit)} {
        lassign [$load getAvgXY] found x y
        lappend slow [list $load $x $y $slew]
      }
    }
    # groups: each load joins the first group whose first load is within reach
    set groups {}
    foreach entry [lsort -real -index 1 $slow] {
      lassign $entry load x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex [lindex $groups $i] 0] first fx fy
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
          lset groups $i [concat [lindex $groups $i] [list $entry]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $entry]
      }
    }
    foreach group $groups {
      set sx 0
      set sy 0
      set pins {}
      set worst 0
      foreach entry $group {
        lassign $entry load x y slew
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set worst [expr {max($worst, $slew)}]
        lappend pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
      }
      set cx [expr {$sx / [llength $group] / 1000.0}]
      set cy [expr {$sy / [llength $group] / 1000.0}]
      utl::info FLW 994 [format "Clock net %s: %d loads up to %.1f ps, buffer at %.1f %.1f." \
        [$net getName] [llength $group] $worst $cx $cy]
      incr count
      incr moved_loads [llength $group]
      if {$dry} continue
      # A tree buffer whose loads all lie far from it moves to them: a buffer
      # inserted below it would add its own delay to that branch, which then
      # runs later than the rest (the ECO round's buffer under
      # clkbuf_4_13__f_shared_clock_regs took its registers' skew only from
      # 76 to 69 ps).
      set driver_inst [$driver getInst]
      if {[llength $group] == [llength $loads] && [regexp {^BUF} [[$driver_inst getMaster] getName]]
          && ![$driver_inst isDoNotTouch]} {
        set width [[$driver_inst getMaster] getWidth]
        $driver_inst setLocation [expr {round($cx * 1000 - $width / 2)}] [expr {round($cy * 1000)}]
        utl::info FLW 993 [format "Tree buffer %s moves to its loads at %.1f %.1f." [$driver_inst getName] $cx $cy]
        continue
      }
      insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $pins] \
        -buffer_cell $clock_buffer -location [list $cx $cy] -buffer_name ${prefix}buf_$count \
        -net_name ${prefix}net_$count
      # the tool may append a number to the names given, so the new net is found
      # from a load
      [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
    }
  }
  utl::info FLW 995 "$count clock buffers for $moved_loads loads over $limit ps."
  return $count
}

# A clock buffer at the south mouth of the gap beside each partition clock pin on
# a west or east edge whose driver stands in another gap of the partition row.
#
# The partitions block M1 to M6 and M7 runs north-south, so no wire crosses a
# partition from one gap to the next: it goes down its gap, along the rows south
# of the partitions and up the other gap. The tree builder and the placement
# estimate take the straight line. In top-final-6's first start the ring_clk
# leaf clkbuf_leaf_0_ring_clk stood in the gap between u_channel1 and
# u_channel2 and drove the ring_clk pins of u_channel1 and u_channel3, 115 um
# away on either side: at FF its wire to u_channel3/ring_clk read 88.7 ps and
# 267 ps of slew at the placement estimate, and 254.7 ps and 767 ps with global
# routing, so that the ring's data from u_channel2 into u_channel3 went from
# +50.9 ps of hold to -107.7 ps, and hold repair after global routing stalled
# on 1,080 endpoints. With the buffer at the gap's mouth the long wire runs where
# the estimate assumes it does, and the repair after the tree sees the
# partitions' clock arrivals as routing will give them. A driver below the
# partition row, or in the pin's own gap, already reaches the pin that way.
# Returns the number of buffers.
proc partition_clock_buffers {prefix} {
  set block [ord::get_db_block]
  # A BUFx12f there left u_channel1's and u_channel3's ring_clk pins at 75 and 64
  # ps of slew at TT on top-final-8 (limit 60), over 50 um of wire up the gap.
  set clock_buffer BUFx24_ASAP7_75t_L
  set gap_half 4000
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "scmp_channel"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$iterm getAvgXY] found px py
      if {$px - [$box xMin] < 1000} {
        set gap_x [expr {[$box xMin] - $gap_half}]
      } elseif {[$box xMax] - $px < 1000} {
        set gap_x [expr {[$box xMax] + $gap_half}]
      } else {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      if {$dy < [$box yMin] || abs($dx - $gap_x) <= 2 * $gap_half} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set x [expr {$gap_x / 1000.0}]
      set y [expr {([$box yMin] - 3000) / 1000.0}]
      insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $pin_name] \
        -buffer_cell $clock_buffer -location [list $x $y] -buffer_name ${prefix}buf_$count \
        -net_name ${prefix}net_$count
      [$iterm getNet] setSigType CLOCK
      utl::info FLW 996 [format "Partition clock pin %s: driver %s at %.1f %.1f, buffer at the gap's mouth %.1f %.1f." \
        $pin_name [[$driver getInst] getName] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] $x $y]
      incr count
    }
  }
  utl::info FLW 997 "$count partition clock pins buffered at their gaps' mouths."
  return $count
}
