# Timing of one mode and corner, flat across the hierarchy or of one level alone

# line by line, so that a crash leaves the log up to its cause
fconfigure stdout -buffering line
set misses 0

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: no file $path"
  }
  return $path
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# One figure line, judged when a limit is given (op is <= or >=) and the
# session is not one run for comparison only.
proc figure {name value {op ""} {limit ""}} {
  set line [format "figure %s %s %.1f ps" $::label $name $value]
  if {$op ne "" && $::judged} {
    if {[expr "\$value $op \$limit"]} {
      append line " (limit $op $limit: pass)"
    } else {
      append line " (limit $op $limit: MISS)"
      incr ::misses
    }
  }
  puts $line
  puts $::figure_file $line
}

proc stage {text} {
  note [format "%4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

proc note {text} {
  puts $text
  puts $::report_file $text
}

proc full_name {object} {
  return [get_full_name $object]
}

proc dict_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# The leaf loads of a driver's net, across the hierarchy
proc leaf_loads {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && $pin ne $driver} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Libraries
# The SRAMs have only a typical view, so both corners read it (the SDC
# derates it by 10%).
proc read_libraries {scope corner} {
  set directory [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set kit [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
      OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
      SEQ_${vt}_${kit}_nldm_220123.lib] {
      set path $directory/asap7sc7p5t_$name
      if {![file isfile $path]} {
        error "no library $path"
      }
      read_liberty $path
    }
  }
  if {$scope ne "channel"} {
    set srams [glob -nocomplain $directory/fakeram*.lib]
    if {![llength $srams]} {
      error "no SRAM Liberty in $directory"
    }
    foreach path [lsort $srams] {
      read_liberty $path
    }
  }
  if {$scope eq "top"} {
    read_liberty [input_file CHANNEL_VIEW]
  }
}

# Every driver whose net reaches a load must carry parasitics. The tree
# builder's dummy loads drive no net and are left out.
proc check_annotation {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set partial -1
  set stated {0 0}
  set listed {0 0}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set partial 0
      lset stated 0 $count
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set partial 1
      lset stated 1 $count
      continue
    }
    if {$partial < 0 || ![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
    lset listed $partial [expr {[lindex $listed $partial] + 1}]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_parasitic_annotation names $name, which is not found"
    }
    set loads [leaf_loads $pin]
    if {$partial || [llength $loads]} {
      lappend missing "$name ([llength $loads] loads)"
    }
  }
  if {$partial < 0 || [lrange $stated 0 1] ne [lrange $listed 0 1]} {
    error "report_parasitic_annotation states [lrange $stated 0 1] drivers and lists [lrange $listed 0 1]"
  }
  if {[llength $missing]} {
    note "nets without parasitics: [llength $missing]"
    foreach name [lrange $missing 0 19] {
      note "  $name"
    }
    error "[llength $missing] driven nets have no parasitics"
  }
}

# Session
proc load_design {scope mode corner} {
  set root [setting PROJECT_ROOT]
  read_libraries $scope $corner
  stage "libraries read"

  if {$scope ne "top"} {
    read_verilog [input_file CHANNEL_NETLIST]
  }
  if {$scope ne "channel"} {
    read_verilog [input_file TOP_NETLIST]
  }
  set design [expr {$scope eq "channel" ? "scmp_channel" : "scmp_top"}]
  if {![link_design $design]} {
    error "link_design $design failed"
  }
  stage "$design linked"

  # Parasitics come before the SDC, whose port budgets count from the mean
  # clock arrival at the registers.
  if {$scope ne "top"} {
    set channel_spef [input_file CHANNEL_SPEF]
  }
  if {$scope eq "channel"} {
    read_spef $channel_spef
  } else {
    read_spef [input_file TOP_SPEF]
  }
  if {$scope eq "flat"} {
    for {set channel 0} {$channel < 4} {incr channel} {
      if {[get_cells -quiet u_channel$channel] eq ""} {
        error "the top has no instance u_channel$channel"
      }
      read_spef -path u_channel$channel $channel_spef
    }
  }
  stage "parasitics read"

  # The SDC names its folder from the project's root. SIGNOFF_MODE applies
  # the mode's case analysis on scan_en, as sign-off does.
  set level [expr {$scope eq "channel" ? "channel" : "top"}]
  set sdc $root/constraints/$level/$mode.sdc
  if {![file isfile $sdc]} {
    error "no constraints $sdc"
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
  stage "constraints read"

  if {$scope eq "flat"} {
    partition_bounds
  }
  if {$mode eq "shift"} {
    open_gates_in_shift
  }
  check_annotation
  sta::find_timing
  stage "timing updated"
}

# The top's constraints see each partition as a view, so the crossings inside a
# copy that the top has no path of its own for keep the partition's bounds here:
# ring to pixel and back (3,367 ps), and the pixel FIFO's Gray pointers into their
# first stages (700 ps), as the partition's constraints set them (Crossings).
proc partition_bounds {} {
  for {set channel 0} {$channel < 4} {incr channel} {
    set pixel [get_clocks pix_clk$channel]
    set ring [get_clocks ring_clk]
    set_max_delay 3367 -ignore_clock_latency -from $ring -to $pixel
    set_false_path -hold -from $ring -to $pixel
    set_max_delay 3367 -ignore_clock_latency -from $pixel -to $ring
    set_false_path -hold -from $pixel -to $ring
    foreach {sync from} {u_write_pointer_sync core_clk u_read_pointer_sync pix_clk} {
      set stages [get_cells -quiet u_channel$channel/u_pixel_fifo.$sync.*first_stage*]
      if {[llength $stages] == 0} {
        error "no first stages of u_channel$channel/u_pixel_fifo.$sync"
      }
      set clock [expr {$from eq "core_clk" ? "core_clk" : "pix_clk$channel"}]
      set_max_delay 700 -ignore_clock_latency -from [get_clocks $clock] -to $stages
    }
  }
  note "partition crossing bounds applied to u_channel0 to u_channel3"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift every register behind a gate would lose its clock. We move the
# constant from the scan_en port to the loads of its buffer tree, leave the
# gates' SE pins free, and drop the gates' enable checks, which a held SE
# would have disabled.
proc open_gates_in_shift {} {
  set port [get_ports -quiet scan_en]
  if {$port eq ""} {
    error "shift mode without a scan_en port"
  }
  unset_case_analysis $port
  set drivers [list [sta::find_pin scan_en]]
  set held 0
  set gates 0
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach pin [leaf_loads $driver] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* $master]} {
        set_disable_timing -from CLK -to SE $cell
        set_disable_timing -from CLK -to ENA $cell
        incr gates
      } else {
        set_case_analysis 1 $pin
        incr held
      }
    }
  }
  if {!$held} {
    error "scan_en reaches no scan flop"
  }
  note "shift: scan_en held at 1 on $held loads, $gates clock gates left free"
}

