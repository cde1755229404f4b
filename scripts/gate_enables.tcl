proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting GATE_STEP flat]
set inputs [setting GATE_INPUTS build/signoff]
set out [setting GATE_OUT build/gate_enables]
set mode [setting GATE_MODE func]
set corner [setting GATE_CORNER slow]
set kit [dict get {slow SS fast FF} $corner]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_netlist [setting GATE_TOP_NETLIST $inputs/helenium/layout/final.v]
set port_netlist [setting GATE_PORT_NETLIST $inputs/helenium_port/layout/final.v]
set top_spef [setting GATE_TOP_SPEF $inputs/helenium/parasitics/$kit.spef]
set port_spef [setting GATE_PORT_SPEF $inputs/helenium_port/parasitics/$kit.spef]
set sdc_file [setting GATE_SDC constraints/helenium.$mode.sdc]
set result_file $out/${mode}_$corner.txt

set started [clock seconds]
proc progress {text} {
  global started
  puts [format "gate enables %4ds: %s" [expr {[clock seconds] - $started}] $text]
  flush stdout
}

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL $text"
}

set results {}
proc result {args} {
  global results
  lappend results $args
}

proc finish {} {
  global results problems out result_file
  file mkdir $out
  set file [open $result_file w]
  foreach line $results {
    puts $file $line
  }
  foreach text $problems {
    puts $file [list problem $text]
  }
  close $file
  exit [expr {[llength $problems] > 0}]
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return none
  }
  format %.1f $value
}

