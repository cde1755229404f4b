# usage: LAYOUT=<build folder> [ENDPOINTS="pin ..."] [PATHS=n] openroad -no_splash -exit scripts/path_places.tcl
set layout $::env(LAYOUT)
set signoff $layout/signoff/helenium
suppress_message STA 1212

# libraries and layout as sign-off timed them
set sta_script [open $signoff/timing/func/SS/sta.tcl]
regexp -line {^set ::so::libs (.*)$} [read $sta_script] -> library_list
close $sta_script
foreach library [subst $library_list] {
  if {![file exists $library]} {
    regsub {^.*/build/} $library $layout/ library
  }
  read_liberty $library
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/SS.spef

# the port budgets count from the measured tree, so the tree is declared built
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/helenium.func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

# the constraints ask for arrivals, after which only a fresh read reaches every net
read_spef $signoff/parasitics/SS.spef

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc place {pin_name} {
  global micron
  if {[string first / $pin_name] < 0} {
    set terminal [sta::sta_to_db_port [get_ports $pin_name]]
  } else {
    lassign [sta::sta_to_db_pin [get_pins $pin_name]] terminal
  }
  set box [$terminal getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set endpoints $::env(ENDPOINTS)
} else {
  set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
  set endpoints {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {[llength $endpoints] < $count} {
      lappend endpoints [get_full_name [$path_end pin]]
    }
  }
}

puts "layout\t$layout"
report_worst_slack -max -digits 1
foreach endpoint $endpoints {
  sta::redirect_string_begin
  set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  report_checks -path_delay max -to $target -format full -fields {input_pin fanout} -digits 1
  set text [sta::redirect_string_end]

  # data path only: from the launching register's output to the endpoint
  set lines [split $text \n]
  set start [lsearch -regexp $lines {^Startpoint:}]
  set slack_line [lsearch -regexp -inline $lines {slack}]
  puts ""
  puts "endpoint\t$endpoint\tslack\t[lindex $slack_line 0]"
  puts "  [lindex $lines $start]"
  set place_before ""
  set launched 0
  set cell_delay 0.0
  set wire_delay 0.0
  set travel 0.0
  foreach line $lines {
    if {[regexp {data arrival time} $line]} break
    if {![regexp {^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin cell]} continue
    if {!$launched && ([regexp {/(Q|QN)$} $pin] || $cell eq "in" || $cell eq "helenium_port" && ![regexp {/clk$} $pin])} {
      set launched 1
    }
    lassign [place $pin] x y
    set step ""
    if {$launched && $place_before ne ""} {
      set step [format %.1f [expr {abs($x - [lindex $place_before 0]) + abs($y - [lindex $place_before 1])}]]
      if {[string first / $pin] >= 0 && [sta::pin_direction [get_pins $pin]] eq "input"} {
        set wire_delay [expr {$wire_delay + $delay}]
        set travel [expr {$travel + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $delay}]
      }
    }
    if {$launched} {
      puts [format "  %7s %7s %6s um  %6.1f %6.1f  %s (%s)" $delay $time $step $x $y $pin $cell]
      set place_before [list $x $y]
    }
  }
  puts [format "  cells %.1f ps, wires %.1f ps over %.0f um" $cell_delay $wire_delay $travel]
  set printed {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {clock reconvergence pessimism|library setup|data required time|data arrival time} $line]
        && [lsearch -exact $printed $line] < 0} {
      puts "  $line"
      lappend printed $line
    }
  }
}
