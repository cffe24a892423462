# Cells out of the SRAM pin channels, for the tree stage (flow/top/post_cts.tcl)
#
# The SRAM row stands at the south edge, and beside each SRAM's pin edge is a
# channel 7 to 10 um wide and 42 or 84 um deep between two macros. The tree
# builder and the placement's repair left cells there whose nets do not belong
# there, and their routes then left the crowded channel the long way round.
# On top-final-8 (runs/fourth_pass.rst):
# - the tap buffer clkbuf_4_13__f_shared_clock_regs sat at (284, 33) in the
#   channel between channel 2's icon and signature SRAMs, with its loads 50 to
#   60 um north; its leaves came 62 ps late, which gave the top's port-register
#   skew (61.9 ps, beat_data[197]) and its worst hold (-10.6 ps at FF,
#   axi_rdata[211] into beat_data[211]);
# - the gated-clock buffer clkbuf_2_3__f__28988_ sat at (247, 68) between the
#   two prefetch SRAMs of channel 2 and drove signature-table registers 25 um
#   east above the icon SRAM over 105 um of wire: 97 ps of slew at TT;
# - five BUFx6f buffers of the icon load data sat at (223, 21) between channel 1's
#   and channel 2's prefetch SRAMs and drove loads in the icon/signature channel
#   60 um east; the routes went round the signature SRAM, 290 to 363 um, and
#   gave the top's worst slew (0.76 ns at SS, limit 0.32).
# A cell is moved when it is a clock buffer or inverter (its output net is a
# clock net), or a buffer or inverter of data that touches no SRAM pin, has
# none of its loads in its own channel and the middle of its loads in another
# channel. Data buffers whose loads lie in the open are left where they are: most
# of them split a long wire on purpose. It goes to the middle of its loads; where
# that point falls on an SRAM or in a channel, it goes north to the first row
# clear of them, which is a channel's open end. The stage legalizes it later.

namespace eval sram_channels {

# Channels: gaps under 15 um between SRAMs side by side, over their common height.
proc find {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  set gap_limit [expr {15 * [$block getDbUnitsPerMicron]}]
  set channels {}
  foreach a $srams {
    set right ""
    foreach b $srams {
      if {[$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < $gap_limit} {
        if {$right eq "" || [$b xMin] < [$right xMin]} {
          set right $b
        }
      }
    }
    if {$right eq ""} continue
    set y0 [expr {max([$a yMin], [$right yMin])}]
    set y1 [expr {min([$a yMax], [$right yMax])}]
    if {$y1 > $y0} {
      lappend channels [list [$a xMax] $y0 [$right xMin] $y1]
    }
  }
  set obstacles $channels
  foreach box $srams {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $channels $obstacles]
}

proc inside {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $rect
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves the cells of the kinds named (clock, data) and returns how many moved;
# each move is logged.
proc move_out {kinds} {
  set block [ord::get_db_block]
  lassign [find] channels obstacles
  # ten rows clear, so that legalization does not put the cell back in the channel
  set step [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
    lassign [centre $inst] x y
    set channel [inside $channels $x $y]
    if {$channel eq ""} continue
    set output ""
    set touches_sram 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set output $net
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set touches_sram 1
        }
      }
    }
    if {$output eq "" || [$output isDoNotTouch] || [$inst isDoNotTouch]} continue
    set clock [expr {[$output getSigType] eq "CLOCK"}]
    if {[expr {$clock ? "clock" : "data"}] ni $kinds} continue
    if {!$clock && $touches_sram} continue
    set sx 0
    set sy 0
    set loads 0
    set local 0
    foreach other [$output getITerms] {
      if {[$other isOutputSignal]} continue
      lassign [$other getAvgXY] found lx ly
      if {!$found} continue
      incr sx $lx
      incr sy $ly
      incr loads
      if {[inside [list $channel] $lx $ly] ne ""} {
        incr local
      }
    }
    if {$loads == 0 || (!$clock && $local > 0)} continue
    set tx [expr {$sx / $loads}]
    set ty [expr {$sy / $loads}]
    # data buffers move only when their loads sit in another channel
    if {!$clock && [inside $channels $tx $ty] eq ""} continue
    while {[set rect [inside $obstacles $tx $ty]] ne ""} {
      set ty [expr {[lindex $rect 3] + $step}]
    }
    set box [$inst getBBox]
    set from [format "(%.1f, %.1f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setLocation [expr {$tx - ([$box xMax] - [$box xMin]) / 2}] [expr {$ty - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    utl::info FLW 960 [format "%s %s moved out of an SRAM channel from %s to (%.1f, %.1f)." \
      [expr {$clock ? "Clock cell" : "Buffer"}] [$inst getName] $from [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]]
    incr moved
  }
  utl::info FLW 961 "$moved cells ([join $kinds {, }]) moved out of the SRAM channels."
  return $moved
}

# Each SRAM clock pin gets a clock buffer of its own at the open end of its
# channel, driven from the register leaf that post_cts.tcl gave it. On
# top-final-8 the leaf of channel 0's icon SRAM ran a 54 um stub down the
# channel to the SRAM's clock pin, and the 21 registers on the same leaf read up
# to 62 ps of slew at TT (limit 60); channel 2's icon leaf read 67 ps. The
# buffer takes the stub and the SRAM's pin off the leaf. The balance that
# follows counts the SRAM at its clock pin, so the buffer's delay is matched.
proc sram_clock_buffers {buffer prefix} {
  set block [ord::get_db_block]
  lassign [find] channels obstacles
  set units [$block getDbUnitsPerMicron]
  set step [expr {round(1.5 * $units)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    while {[set rect [inside $obstacles $x $y]] ne ""} {
      set y [expr {[lindex $rect 3] + $step}]
    }
    set name [string map {\\ {}} [$inst getName]]
    insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $name/clk] \
      -buffer_cell $buffer -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${prefix}buf_$count -net_name ${prefix}net_$count
    [$pin getNet] setSigType CLOCK
    utl::info FLW 962 [format "SRAM clock pin %s/clk: buffer %sbuf_%d at (%.1f, %.1f)." $name $prefix $count \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr count
  }
  utl::info FLW 963 "$count SRAM clock pins buffered at their channels' open ends."
  return $count
}

}
