proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting TRUNK_STEP flat]
set inputs [setting TRUNK_INPUTS build/signoff]
set out [setting TRUNK_OUT build/trunk_plan]
set mode [setting TRUNK_MODE func]
set corner [setting TRUNK_CORNER slow]
set kit [dict get {slow SS fast FF} $corner]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_odb [setting TRUNK_TOP_ODB $inputs/helenium/layout/final.odb]
set port_odb [setting TRUNK_PORT_ODB $inputs/helenium_port/layout/final.odb]
set top_netlist [setting TRUNK_TOP_NETLIST $inputs/helenium/layout/final.v]
set port_netlist [setting TRUNK_PORT_NETLIST $inputs/helenium_port/layout/final.v]
set top_spef [setting TRUNK_TOP_SPEF $inputs/helenium/parasitics/$kit.spef]
set port_spef [setting TRUNK_PORT_SPEF $inputs/helenium_port/parasitics/$kit.spef]
set trunk_file $out/trunk.txt
set result_names [list layout trunk partition partition_${mode}_$corner flat flat_${mode}_$corner summary summary]
if {![dict exists $result_names $step]} {
  puts "FAIL unknown step $step"
  exit 1
}
set result_name [dict get $result_names $step]

# limits of the specification, in ps
set limits {
  pin_to_flop 600
  block_skew 100
  partition_skew 80
  tap_spread 25
  link_latency 350
  link_skew 80
}

set started [clock seconds]
proc progress {text} {
  global started step
  puts [format "trunk plan %s %4ds: %s" $step [expr {[clock seconds] - $started}] $text]
  flush stdout
}

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL $text"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
}

# one result line for the summary, as a Tcl list
set results {}
proc result {args} {
  global results
  lappend results $args
}

proc write_results {name} {
  global results problems out
  file mkdir $out
  set file [open $out/$name.txt w]
  foreach line $results {
    puts $file $line
  }
  foreach text $problems {
    puts $file [list problem $text]
  }
  close $file
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return none
  }
  format %.1f $value
}

proc read_libraries {} {
  global platform kit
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
    set copy_file [file tempfile copy /tmp/trunk_plan_seq.lib]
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
}

proc read_constraints {sdc_file} {
  global mode kit corner
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $kit SIGNOFF_ROLE $corner] {
    set ::env($name) $value
    set ::$name $value
  }
  need_file $sdc_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# The timer crashes on an arrival property asked before any report, so one
# report on a pin runs its search preamble first.
proc search_ready {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  sta::redirect_string_end
}