# a name as a pattern that matches only itself
proc literal {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# the partition instance that holds a pin or cell, or top
# The partition's tree builder may put its root buffer between the clock
# pin and the gate, which still sits at the tap.
proc behind_buffers {net tap} {
  for {set step 0} {$step < 4} {incr step} {
    if {$net eq $tap} {
      return 1
    }
    set driver [get_pins -quiet -of_objects [get_nets [literal $net]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_full_name [get_lib_cells -of_objects [$driver instance]]]
    if {![regexp {/(BUF|HB)} $cell]} {
      return 0
    }
    set input [get_pins -quiet [get_full_name [$driver instance]]/A]
    if {$input eq ""} {
      return 0
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  return 0
}

proc region_of {name} {
  global partitions
  if {[regexp {^([^/]+)/} $name -> region] && $region in $partitions} {
    return $region
  }
  return top
}

# the clock pin of a flop or a gate by cell name, from a table built once,
# since the timer crashes on some pin properties in the flat design
set clock_pins [dict create]
proc clock_pin_of {cell} {
  global clock_pins
  set name [get_full_name $cell]
  if {[dict exists $clock_pins $name]} {
    return [dict get $clock_pins $name]
  }
  return ""
}

# the worst setup and hold path into a pin, from the given starts or from
# any, as result rows that name the start, the clock arrival at both ends, the
# slack and how the timer counts it. Each search with -to times the whole
# design again, so one search per pin serves both. An arrival query frees the
# search's path ends, so every field is taken from them before any arrival.
# Returns the start of the worst setup path.
proc leg_rows {gate leg pin {from {}}} {
  set worst [dict create]
  set kinds [dict create]
  set options [list -to $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  foreach end [find_timing_paths {*}$options] {
    if {[$end is_unconstrained]} {
      continue
    }
    set delay [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $end slack]
    set kind [$end check_role]
    if {[$end is_path_delay]} {
      set kind "path delay"
    }
    if {[$end is_gated_clock]} {
      set kind "inferred gating"
    }
    set clock [get_property $end startpoint_clock]
    dict set kinds [list [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] $kind] 1
    if {![dict exists $worst $delay] || $slack < [dict get $worst $delay slack]} {
      dict set worst $delay [dict create slack $slack kind $kind \
        start [get_property $end startpoint] end [$end pin]]
    }
  }
  result launch $gate $leg [concat {*}[dict keys $kinds]]

  foreach delay {setup hold} {
    if {![dict exists $worst $delay]} {
      problem "$gate $leg: no $delay check"
      continue
    }
    set start [dict get $worst $delay start]
    set start_arrival none
    if {[$start is_top_level_port]} {
      set start_arrival port
    } elseif {[set start_clock [clock_pin_of [$start instance]]] ne ""} {
      set start_arrival [ps [get_property $start_clock arrival_max_rise]]
    }
    set end_clock [clock_pin_of [[dict get $worst $delay end] instance]]
    set end_arrival [expr {$end_clock eq "" ? "none" : [ps [get_property $end_clock arrival_max_rise]]}]
    set slack [ps [dict get $worst $delay slack]]
    if {$slack eq "none" || $slack < 0} {
      problem "$gate $leg: $delay slack $slack ps"
    }
    result path $gate $leg $delay [get_full_name $start] $start_arrival $end_arrival $slack [dict get $worst $delay kind]
  }
  if {[dict exists $worst setup]} {
    return [dict get $worst setup start]
  }
  return ""
}

# every enable beside its figures in each mode and corner
if {$step eq "summary"} {
  set columns {func_slow shift_slow func_fast shift_fast}
  set figures [dict create]
  foreach column $columns {
    if {![file readable $out/$column.txt]} {
      problem "$column: no results"
      continue
    }
    set in [open $out/$column.txt]
    foreach line [split [string trim [read $in]] \n] {
      if {[lindex $line 0] eq "problem"} {
        problem "$column: [lindex $line 1]"
      }
      dict lappend figures $column $line
    }
    close $in
  }

  proc find_line {figures column pattern} {
    if {![dict exists $figures $column]} {
      return {}
    }
    foreach line [dict get $figures $column] {
      if {[lrange $line 0 [expr {[llength $pattern] - 1}]] eq $pattern} {
        return $line
      }
    }
    return {}
  }

  set report {}
  set heading [format "  %-54s %9s %9s %9s %9s" "" "SS func" "SS shift" "FF func" "FF shift"]
  set gates {}
  foreach column $columns {
    if {[dict exists $figures $column]} {
      foreach line [lsearch -all -inline -index 0 [dict get $figures $column] gate] {
        lappend gates [lindex $line 1]
      }
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] == 0} {
    problem "no regional gate found"
  }
  set excepted {}
  foreach gate $gates {
    set line [find_line $figures func_slow [list gate $gate]]
    lassign $line - - region at_tap
    lappend report "" [expr {$region eq "top" ? "$gate, in the top" : "$gate, at the tap of $region"}] $heading
    set arrivals [lmap column $columns {
      set line [find_line $figures $column [list gate $gate]]
      expr {$line eq "" ? "none" : [lindex $line 4]}
    }]
    lappend report [format "  %-54s %9s %9s %9s %9s" "gate clock arrival" {*}$arrivals]
    set legs {gate "enable flop to gate" flop "into the enable flop" boundary "from the top across the boundary"}
    foreach {leg label} $legs {
      if {$leg eq "boundary" && $region eq "top"} {
        continue
      }
      set starts {}
      foreach delay {setup hold} {
        set slacks {}
        set launch {}
        set capture {}
        foreach column $columns {
          set line [find_line $figures $column [list path $gate $leg $delay]]
          if {$line eq ""} {
            lappend slacks none
            lappend launch none
            lappend capture none
            problem "$gate, $label, $delay at $column: not measured"
            continue
          }
          lassign $line - - - - start start_arrival end_arrival slack kind
          lappend slacks $slack
          lappend launch $start_arrival
          lappend capture $end_arrival
          dict lappend starts $start "$delay $column"
          if {[string match *path* $kind] || [string match *gating* $kind]} {
            dict set excepted "$gate, $label" $kind
          }
        }
        if {$delay eq "setup"} {
          lappend report [format "  %-54s %9s %9s %9s %9s" "$label, launch clock arrival" {*}$launch]
          lappend report [format "  %-54s %9s %9s %9s %9s" "$label, capture clock arrival" {*}$capture]
        }
        lappend report [format "  %-54s %9s %9s %9s %9s" "$label, $delay slack" {*}$slacks]
      }
      dict for {start where} $starts {
        lappend report "    worst from $start ([join $where {, }])"
      }
      foreach column $columns {
        set line [find_line $figures $column [list launch $gate $leg]]
        if {$line eq ""} {
          continue
        }
        foreach {clock kind} [lindex $line 3] {
          if {$kind in {"path delay" "inferred gating"}} {
            dict set excepted "$gate, $label" "$kind from $clock"
          }
        }
      }
    }
    set lost [lmap launch [lmap column $columns {lindex [find_line $figures $column [list path $gate gate setup]] 5}] arrival $arrivals {
      expr {[string is double -strict $launch] && [string is double -strict $arrival] ? [ps [expr {$launch - $arrival}]] : "none"}
    }]
    lappend report [format "  %-54s %9s %9s %9s %9s" "enable flop clock later than the gate clock" {*}$lost]
  }

  lappend report "" "enables under an exception or counted as a clock-gating check"
  if {[dict size $excepted] == 0} {
    lappend report "  none: every enable path is timed as an ordinary setup and hold check"
  }
  dict for {name kind} $excepted {
    lappend report "  $name: $kind"
  }

  file mkdir $out
  set file [open $out/gate_enables.txt w]
  puts $file "regional gate enables of helenium from $inputs, [setting GATE_SOURCE {scripts and constraints of unknown commit}], slack and arrivals in ps"
  puts $file [join $report \n]
  puts $file ""
  foreach text $problems {
    puts $file "FAIL $text"
  }
  puts $file [expr {[llength $problems] ? "gate enables: FAIL" : "gate enables: PASS"}]
  close $file
  puts [join $report \n]
  puts [expr {[llength $problems] ? "gate enables: FAIL" : "gate enables: PASS"}]
  exit [expr {[llength $problems] > 0}]
}

if {[catch {

  # libraries of the corner
  progress libraries
  # The clock gate's fall arc from CLK to GCLK carries a condition on ENA and
  # SE. With scan_en held by case analysis the timer then drops the gate's
  # unconditional arc and the gated flops lose their clock in shift, so the
  # sequential libraries are read from a copy without that condition.
  set conditions 0
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${kit}_nldm_2*.lib*]] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    incr conditions [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set copy_file [file tempfile copy /tmp/gate_enables_seq.lib]
    puts -nonewline $copy_file $text
    close $copy_file
    read_liberty $copy
    file delete $copy
  }
  if {$conditions == 0} {
    error "no clock gate condition found in the sequential libraries"
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # netlists and parasitics
  progress netlists
  foreach path [list $top_netlist $port_netlist $top_spef $port_spef $sdc_file] {
    if {![file readable $path]} {
      error "$path is missing"
    }
  }
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design helenium
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == helenium_port" *] {get_full_name $cell}]]
  if {[llength $partitions] == 0} {
    error "no instance of helenium_port in the top netlist"
  }
  read_spef $top_spef
  foreach name $partitions {
    read_spef -path $name $port_spef
  }

  # constraints, with port delays from the mean clock arrival as in sign-off
  progress constraints
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $kit SIGNOFF_ROLE $corner] {
    set ::env($name) $value
    set ::$name $value
  }
  set ::clock_tree_built 1

  # The shift constraints read the arrival at each partition's clock pin,
  # which is a hierarchical pin here and has none. The first leaf pin behind
  # it stands in.
  rename get_property ::gate_get_property
  proc get_property {object property} {
    if {[string match arrival* $property] && [::gate_get_property $object is_hierarchical]} {
      foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $object]] -filter "direction == input"] {
        if {![::gate_get_property $pin is_hierarchical]} {
          return [::gate_get_property $pin $property]
        }
      }
      error "no leaf pin behind [get_full_name $object]"
    }
    ::gate_get_property $object $property
  }
  read_sdc $sdc_file
  rename get_property {}
  rename ::gate_get_property get_property
  set_propagated_clock [all_clocks]

  # Alone, a partition bounds its paths between clk and lnk_clk to one period
  # with no hold check. The top's constraints carry no such exception, so the
  # same bound is set here between the core clock and each link clock.
  if {$mode eq "func"} {
    foreach link [get_clocks -quiet p*_lnk_clk] {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $link
      set_max_delay 1000 -ignore_clock_latency -from $link -to [get_clocks clk]
      set_false_path -hold -from [get_clocks clk] -to $link
      set_false_path -hold -from $link -to [get_clocks clk]
    }
  }

  # regional gates: one at each partition's tap, at least two in the top
  progress "regional gates"
  set gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
  if {[llength $gates] == 0} {
    error "no regional gate in the design"
  }

  # The timer crashes on an arrival property asked before any report since
  # the constraints changed, so one report runs its search preamble first.
  sta::redirect_string_begin
  report_arrival [get_pins [literal [lindex $gates 0]]/CLK]
  sta::redirect_string_end

  foreach region [concat top $partitions] {
    set count [llength [lmap gate $gates {expr {[region_of $gate] eq $region ? $gate : [continue]}}]]
    if {($region eq "top" && $count < 2) || ($region ne "top" && $count != 1)} {
      problem "$region has $count regional gates"
    }
  }

  # clock pins by cell, and the paths that start in the top for the
  # partitions' enables
  set top_starts [all_inputs]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pins [file dirname $name] $pin
    if {[region_of $name] eq "top"} {
      lappend top_starts $pin
    }
  }
  foreach gate $gates {
    dict set clock_pins $gate [get_pins [literal $gate]/CLK]
  }

  foreach gate $gates {
    progress $gate
    set region [region_of $gate]
    set clock_pin [get_pins [literal $gate]/CLK]
    set enable_pin [get_pins [literal $gate]/ENA]
    set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
    set at_tap [expr {$region ne "top" && [behind_buffers $clock_net "$region/clk"]}]
    result gate $gate $region $at_tap [ps [get_property $clock_pin arrival_max_rise]]
    if {$region ne "top" && !$at_tap} {
      problem "$gate is not on the clock net of $region/clk"
    }

    # from the enable flop to the gate
    set start [leg_rows $gate gate $enable_pin]
    progress "$gate: enable flop to gate"
    if {$start eq ""} {
      continue
    }

    # into the enable flop, and for a partition from the top across its boundary
    if {[$start is_top_level_port] || [clock_pin_of [$start instance]] eq ""} {
      problem "$gate: the enable starts at [get_full_name $start], not at a flop"
      continue
    }
    set flop [get_full_name [$start instance]]
    set data_pin [get_pins -quiet [literal $flop]/D]
    if {$data_pin eq ""} {
      problem "$gate: the enable flop $flop has no D pin"
      continue
    }
    leg_rows $gate flop $data_pin
    progress "$gate: into the enable flop"
    if {$region ne "top"} {
      leg_rows $gate boundary $data_pin $top_starts
    }
  }

} message]} {
  problem $message
}
finish
