suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The fabric's port delays count from a configuration register, and OpenSTA
# can't replace an input delay that has a reference pin. They are left out of
# a copy of the constraints and set again below from the axi_clk pin.
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
set dropped [regsub -all -line {^set_(input|output)_delay .*\$axi_(inputs|outputs)\s*$} $text {} text]
if {$dropped != 4} {
  puts "Error: $::env(VIEW_SDC) sets the AXI4-Lite port delays in $dropped lines, not 4"
  exit 1
}

# The driving cell is left out as in the timing models, because its delay
# would count into every input figure and into the insertion from clk.
regsub -all -line {^set_driving_cell .*$} $text {} text
set out [file tempfile copy /tmp/axi_timing.sdc]
puts -nonewline $out $text
close $out
set ::clock_tree_built 1
read_sdc $copy
file delete $copy

# forwarded clock
set forwarded {}
foreach clock [all_clocks] {
  if {"axi_clk" in [lmap source [$clock sources] {get_full_name $source}] && [$clock is_generated]} {
    set forwarded $clock
  }
}
if {$forwarded eq ""} {
  puts "Error: no generated clock is defined at the axi_clk pin"
  exit 1
}
set clock_pin [sta::get_port_pin [get_ports axi_clk]]
set insertion_min [get_property $clock_pin arrival_min_rise]
set insertion_max [get_property $clock_pin arrival_max_rise]
set period [get_property $forwarded period]
if {!($insertion_min > 0 && $insertion_max < $period)} {
  puts "Error: the clock from clk does not reach the axi_clk pin"
  exit 1
}

# figures at the pins, without margins
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The clock is propagated, so a delay against it counts from its edge at the
# axi_clk pin, with the block's insertion from clk inside.
set inputs [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_input_delay -clock $forwarded 0 $inputs
set_output_delay -clock $forwarded 0 $outputs

# ports that sign-off lists as unread or constant
set in [open $::env(SIGNOFF_CONFIG)]
set config [read $in]
close $in
set unused {}
foreach {match names} [regexp -all -inline {what = "(?:unread_input|constant_output)"\s*\nnames = \[([^\n]*)\]} $config] {
  foreach {match name} [regexp -all -inline {"([^"]+)"} $names] {
    lappend unused $name
  }
}

proc worst_slack {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {get_property $end slack}]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# A bus keeps its worst bit: the longest setup and hold, the shortest and
# the longest delay to an output.
proc keep {bus figure value bit} {
  upvar #0 figures figures
  if {[dict exists $figures $bus $figure]} {
    set held [lindex [dict get $figures $bus $figure] 0]
    if {$figure eq "min" ? $value >= $held : $value <= $held} {
      return
    }
  }
  dict set figures $bus $figure [list $value $bit]
}

set figures {}
set buses {}
set skipped {}
set missing {}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  regexp {^([^\[]+)(\[\d+\])?$} $name match bus bit
  dict lappend buses $bus $name
  if {[get_property $port direction] eq "input"} {
    set setup [worst_slack max -from $port]
    set hold [worst_slack min -from $port]
  } else {
    set setup [worst_slack max -to $port]
    set hold [worst_slack min -to $port]
  }
  if {$setup eq "" || $hold eq "" || ![string is double $setup] || ![string is double $hold]} {
    if {$name ni $unused && $bus ni $unused} {
      lappend missing $name
    }
    dict lappend skipped $bus $name
    continue
  }
  if {[get_property $port direction] eq "input"} {
    keep $bus setup [expr {$period - $setup}] $bit
    keep $bus hold [expr {-$hold}] $bit
  } else {
    keep $bus min $hold $bit
    keep $bus max [expr {$period - $setup}] $bit
  }
}
if {[llength $missing]} {
  puts "Error: no timed path at [llength $missing] AXI4-Lite ports that sign-off does not list as unused: [join $missing {, }]"
  exit 1
}

# table
set out [open $::env(VIEW_OUT) w]
puts $out "# AXI4-Lite ports of helenium against the rising edge at the axi_clk pin, in ps"
puts $out "# layout $::env(VIEW_ODB)"
puts $out "# parasitics $::env(VIEW_SPEF)"
puts $out "# corner $::env(VIEW_CORNER), constraints $::env(VIEW_SDC) with their loads and derates,"
puts $out "# ideal edges at the inputs, the AXI4-Lite port delays taken from axi_clk and no clock uncertainty"
puts $out "# setup and hold: the time before and after the edge during which an input must be stable"
puts $out "# min and max: the clock to output delay from the edge"
puts $out "# unused: listed in $::env(SIGNOFF_CONFIG) as an unread input or a constant output"
puts $out ""
puts $out [format "%-16s %8s %8s" "clk to axi_clk" min max]
puts $out [format "%-16s %8.1f %8.1f" rise $insertion_min $insertion_max]
puts $out ""
puts $out [format "%-12s %-4s %5s %5s %8s %8s %8s %8s  %s" port dir bits timed setup hold min max "worst bits"]
dict for {bus names} $buses {
  set direction [get_property [get_ports [lindex $names 0]] direction]
  set direction [expr {$direction eq "input" ? "in" : "out"}]
  set timed [expr {[llength $names] - ([dict exists $skipped $bus] ? [llength [dict get $skipped $bus]] : 0)}]
  set row [list $bus $direction [llength $names] $timed]
  set worst {}
  foreach figure {setup hold min max} {
    if {[dict exists $figures $bus $figure]} {
      lassign [dict get $figures $bus $figure] value bit
      lappend row [format %.1f $value]
      if {$bit ne ""} {
        lappend worst "$figure $bit"
      }
    } else {
      lappend row -
    }
  }
  if {$timed == 0} {
    lappend worst "unused"
  } elseif {$timed < [llength $names]} {
    lappend worst "[expr {[llength $names] - $timed}] bits unused"
  }
  puts $out [format "%-12s %-4s %5s %5s %8s %8s %8s %8s  %s" {*}$row [join $worst ", "]]
}
close $out
puts "wrote $::env(VIEW_OUT)"