# Endpoint slack
# The worst slack of every endpoint, grouped by level (a partition's copy or
# the top).
proc group_of {name} {
  if {$::scope eq "flat"} {
    if {[regexp {^(u_channel\d)/} $name -> instance]} {
      return $instance
    }
    return top
  }
  return $::scope
}

proc check_paths {} {
  # A broken run names the endpoints that its edit must make miss.
  set watch [expr {[info exists ::env(TIMING_WATCH)] ? $::env(TIMING_WATCH) : ""}]
  set watched {}
  foreach side {setup hold} property {slack_max slack_min} {
    set worst {}
    set total {}
    set count {}
    set ranked {}
    foreach pin [sta::endpoints] {
      set slack [get_property $pin $property]
      if {$slack eq "" || abs($slack) > 1e20} {
        continue
      }
      set name [full_name $pin]
      if {$watch ne "" && [regexp $watch $name]} {
        lappend watched [format "watch %s %s %.1f" $side $name $slack]
      }
      set group [group_of $name]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      dict incr count $group
      if {$slack < 0} {
        dict set total $group [expr {[dict_value $total $group 0.0] + $slack}]
      }
      lappend ranked [list $slack $name]
    }
    if {![llength $ranked]} {
      error "no timed endpoint for $side"
    }
    set ranked [lsort -real -index 0 $ranked]
    set all_worst [lindex $ranked 0 0]
    set all_total 0.0
    foreach group [lsort [dict keys $worst]] {
      set tns [dict_value $total $group 0.0]
      set all_total [expr {$all_total + $tns}]
      figure ${side}_wns/$group [dict get $worst $group]
      figure ${side}_tns/$group $tns
      note "endpoints $side/$group [dict get $count $group]"
    }
    set limit [setting LIMIT_[string toupper $side]_PS]
    figure ${side}_wns $all_worst >= $limit
    figure ${side}_tns $all_total

    # the timer's own totals must agree with the endpoint sums
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    set timer_total [ps [sta::total_negative_slack_cmd $min_max]]
    if {abs($timer_total - $all_total) > max(0.5, 1e-6 * abs($all_total))} {
      error "$side TNS from the endpoints ($all_total) differs from the timer's ($timer_total)"
    }

    note "worst $side endpoints:"
    foreach entry [lrange $ranked 0 9] {
      note [format "  %8.1f  %s" {*}$entry]
    }
    set report [file join $::out_dir paths_$side.rpt]
    report_checks -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay $min_max -group_path_count 100 -format end -digits 1 >> $report
    if {[file size $report] < 200} {
      error "empty path report $report"
    }
  }
  foreach line $watched {
    note $line
  }
  if {$watch ne "" && ![llength $watched]} {
    error "no endpoint matches $watch"
  }
}

