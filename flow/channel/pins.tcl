# Pin placement of the channel partition, FOOTPRINT_TCL
# ORFS sources this file inside a procedure, so the shared names are global.
set ::pin_block [ord::get_db_block]
set die [$::pin_block getDieArea]
set dbu [$::pin_block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
    set found [lsort -dictionary $found]
    if {$found eq ""} {
      utl::error FLW 901 "No port matches $pattern."
    }
    lappend names {*}$found
  }
  return $names
}

# Places names from first to last along an edge between two coordinates in um,
# each on the nearest free track of its layer.
proc place_row {names edge layer from to} {
  set block $::pin_block
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {round(($from + $index * $step) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set position [expr {double($best) / $dbu}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    if {$edge in {north south}} {
      set size {0.024 0.288}
    } else {
      set size {0.288 0.024}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$width / 2}]

# South edge: the link comes straight north from the SRAMs under the
# partition. Faults sit at the west end, nearest the top's fault pins, and
# core_clk in the middle of the link.
set south_west [port_names {fault_crc fault_region fault_underflow channel_stopped channel_run \
  core_rst_n link_bg_valid link_bg_sof link_bg_epoch}]
set south_west [concat $south_west [lrange [port_names {link_bg_data[*]}] 0 127]]
set south_east [lrange [port_names {link_bg_data[*]}] 128 end]
set south_east [concat $south_east [port_names {link_bg_credit link_side_valid link_side_kind \
  link_side_data[*] link_side_credit link_icon_request link_icon_layer link_icon_row[*] link_blank \
  link_blank_epoch}]]
place_row $south_west south M5 1.0 [expr {$middle - 0.5}]
place_row [port_names core_clk] south M5 $middle $middle
place_row $south_east south M5 [expr {$middle + 0.5}] [expr {$width - 1.0}]

# North edge: the lane faces the display bridge with pix_clk in its middle,
# so the lane registers and the forwarding gate sit beside the clock pin.
set lane_pitch 0.48
set north_west [concat [lrange [port_names {lane_pixel[*]}] 0 29] [port_names {lane_de lane_hs fwd_clk}]]
set north_east [concat [port_names {pix_rst_n lane_vs}] [lrange [port_names {lane_pixel[*]}] 30 end]]
place_row $north_west north M5 [expr {$middle - $lane_pitch * [llength $north_west]}] \
  [expr {$middle - $lane_pitch}]
place_row [port_names pix_clk] north M5 $middle $middle
place_row $north_east north M5 [expr {$middle + $lane_pitch}] \
  [expr {$middle + $lane_pitch * [llength $north_east]}]

# West and east edges: the ring runs from channel to channel, so each ring_out
# pin faces its ring_in pin across the channel between partitions.
set ring_in [port_names {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_out [port_names {ring_out_valid ring_out_sop ring_out_data[*]}]
set ring_pitch 0.96
set ring_low [expr {$height / 2 - $ring_pitch * ([llength $ring_in] - 1) / 2}]
set ring_high [expr {$ring_low + $ring_pitch * ([llength $ring_in] - 1)}]
place_row $ring_in west M4 $ring_low $ring_high
place_row $ring_out east M4 $ring_low $ring_high
set ring_control [port_names {ring_clk ring_rst_n ring_station[*] ring_config_open}]
place_row $ring_control west M4 [expr {$ring_high + $ring_pitch}] \
  [expr {$ring_high + $ring_pitch * [llength $ring_control]}]

# scan pins west, below the ring
set scan [port_names {scan_en scan_in[*] scan_out[*]}]
place_row $scan west M4 [expr {$ring_low - $ring_pitch * [llength $scan]}] \
  [expr {$ring_low - $ring_pitch}]

# every port placed
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] has no place on an edge."
  }
}
