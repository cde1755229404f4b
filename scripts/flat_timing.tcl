proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set inputs [setting FLAT_INPUTS build/signoff]
set report [setting FLAT_REPORT build/flat_timing/${mode}_${corner}.rpt]
set sdc_file [setting FLAT_SDC constraints/helenium.$mode.sdc]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set kit [dict get {slow SS typical TT fast FF} $corner]

set start [clock seconds]
proc progress {text} {
  global start
  puts [format "flat timing %4ds: %s" [expr {[clock seconds] - $start}] $text]
}

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "Error: $text"
}

# a sign-off run keeps layout/final.v and parasitics/CORNER.spef; the
# layout flow keeps final.v and one final.spef for every corner
proc level_file {level signoff_path flow_path} {
  global inputs
  if {[file exists $inputs/$level/$signoff_path]} {
    return $inputs/$level/$signoff_path
  }
  return $inputs/$level/$flow_path
}

set top_netlist [setting FLAT_TOP_NETLIST [level_file helenium layout/final.v final.v]]
set port_netlist [setting FLAT_PORT_NETLIST [level_file helenium_port layout/final.v final.v]]
set top_spef [setting FLAT_TOP_SPEF [level_file helenium parasitics/$kit.spef final.spef]]
set port_spef [setting FLAT_PORT_SPEF [level_file helenium_port parasitics/$kit.spef final.spef]]

set lines {}
proc line {args} {
  global lines
  lappend lines [join $args]
}

proc finish {verdict setup hold paths} {
  global lines problems report mode corner kit
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "flat timing of helenium, mode $mode, corner $corner ($kit)"
  puts $out ""
  puts $out [join $lines \n]
  puts $out ""
  puts $out "problems"
  if {[llength $problems] == 0} {
    puts $out "  none"
  }
  foreach text $problems {
    puts $out "  $text"
  }
  puts $out ""
  puts $out [format "setup WNS  %s" $setup]
  puts $out [format "hold WNS   %s" $hold]
  puts $out "verdict    $verdict"
  if {$paths ne ""} {
    puts $out ""
    puts $out $paths
  }
  close $out
  puts "flat timing $mode $corner: setup $setup, hold $hold, $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# the output of a script as text; unlike with_output_to_variable, an error
# still stops the run
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# the partition instance that holds an object, or top
proc region_of {name} {
  global partition_names
  if {[regexp {^([^/]+)/} $name -> region] && $region in $partition_names} {
    return $region
  }
  return top
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return "none"
  }
  format %.1f $value
}