# Clock insertion and skew
# Sinks are the clock pins of every register and SRAM. Clock gates are none.
# Each sink's arrival is taken at its active edge, late and early.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    dict set sinks [full_name $pin] $pin
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && $port ne "" && [get_property $port is_clock]} {
        dict set sinks [full_name $pin] $pin
      }
    }
  }
  return $sinks
}

proc check_clock_tree {} {
  set falling {}
  foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
    dict set falling [full_name $pin] 1
  }
  set arrivals {}
  set unclocked {}
  set stopped {}
  dict for {name pin} [clock_sinks] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked "$name ([llength $clocks] clocks)"
      continue
    }
    set clock [get_property [lindex $clocks 0] full_name]
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    set edge_time [expr {$edge eq "fall" ? [lindex [get_property [lindex $clocks 0] waveform] 1] : 0.0}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq "" || $late < -1e20 || $early < -1e20 || $late > 1e20} {
      lappend stopped $name
      continue
    }
    dict lappend arrivals $clock [list [expr {$late - $edge_time}] [expr {$early - $edge_time}] $name]
  }
  if {[llength $unclocked] || [llength $stopped]} {
    foreach name [lrange [concat $unclocked $stopped] 0 19] {
      note "  no single clock arrives at $name"
    }
    error "[llength $unclocked] sinks without one clock, [llength $stopped] that no clock edge reaches"
  }

  set limited [expr {$::scope eq "channel" ? {core_clk pix_clk} : {core_clk pix_clk0 pix_clk1 pix_clk2 pix_clk3}}]
  foreach clock [lsort [dict keys $arrivals]] {
    set sinks [dict get $arrivals $clock]
    set by_late [lsort -real -index 0 $sinks]
    set by_early [lsort -real -index 1 $sinks]
    set insertion [lindex $by_late end 0]
    set late_skew [expr {$insertion - [lindex $by_late 0 0]}]
    set early_skew [expr {[lindex $by_early end 1] - [lindex $by_early 0 1]}]
    set skew [expr {max($late_skew, $early_skew)}]
    note "clock $clock: [llength $sinks] sinks, late arrivals [format %.1f [lindex $by_late 0 0]] to [format %.1f $insertion], early [format %.1f [lindex $by_early 0 1]] to [format %.1f [lindex $by_early end 1]]"
    if {$clock in $limited} {
      figure insertion/$clock $insertion <= [setting LIMIT_INSERTION_PS]
      figure skew/$clock $skew <= [setting LIMIT_SKEW_PS]
    } else {
      figure insertion/$clock $insertion
      figure skew/$clock $skew
    }
    note "  latest sinks (late arrival):"
    foreach entry [lrange [lreverse $by_late] 0 4] {
      note [format "    %7.1f  %s" [lindex $entry 0] [lindex $entry 2]]
    }
    note "  earliest sinks (late arrival):"
    foreach entry [lrange $by_late 0 4] {
      note [format "    %7.1f  %s" [lindex $entry 0] [lindex $entry 2]]
    }
    set limited [lsearch -all -inline -not -exact $limited $clock]
  }
  if {[llength $limited]} {
    error "no sink found for [join $limited {, }]"
  }
}