# registers whose output reaches a generated clock's source through a few
# cells of logic, such as the divider behind its clock mux. The sources are
# the pins on which the top's func constraints create a generated clock, in
# every mode, since in shift the same divider stands behind the mux that
# then passes clk.
proc clock_generators {} {
  set found {}
  set in [open constraints/helenium.func.sdc]
  set text [read $in]
  close $in
  set sources {}
  foreach {match pin_name} [regexp -all -inline {create_generated_clock [^\n]*\[get_pins ([^\]]+)\]\s*\n} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend sources $pin
    }
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach source $sources {
    set pending [list [list [$source instance] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] cell depth
      set pending [lrange $pending 1 end]
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend found [get_full_name $cell]
        continue
      }
      if {$depth >= 3} {
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pending [list [$driver instance] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# latest rising arrival of every flop clock pin, as {clock {pin ps ...}};
# register files and flops that drive a clock (the divider) are left out
proc flop_arrivals {} {
  set first [lindex [all_registers -edge_triggered -clock_pins] 0]
  if {$first eq ""} {
    error "no flops in the design"
  }
  search_ready $first
  set generators [clock_generators]

  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $cell is_macro] || [get_property $library_cell is_memory]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock || [get_full_name $cell] in $generators} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      problem "[get_full_name $pin] has [llength $clocks] clocks"
      continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# count, earliest and latest arrival of a list of {pin ps ...}, with the
# earliest and the latest pin
proc spread {pairs} {
  if {[llength $pairs] == 0} {
    return {0 none none {} {}}
  }
  set sorted [lsort -real -stride 2 -index 1 $pairs]
  list [dict size $pairs] [ps [lindex $sorted 1]] [ps [lindex $sorted end]] [lindex $sorted 0] [lindex $sorted end-1]
}

proc find_partitions {} {
  set names [lsort [lmap cell [get_cells -filter "ref_name == helenium_port" *] {get_full_name $cell}]]
  if {[llength $names] == 0} {
    error "no instance of helenium_port in the top netlist"
  }
  return $names
}

if {[catch {

  switch $step {

    layout {
      # the trunk from the clock pin to each tap, from the top's database
      need_file $top_odb
      read_db $top_odb
      set block [ord::get_db_block]
      set units [$block getDbUnitsPerMicron]
      set root [$block findBTerm clk]
      if {$root eq "NULL"} {
        error "the top has no clk pin"
      }

      set taps {}
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "helenium_port"} {
          lappend taps [$inst findITerm clk] partition
        } elseif {[string match ICG* $master]} {
          lappend taps [$inst findITerm CLK] gate
        }
      }
      set partition_count [llength [lsearch -all $taps partition]]
      set gate_count [llength [lsearch -all $taps gate]]
      if {$partition_count != 4 || $gate_count < 2} {
        problem "expected four partition taps and at least two regional gates in the top, found $partition_count and $gate_count"
      }

      # walk back from each tap through buffers and inverters to the pin
      set buffers [dict create]
      set feeds [dict create]
      foreach {iterm kind} $taps {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set path {}
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
          set driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
          }
          set name [$driver getName]
          lappend path $name
          if {![dict exists $buffers $name]} {
            set center [$driver getBBox]
            dict set buffers $name [list [[$driver getMaster] getName] \
              [format %.2f [expr {([$center xMin] + [$center xMax]) / 2.0 / $units}]] \
              [format %.2f [expr {([$center yMin] + [$center yMax]) / 2.0 / $units}]] \
              [expr {[llength [$net getITerms]] - 1}]]
          }
          dict lappend feeds $name [$inst getName]
          set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || [lsearch -exact [$net getBTerms] $root] < 0} {
          problem "[$inst getName] does not reach the clk pin through buffers"
          continue
        }
        result tap [$inst getName] $kind [format %.2f $x] [format %.2f $y] [lreverse $path]
      }
      dict for {name fields} $buffers {
        result buffer $name {*}$fields [lsort -unique [dict get $feeds $name]]
      }
      if {[dict size $buffers] == 0} {
        problem "no trunk buffer between the clk pin and the taps"
      }
      write_results $result_name
    }

    partition {
      # the partition's own tree from its pins, alone as it was signed off
      read_libraries
      need_file $port_odb
      need_file $port_spef
      read_db $port_odb
      read_spef $port_spef
      read_constraints constraints/helenium_port.$mode.sdc
      set arrivals [flop_arrivals]
      set expected [expr {$mode eq "func" ? {clk lnk_clk} : {clk}}]
      if {[lsort [dict keys $arrivals]] ne [lsort $expected]} {
        problem "partition flops are on [lsort [dict keys $arrivals]], expected $expected"
      }
      dict for {clock pairs} $arrivals {
        result own $clock {*}[spread $pairs]
      }
      write_results $result_name
    }

    flat {
      # the top with its partitions as gate netlists
      progress libraries
      read_libraries
      progress netlists
      foreach path [list $top_netlist $port_netlist $top_spef $port_spef $trunk_file] {
        need_file $path
      }
      read_verilog $port_netlist
      read_verilog $top_netlist
      link_design helenium
      set partitions [find_partitions]
      read_spef $top_spef
      foreach name $partitions {
        read_spef -path $name $port_spef
      }

      # The shift constraints read the arrival at each partition's clock pin,
      # which is a hierarchical pin here and has none. The leaf pin behind it
      # stands in.
      rename get_property ::trunk_get_property
      proc get_property {object property} {
        if {[string match arrival* $property] && [::trunk_get_property $object is_hierarchical]} {
          foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $object]] -filter "direction == input"] {
            if {![::trunk_get_property $pin is_hierarchical]} {
              search_ready $pin
              return [::trunk_get_property $pin $property]
            }
          }
          error "no leaf pin behind [get_full_name $object]"
        }
        ::trunk_get_property $object $property
      }
      progress constraints
      read_constraints constraints/helenium.$mode.sdc
      rename get_property {}
      rename ::trunk_get_property get_property

      progress "flop arrivals"
      set arrivals [flop_arrivals]
      progress "trunk and taps"

      # trunk buffers and taps, by the names that the layout step found
      set trunk_in [open $trunk_file]
      set trunk_lines [split [string trim [read $trunk_in]] \n]
      close $trunk_in
      foreach line $trunk_lines {
        switch [lindex $line 0] {
          buffer {
            lassign $line - name cell
            set pin [get_pins -quiet $name/Y]
            if {$pin eq "" || [get_property [get_cells $name] ref_name] ne $cell} {
              problem "trunk buffer $name ($cell) is not in the netlist"
              continue
            }
            result buffer $name [ps [get_property $pin arrival_max_rise]]
          }
          tap {
            lassign $line - name kind
            if {$kind eq "partition"} {
              # the leaf pins on the partition's clock net, behind its pin
              set leaves {}
              foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk] -filter "direction == input"] {
                if {![get_property $pin is_hierarchical]} {
                  lappend leaves [get_property $pin arrival_max_rise]
                }
              }
              if {[llength $leaves] == 0} {
                problem "no leaf pin behind $name/clk"
                continue
              }
              result tap $name [ps [tcl::mathfunc::max {*}$leaves]]
            } else {
              set pin [get_pins -quiet $name/CLK]
              if {$pin eq ""} {
                problem "regional gate $name is not in the netlist"
                continue
              }
              result tap $name [ps [get_property $pin arrival_max_rise]]
            }
          }
        }
      }

      # flops of the core clock by region, and each link tree in func
      set regions [dict create]
      if {![dict exists $arrivals clk]} {
        error "no flop on clk"
      }
      foreach {pin arrival} [dict get $arrivals clk] {
        set region top
        if {[regexp {^([^/]+)/} $pin -> name] && $name in $partitions} {
          set region $name
        }
        dict lappend regions $region $pin $arrival
      }
      result group block {*}[spread [dict get $arrivals clk]]
      foreach region [concat top $partitions] {
        if {![dict exists $regions $region]} {
          problem "no flop of $region on clk"
          continue
        }
        result group $region {*}[spread [dict get $regions $region]]
      }
      if {$mode eq "func"} {
        foreach name $partitions {
          set link p[string index $name end]_lnk_clk
          if {![dict exists $arrivals $link]} {
            problem "no flop on $link"
            continue
          }
          set pairs {}
          foreach {pin arrival} [dict get $arrivals $link] {
            if {![string match $name/* $pin]} {
              problem "$pin outside $name is on $link"
            }
            lappend pairs $pin $arrival
          }
          result link $name $link {*}[spread $pairs]
        }
        if {[dict exists $arrivals cfg_clk]} {
          result group cfg_clk {*}[spread [dict get $arrivals cfg_clk]]
        }
      }
      write_results $result_name
    }

    summary {
      # every figure beside its limit, for each mode and corner
      set columns {func_slow shift_slow func_fast shift_fast}
      set figures [dict create]
      foreach name [concat trunk [lmap column $columns {string cat partition_$column}] [lmap column $columns {string cat flat_$column}]] {
        if {![file readable $out/$name.txt]} {
          problem "$name: no results"
          continue
        }
        set in [open $out/$name.txt]
        foreach line [split [string trim [read $in]] \n] {
          if {[lindex $line 0] eq "problem"} {
            problem "$name: [lindex $line 1]"
          }
          dict lappend figures $name $line
        }
        close $in
      }

      proc lines_of {figures name kind} {
        if {![dict exists $figures $name]} {
          return {}
        }
        lsearch -all -inline -index 0 [dict get $figures $name] $kind
      }
      proc value_of {figures name kind key index} {
        foreach line [lines_of $figures $name $kind] {
          if {[lindex $line 1] eq $key} {
            return [lindex $line $index]
          }
        }
        return none
      }

      set report {}
      proc table_row {label values {limit ""} {sense max}} {
        upvar report report
        set verdict ""
        if {$limit ne ""} {
          set verdict pass
          foreach value $values column {func_slow shift_slow func_fast shift_fast} {
            if {$value eq "-"} {
              continue
            }
            if {$value eq "none" || $value eq ""} {
              problem "$label at $column: not measured"
              set verdict FAIL
            } elseif {($sense eq "max" && $value > $limit) || ($sense eq "min" && $value < $limit)} {
              problem "$label at $column: $value ps, limit $limit ps"
              set verdict FAIL
            }
          }
        }
        lappend report [format "%-40s %9s %9s %9s %9s %7s  %s" $label {*}$values $limit $verdict]
      }
      set heading [format "%-40s %9s %9s %9s %9s %7s  %s" "" "SS func" "SS shift" "FF func" "FF shift" limit verdict]

      # trunk buffers by their arrival at SS in func
      set buffers [lines_of $figures trunk buffer]
      set order {}
      foreach line $buffers {
        lappend order [list [lindex $line 1] [value_of $figures flat_func_slow buffer [lindex $line 1] 2]]
      }
      lappend report "core trunk, arrival at each buffer output, ps"
      lappend report [format "%-26s %-20s %8s %8s %6s %9s %9s %9s %9s  %s" buffer cell "x, um" "y, um" fanout "SS func" "SS shift" "FF func" "FF shift" feeds]
      foreach pair [lsort -real -index 1 [lmap pair $order {expr {[lindex $pair 1] eq "none" ? [list [lindex $pair 0] 1e30] : $pair}}]] {
        set name [lindex $pair 0]
        set line [lsearch -inline -index 1 $buffers $name]
        lassign $line - - cell x y fanout feeds
        set values [lmap column $columns {value_of $figures flat_$column buffer $name 2}]
        foreach value $values column $columns {
          if {$value eq "none"} {
            problem "trunk buffer $name at $column: not measured"
          }
        }
        lappend report [format "%-26s %-20s %8s %8s %6s %9s %9s %9s %9s  %s" $name $cell $x $y $fanout {*}$values [join $feeds ", "]]
      }
      if {[llength $buffers] == 0} {
        problem "no trunk buffers"
      }

      # taps
      lappend report "" "taps, arrival at the partition clock pin or the gate clock pin, ps"
      lappend report [format "%-40s %9s %9s %9s %9s %7s  %s" tap "SS func" "SS shift" "FF func" "FF shift" "" "x, y um"]
      set partition_taps {}
      foreach line [lines_of $figures trunk tap] {
        lassign $line - name kind x y
        set values [lmap column $columns {value_of $figures flat_$column tap $name 2}]
        if {$kind eq "partition"} {
          lappend partition_taps $values
          set label "$name/clk"
        } else {
          set label "$name/CLK"
        }
        foreach value $values column $columns {
          if {$value eq "none"} {
            problem "tap $label at $column: not measured"
          }
        }
        lappend report [format "%-40s %9s %9s %9s %9s %7s  %s" $label {*}$values "" "$x, $y"]
      }
      set spreads {}
      foreach index {0 1 2 3} {
        set values [lmap taps $partition_taps {lindex $taps $index}]
        if {[llength $partition_taps] != 4 || "none" in $values} {
          lappend spreads none
        } else {
          lappend spreads [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        }
      }
      lappend report $heading
      table_row "partition tap spread" $spreads [dict get $limits tap_spread]

      # the partition alone, from its own pins
      lappend report "" "partition alone, from its clock pins, ps" $heading
      set count [lmap column $columns {value_of $figures partition_$column own clk 2}]
      set earliest [lmap column $columns {value_of $figures partition_$column own clk 3}]
      set latest [lmap column $columns {value_of $figures partition_$column own clk 4}]
      table_row "clk flops" $count
      table_row "clk insertion delay, earliest" $earliest
      table_row "clk insertion delay, latest" $latest
      table_row "clk skew" [lmap low $earliest high $latest {expr {"none" in [list $low $high] ? "none" : [ps [expr {$high - $low}]]}}] [dict get $limits partition_skew]
      set earliest [lmap column $columns {expr {[string match func* $column] ? [value_of $figures partition_$column own lnk_clk 3] : "-"}}]
      set latest [lmap column $columns {expr {[string match func* $column] ? [value_of $figures partition_$column own lnk_clk 4] : "-"}}]
      table_row "lnk_clk latency, latest" $latest [dict get $limits link_latency]
      table_row "lnk_clk skew" [lmap low $earliest high $latest {expr {$low eq "-" ? "-" : ("none" in [list $low $high] ? "none" : [ps [expr {$high - $low}]])}}] [dict get $limits link_skew]

      # the block, flat
      lappend report "" "block, flat, from the clk pin to every flop on clk, ps" $heading
      set partition_names [lmap line [lines_of $figures trunk tap] {expr {[lindex $line 2] eq "partition" ? [lindex $line 1] : [continue]}}]
      foreach group [concat block top $partition_names] {
        set earliest [lmap column $columns {value_of $figures flat_$column group $group 3}]
        set latest [lmap column $columns {value_of $figures flat_$column group $group 4}]
        set skews [lmap low $earliest high $latest {expr {"none" in [list $low $high] ? "none" : [ps [expr {$high - $low}]]}}]
        if {$group eq "block"} {
          table_row "flops" [lmap column $columns {value_of $figures flat_$column group $group 2}]
          table_row "latency, earliest" $earliest
          table_row "latency, latest" $latest [dict get $limits pin_to_flop]
          table_row "skew" $skews [dict get $limits block_skew]
        } elseif {$group eq "top"} {
          table_row "top's own flops, skew" $skews
        } else {
          table_row "$group flops in place, skew" $skews [dict get $limits partition_skew]
        }
      }
      set latest_pins {}
      foreach column $columns {
        lappend latest_pins "  $column: [value_of $figures flat_$column group block 5] earliest, [value_of $figures flat_$column group block 6] latest"
      }
      lappend report "earliest and latest flop" {*}$latest_pins

      # link trees
      lappend report "" "link trees, flat, from each link clock pin to its flops, ps" $heading
      foreach name $partition_names {
        set link [value_of $figures flat_func_slow link $name 2]
        set earliest [lmap column $columns {expr {[string match func* $column] ? [value_of $figures flat_$column link $name 4] : "-"}}]
        set latest [lmap column $columns {expr {[string match func* $column] ? [value_of $figures flat_$column link $name 5] : "-"}}]
        table_row "$link latency, latest" $latest [dict get $limits link_latency]
        table_row "$link skew" [lmap low $earliest high $latest {expr {$low eq "-" ? "-" : ("none" in [list $low $high] ? "none" : [ps [expr {$high - $low}]])}}] [dict get $limits link_skew]
      }

      file mkdir $out
      set file [open $out/trunk_plan.txt w]
      puts $file "trunk plan of helenium from $inputs, [setting TRUNK_SOURCE {scripts and constraints of unknown commit}]"
      puts $file ""
      puts $file [join $report \n]
      puts $file ""
      foreach text $problems {
        puts $file "FAIL $text"
      }
      puts $file [expr {[llength $problems] ? "trunk plan: FAIL" : "trunk plan: PASS"}]
      close $file
      puts [join $report \n]
      puts [expr {[llength $problems] ? "trunk plan: FAIL" : "trunk plan: PASS"}]
    }
  }

} message]} {
  problem $message
  write_results $result_name
  exit 1
}
exit [expr {[llength $problems] > 0}]