if {[catch {

  # inputs
  line "inputs"
  foreach {name path} [list "top netlist" $top_netlist "partition netlist" $port_netlist \
                          "top parasitics" $top_spef "partition parasitics" $port_spef \
                          constraints $sdc_file] {
    line [format "  %-22s %s" $name $path]
    if {![file readable $path]} {
      error "$name $path is missing"
    }
  }

  # libraries of the corner
  progress "libraries"
  # The clock gate's fall arc from CLK to GCLK carries a condition on ENA and
  # SE. Once scan_en is held by case analysis, the timer then disables the
  # gate's unconditional arc and the gated registers lose their rising clock
  # edge in shift, so the sequential libraries are read from a copy without
  # that condition.
  set gate_conditions 0
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${kit}_nldm_2*.lib*]] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    incr gate_conditions [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set out [file tempfile copy /tmp/flat_timing_seq.lib]
    puts -nonewline $out $text
    close $out
    read_liberty $copy
    file delete $copy
  }
  line ""
  line "clock gate conditions dropped from the sequential libraries: $gate_conditions"
  if {$gate_conditions == 0} {
    problem "no clock gate condition found in the sequential libraries"
  }

  # the register files have one typical view, read at every corner
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # netlists
  progress "netlists"
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design helenium

  set partitions [get_cells -filter "ref_name == helenium_port" *]
  if {[llength $partitions] == 0} {
    error "no instance of helenium_port in the top netlist"
  }
  set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
  line ""
  line "partitions"
  foreach cell $partitions {
    set name [get_full_name $cell]
    set leaves [llength [get_cells -quiet $name/*]]
    line [format "  %-10s %s, %d cells" $name [expr {[get_property $cell is_hierarchical] ? "netlist" : "black box"}] $leaves]
    if {![get_property $cell is_hierarchical] || $leaves == 0} {
      problem "$name is not linked to the partition netlist"
    }
  }
  set unlinked 0
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      if {$unlinked < 10} {
        problem "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
      }
      incr unlinked
    }
  }
  if {$unlinked > 10} {
    problem "[expr {$unlinked - 10}] more cells have no timing view"
  }
  if {[llength $problems] > 0} {
    finish ERROR none none ""
  }

  # parasitics
  progress "parasitics"
  # the top's file goes first, because reading it rebuilds every top net,
  # and each partition's file then joins its part of the boundary nets
  read_spef $top_spef
  foreach name $partition_names {
    read_spef -path $name $port_spef
  }
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set partial 0
  set idle 0
  set section ""
  set counts [dict create]
  set samples {}
  foreach text [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $text -> count]} {
      set section unannotated
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially} $text -> count]} {
      set section partial
      set partial $count
    } elseif {[regexp {^ (\S+)$} $text -> pin_name]} {
      set region [region_of $pin_name]
      # an unused output or an unread port drives no load and needs no wire
      if {$section eq "unannotated" && $unannotated <= 1000} {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set net [get_nets -quiet $pin_name]
        }
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          incr idle
          continue
        }
      }
      dict incr counts $region,$section
      if {[dict get $counts $region,$section] <= 5} {
        lappend samples [format "  %-10s %s %s" $region $section $pin_name]
      }
    }
  }
  set missing [expr {$unannotated - $idle + $partial}]
  line ""
  line "parasitics: $unannotated drivers unannotated ($idle of them without load), $partial partially"
  foreach region [concat top $partition_names] {
    line [format "  %-10s %4d unannotated with load, %4d partially" $region \
            [expr {[dict exists $counts $region,unannotated] ? [dict get $counts $region,unannotated] : 0}] \
            [expr {[dict exists $counts $region,partial] ? [dict get $counts $region,partial] : 0}]]
  }
  foreach text $samples {
    line $text
  }
  if {$missing > $unannotated_limit} {
    problem "$missing drivers with load lack parasitics, more than $unannotated_limit"
    finish ERROR none none ""
  }

  # constraints
  progress "constraints"
  # the helper in the constraints measures port delays from the mean clock
  # arrival, which needs the tree's latencies and the parasitics read first
  set ::clock_tree_built 1

  # partition pins in the constraints
  # The top's constraints may name a pin of a partition, as the reference of
  # a port delay or for its clock arrival, which is a macro pin at the top's
  # own level. Flat, it is a hierarchical pin without timing, on which the
  # timer crashes or reads no arrival, so the leaf pin that the partition's
  # port drives stands in for it.
  namespace eval ::flat {
    variable leaves {}
  }
  proc ::flat::leaf_pin {pin} {
    variable leaves
    if {![string match *_p_Pin $pin] || ![::flat::get_property $pin is_hierarchical]} {
      return $pin
    }
    set name [get_full_name $pin]
    set by_name [dict create]
    if {[::flat::get_property $pin direction] eq "input"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        if {![::flat::get_property $load is_hierarchical]} {
          dict set by_name [get_full_name $load] $load
        }
      }
    }
    if {[dict size $by_name] == 0} {
      error "partition pin $name has no leaf pin behind it"
    }
    set leaf_name [lindex [lsort [dict keys $by_name]] 0]
    dict set leaves $name $leaf_name
    return [dict get $by_name $leaf_name]
  }
  rename get_property ::flat::get_property
  proc get_property {args} {
    if {[llength $args] == 2 && [string match arrival* [lindex $args 1]]} {
      lset args 0 [::flat::leaf_pin [lindex $args 0]]
    }
    ::flat::get_property {*}$args
  }
  foreach command {set_input_delay_cmd set_output_delay_cmd} {
    rename ::sta::$command ::flat::$command
    proc ::sta::$command {pin edge clock clock_edge reference args} \
      "::flat::$command \$pin \$edge \$clock \$clock_edge \[::flat::leaf_pin \$reference\] {*}\$args"
  }

  # port references
  # The constraints count port delays from the register nearest the mean
  # clock arrival, which the sign-off's helper measures over the registers
  # that it sees. At the top's own level the partitions are macros, so for
  # clk and cfg_clk the mean is the top's own registers', and the integration
  # notes publish that arrival as the one that the neighbours balance to.
  # Flat, the helper would also count the partitions' registers and could
  # pick one of them, whose early arrival lies further from its late one (a
  # longer clock path under the same derates). Port budgets are the block's
  # contract with its neighbours and must count from the same reference in
  # both runs, so each time the constraints source the helper, a clock that
  # reaches registers of the top keeps only those. A link clock reaches only
  # partition registers and keeps them: its ports count from the mean at the
  # partition's link registers, as the integration notes say.
  namespace eval ::flat {
    variable partition_register_pins 0
    variable restricted 0
  }
  proc ::flat::top_registers_only {} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
      error "the constraints' helper has no ::clock_arrival::latencies to restrict"
    }
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found [::clock_arrival::latencies_all $skip]
      set kept [dict create]
      dict for {clock pins} $found {
        set top [dict create]
        set inside 0
        dict for {pin corners} $pins {
          if {[region_of [sta::get_full_name $pin]] eq "top"} {
            dict set top $pin $corners
          } else {
            incr inside
          }
        }
        if {[dict size $top] > 0} {
          dict set kept $clock $top
          set ::flat::partition_register_pins [expr {max($::flat::partition_register_pins, $inside)}]
        } else {
          dict set kept $clock $pins
        }
      }
      return $kept
    }
    set ::flat::restricted 1
  }
  rename ::source ::flat::source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat::source {*}$args]]
    if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
      ::flat::top_registers_only
    }
    return $result
  }

  # the constraints read the sign-off's own variables
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $kit SIGNOFF_ROLE $corner] {
    set ::env($name) $value
    set ::$name $value
  }

  set sdc_messages [captured {read_sdc $sdc_file}]
  foreach text [split $sdc_messages \n] {
    if {[regexp -nocase {^\[?(warning|error)} $text]} {
      problem "constraints: [string trim $text]"
    }
  }
  set_propagated_clock [all_clocks]
  if {!$::flat::restricted || $::flat::partition_register_pins == 0} {
    problem "the port references were not restricted to the top's own registers"
  }
  if {[array exists ::clock_arrival::chosen]} {
    line ""
    line "port delays count from the register nearest the mean clock arrival, late arrival shown;"
    line "for a clock that reaches the top's own registers, over those alone, as at the top's level"
    line "($::flat::partition_register_pins partition registers left out of the largest such mean)"
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set clock_name [lindex [split $key ,] 0]
      set pin $::clock_arrival::chosen($key)
      line [format "  %-12s %s, %s ps" $clock_name [get_full_name $pin] [ps [get_property $pin arrival_max_rise]]]
    }
  }
  if {[dict size $::flat::leaves] > 0} {
    line ""
    line "partition pins in the constraints, read at the leaf pin behind them"
    dict for {name leaf} $::flat::leaves {
      line "  $name -> $leaf"
    }
  }

  # partition crossings
  # Alone, a partition bounds its paths between clk and lnk_clk to one period
  # with no hold check. The top's constraints carry no such exception, so the
  # same bound is set here between the core clock and each link clock, which
  # meet nowhere else but through scan_en, already bounded.
  if {$mode eq "func"} {
    line ""
    line "crossings bounded as in the partition, to 1000 ps both ways with no hold check"
    foreach link [get_clocks -quiet p*_lnk_clk] {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $link
      set_max_delay 1000 -ignore_clock_latency -from $link -to [get_clocks clk]
      set_false_path -hold -from [get_clocks clk] -to $link
      set_false_path -hold -from $link -to [get_clocks clk]
      line "  clk and [get_name $link]"
    }
  }

  # registers by clock and region
  line ""
  line "registers by clock"
  # all_registers -clock follows a clock through muxes that case analysis
  # holds, so the clocks are taken from each register's clock pin instead
  set register_clocks [dict create]
  set region_registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set region [region_of [get_full_name $cell]]
    dict lappend region_registers $region $cell
    foreach clock [get_property $pin clocks] {
      dict incr register_clocks $region,[get_name $clock]
    }
  }
  foreach region [concat top $partition_names] {
    set text ""
    dict for {key count} $register_clocks {
      lassign [split $key ,] key_region clock_name
      if {$key_region eq $region} {
        append text " $clock_name $count,"
      }
    }
    line [format "  %-10s%s" $region [string trimright $text ,]]
  }

  # each partition's link registers run on its own link clock in func, and
  # every register on clk in shift
  foreach name $partition_names {
    set number [string range $name end end]
    foreach clock_name [dict keys $register_clocks $name,*] {
      set clock_name [lindex [split $clock_name ,] 1]
      set expected [expr {$mode eq "func" ? [list clk cfg_clk p${number}_lnk_clk] : [list clk]}]
      if {$clock_name ni $expected} {
        problem "$name has registers on $clock_name"
      }
    }
    if {$mode eq "func" && ![dict exists $register_clocks $name,p${number}_lnk_clk]} {
      problem "no register of $name runs on p${number}_lnk_clk"
    }
  }

  # unconstrained endpoints
  # a forwarded clock's port is the source of its clock and carries no
  # output delay, so it is no miss
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set setup_messages [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
  line ""
  line "check_setup"
  set heading ""
  set misses 0
  set shown 0
  foreach text [lsearch -all -inline -not -regexp [split $setup_messages \n] {^\s*$}] {
    if {[incr shown] <= 20} {
      line "  [string trim $text]"
    }
    if {[regexp {^Warning: (.*)} $text -> heading]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [string trim $text] in $clock_sources} {
      continue
    }
    incr misses
    if {$misses <= 5} {
      problem "check_setup: $heading [string trim $text]"
    }
  }
  if {$misses > 5} {
    problem "check_setup: [expr {$misses - 5}] more"
  }

  # slack by path group
  progress "slack by path group"
  line ""
  line "worst slack by path group, ps"
  line [format "  %-14s %10s %10s %10s %10s" group setup violations hold violations]
  set worst_setup 1e30
  set worst_hold 1e30
  set groups_with_paths 0
  foreach group [sta::path_group_names] {
    set row [list $group]
    set found 0
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
      if {[llength $ends] == 0} {
        lappend row none 0
        continue
      }
      set found 1
      set slack [get_property [lindex $ends 0] slack]
      set violations [llength [find_timing_paths -path_delay $delay -path_group [list $group] \
                                 -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
      lappend row [ps $slack] $violations
      if {$delay eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
    if {$found} {
      incr groups_with_paths
      line [format "  %-14s %10s %10s %10s %10s" {*}$row]
    }
  }
  if {$groups_with_paths == 0 || $worst_setup > 1e29 || $worst_hold > 1e29} {
    problem "no paths found"
  }

  # every clock that reaches a register has paths of its own
  foreach clock_name [lsort -unique [lmap key [dict keys $register_clocks] {lindex [split $key ,] 1}]] {
    if {$clock_name ni [sta::path_group_names]} {
      problem "no paths captured by $clock_name"
    }
  }

  # slack by region, for comparison with each level's own sign-off
  progress "slack by region"
  set region_slack [dict create]
  foreach pin [sta::endpoints] {
    set region [region_of [get_full_name $pin]]
    foreach {key property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![dict exists $region_slack $region,$key] || $slack < [dict get $region_slack $region,$key]} {
        dict set region_slack $region,$key $slack
      }
    }
  }
  line ""
  line "worst slack by endpoint region, ps"
  line [format "  %-14s %10s %10s" region setup hold]
  foreach region [concat top $partition_names] {
    set row [list $region]
    foreach key {setup hold} {
      lappend row [expr {[dict exists $region_slack $region,$key] ? [ps [dict get $region_slack $region,$key]] : "none"}]
    }
    line [format "  %-14s %10s %10s" {*}$row]
  }

  # paths that start and end inside one partition, the ones its own
  # sign-off times from its clock pins alone
  line ""
  line "worst slack from register to register inside each partition, ps"
  line [format "  %-14s %10s %10s" region setup hold]
  foreach name $partition_names {
    set registers [dict get $region_registers $name]
    set row [list $name]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -from $registers -to $registers -group_path_count 1 -sort_by_slack]
      lappend row [expr {[llength $ends] ? [ps [get_property [lindex $ends 0] slack]] : "none"}]
    }
    line [format "  %-14s %10s %10s" {*}$row]
  }

  # worst paths
  progress "worst paths"
  set paths [captured {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }]

  set verdict PASS
  if {$worst_setup < 0 || $worst_hold < 0} {
    set verdict FAIL
  }
  if {[llength $problems] > 0} {
    set verdict ERROR
  }
  finish $verdict [ps $worst_setup] [ps $worst_hold] $paths

} message]} {
  problem $message
  finish ERROR none none ""
}