# Lane window
# Each lane pin's arrival against its forwarded clock's, both launched by one
# rising edge of the pixel clock. The window's late edge takes the latest data
# against the earliest clock and its early edge the reverse, each with the
# pessimism of their common clock path given back.
proc arrival {pin edge min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL" || $path eq ""} {
    error "no $min_max $edge arrival at [full_name $pin]"
  }
  return [ps [$path arrival]]
}

proc source_first {path} {
  return [lreverse [$path pins]]
}

proc common_pessimism {data_pins clock_pins} {
  set common ""
  foreach data $data_pins clock $clock_pins {
    if {$data ne $clock} {
      break
    }
    set common $data
  }
  if {$common eq ""} {
    error "lane and forwarded clock share no clock pin"
  }
  set credit {}
  foreach edge {rise fall} {
    set late [get_property $common arrival_max_$edge]
    set early [get_property $common arrival_min_$edge]
    if {$late ne "" && $early ne "" && abs($late) < 1e20 && abs($early) < 1e20} {
      lappend credit [expr {$late - $early}]
    }
  }
  if {![llength $credit]} {
    error "no arrival at the common clock pin [full_name $common]"
  }
  return [list [full_name $common] [tcl::mathfunc::min {*}$credit]]
}

proc check_lane_window {} {
  set window [setting LIMIT_WINDOW_PS]
  if {$::scope eq "channel"} {
    set lanes {{lane_ fwd_clk pix_clk}}
  } else {
    set lanes {}
    for {set channel 0} {$channel < 4} {incr channel} {
      lappend lanes [list lane${channel}_ fwd_clk$channel pix_clk$channel]
    }
  }
  foreach lane $lanes {
    lassign $lane prefix forwarded pixel
    set clock_pin [sta::find_pin $forwarded]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      error "no port $forwarded"
    }
    set clock_late [arrival $clock_pin rise max]
    set clock_early [arrival $clock_pin rise min]

    # The pixel clock stops at the forwarded clock's source, the port, so its
    # path is taken at the cell that drives the port.
    set drivers {}
    set pins [$clock_pin connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_driver]} {
        lappend drivers $pin
      }
    }
    $pins finish
    if {[llength $drivers] != 1} {
      error "$forwarded has [llength $drivers] drivers"
    }
    set driver_path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $drivers 0] vertices] 0] rise max]
    if {$driver_path eq "NULL" || $driver_path eq ""} {
      error "no pixel clock arrival at the driver of $forwarded"
    }
    set clock_path [source_first $driver_path]
    set ports [get_ports -quiet "${prefix}pixel* ${prefix}de ${prefix}hs ${prefix}vs"]
    if {[llength $ports] != 63} {
      error "[llength $ports] lane ports for $prefix, 63 expected"
    }
    set rows {}
    foreach port $ports {
      set name [full_name $port]
      # a path end lives only until the next search, so each is read at once
      set data {}
      foreach min_max {max min} {
        set path_end [lindex [find_timing_paths -to $port -path_delay $min_max] 0]
        if {$path_end eq ""} {
          error "no $min_max path to $name"
        }
        set launch [get_property [get_property $path_end startpoint_clock] full_name]
        set capture [get_property [get_property $path_end endpoint_clock] full_name]
        if {$launch ne $pixel || $capture ne $forwarded} {
          error "$name is timed from $launch against $capture, not from $pixel against $forwarded"
        }
        dict set data $min_max [ps [$path_end data_arrival_time]]
        dict set data slack_$min_max [ps [$path_end slack]]
        if {$min_max eq "max"} {
          lassign [common_pessimism [source_first [$path_end path]] $clock_path] common credit
        }
      }
      set data_late [dict get $data max]
      set data_early [dict get $data min]
      set late [expr {$data_late - $clock_early - $credit}]
      set early [expr {$data_early - $clock_late + $credit}]
      lappend rows [list $name $late $early $data_late $data_early $credit $common \
        [dict get $data slack_max] [dict get $data slack_min]]
    }
    note "lane $prefix against $forwarded: clock arrival [format %.1f $clock_early] early, [format %.1f $clock_late] late"
    note "  pin  late_edge  early_edge  data_late  data_early  common_credit  sdc_setup_slack  sdc_hold_slack"
    set by_late [lsort -real -index 1 $rows]
    set by_early [lsort -real -index 2 $rows]
    foreach row $by_late {
      note [format "  %-20s %7.1f %7.1f %7.1f %7.1f %5.1f %7.1f %7.1f" [lindex $row 0] {*}[lrange $row 1 5] {*}[lrange $row 7 8]]
    }
    set worst_late [lindex $by_late end]
    set worst_early [lindex $by_early 0]
    note "  common clock pin [lindex $worst_late 6]"
    note "  latest pin [lindex $worst_late 0], earliest pin [lindex $worst_early 0]"
    figure window_late/$forwarded [lindex $worst_late 1] <= $window
    figure window_early/$forwarded [lindex $worst_early 2] >= -$window
    note "  window_late/$forwarded at [lindex $worst_late 0], window_early/$forwarded at [lindex $worst_early 0]"
  }
}

# Main
if {[catch {
  set scope [setting TIMING_SCOPE]
  set mode [setting TIMING_MODE]
  set corner [setting TIMING_CORNER]
  set check [setting TIMING_CHECK]
  if {$scope ni {flat channel top} || $mode ni {func shift} || $corner ni {slow fast}} {
    error "unknown scope, mode or corner: $scope $mode $corner"
  }
  if {$check ni {paths clock_tree lane_window}} {
    error "unknown check $check"
  }
  if {$scope eq "top" && $check ne "paths"} {
    error "$check needs both levels' netlists, and the top scope reads the partition's views"
  }
  set judged [expr {[setting TIMING_ROLE] eq "judged"}]
  set started [clock seconds]
  set label $scope/$mode/$corner
  set out_dir [setting TIMING_OUT]
  file mkdir $out_dir
  set figure_file [open $out_dir/figures.txt w]
  set report_file [open $out_dir/report.txt w]

  load_design $scope $mode $corner
  check_$check
  stage "$check done"
} message]} {
  puts "flat_timing: cannot run ($::errorInfo)"
  if {[info exists figure_file]} {
    puts $figure_file "error $message"
    close $figure_file
  }
  exit 2
}
close $figure_file
close $report_file
if {!$judged} {
  puts "flat_timing: $label $check, figures for comparison"
  exit 0
}
if {$misses} {
  puts "flat_timing: $label $check, $misses limits missed"
  exit 1
}
puts "flat_timing: $label $check, every limit met"
exit 0
