foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# limits of the specification, in ps
set limits {
  core_latency 600
  block_skew 100
  partition_skew 80
  tap_spread 25
  link_latency 350
  link_skew 80
  gated_share 0.85
}

# whether a flop's clock passes a regional gate on its way from the root
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Registers whose output makes a generated clock, found by walking back
# from the clock's source through a few cells of logic. Such a register is
# a point of the clock's tree, not a sink, so its own arrival is reported
# apart from the flops.
proc clock_generators {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set pin_name [get_full_name $source]
      if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} {
        continue
      }
      set pending [list [list [$block findInst $inst_name] 0]]
      while {[llength $pending]} {
        lassign [lindex $pending 0] inst depth
        set pending [lrange $pending 1 end]
        if {$inst eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend found [$inst getName]
          continue
        }
        if {$depth >= 3} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
          }
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend pending [list [$driver getInst] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set generators [clock_generators]

# late arrival of the rising edge at each flop, by clock
set latencies [dict create]
set gated [dict create]
set generator_rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getName] in $generators} {
    lappend generator_rows [list [$inst getName] [get_property $pin arrival_max_rise]]
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend latencies $clock [get_property $pin arrival_max_rise]
  if {[behind_gate $inst]} {
    dict incr gated $clock
  }
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set rows {}
set failures 0
proc row {name value limit {sense max}} {
  global rows failures
  if {$limit eq ""} {
    set verdict ""
  } elseif {($sense eq "max" && $value <= $limit) || ($sense eq "min" && $value >= $limit)} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  lappend rows [format "%-44s %10s %8s  %s" $name $value $limit $verdict]
}

set core_count [llength [dict get $latencies clk]]
set core_gated [expr {[dict exists $gated clk] ? [dict get $gated clk] : 0}]
lassign [spread [dict get $latencies clk]] core_min core_max

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "helenium_port"} {
    lappend partitions [$inst getName]
  }
}

if {![llength $partitions]} {
  # partition: its own trees from its clock pins
  row "clk flops" $core_count ""
  row "clk latency from the pin, ps" [format %.1f $core_max] [dict get $limits core_latency]
  row "clk earliest flop, ps" [format %.1f $core_min] ""
  row "clk skew within the partition, ps" [format %.1f [expr {$core_max - $core_min}]] [dict get $limits partition_skew]
  row "clk flops behind the regional gate" $core_gated ""
  row "clk share behind the regional gate" [format %.3f [expr {double($core_gated) / $core_count}]] [dict get $limits gated_share] min
  lassign [spread [dict get $latencies lnk_clk]] link_min link_max
  row "lnk_clk flops" [llength [dict get $latencies lnk_clk]] ""
  row "lnk_clk latency from the pin, ps" [format %.1f $link_max] [dict get $limits link_latency]
  row "lnk_clk skew, ps" [format %.1f [expr {$link_max - $link_min}]] [dict get $limits link_skew]
} else {
  # top: its own flops, the partition taps and, through the partition's own
  # report, the flops inside each partition
  set port_report [open $::env(PORT_CLOCK_REPORT)]
  set port_text [read $port_report]
  close $port_report
  foreach {key pattern} {
    port_count {clk flops\s+(\S+)}
    port_max {clk latency from the pin, ps\s+(\S+)}
    port_min {clk earliest flop, ps\s+(\S+)}
    port_gated {clk flops behind the regional gate\s+(\S+)}
  } {
    if {![regexp $pattern $port_text -> $key]} {
      error "the partition's clock report has no line for $key"
    }
  }

  set taps {}
  set block_min $core_min
  set block_max $core_max
  foreach name [lsort $partitions] {
    set tap [get_property [get_pins $name/clk] arrival_max_rise]
    lappend taps $tap
    row "$name tap latency, ps" [format %.1f $tap] ""
    set block_min [expr {min($block_min, $tap + $port_min)}]
    set block_max [expr {max($block_max, $tap + $port_max)}]
  }
  lassign [spread $taps] tap_min tap_max
  row "partition tap spread, ps" [format %.1f [expr {$tap_max - $tap_min}]] [dict get $limits tap_spread]
  row "top clk flops" $core_count ""
  row "top clk latency, ps" [format %.1f $core_max] [dict get $limits core_latency]
  row "top clk skew, ps" [format %.1f [expr {$core_max - $core_min}]] ""
  row "block clk latency, ps" [format %.1f $block_max] [dict get $limits core_latency]
  row "block clk skew, ps" [format %.1f [expr {$block_max - $block_min}]] [dict get $limits block_skew]
  set count [expr {$core_count + [llength $partitions] * $port_count}]
  set behind [expr {$core_gated + [llength $partitions] * $port_gated}]
  row "block clk flops behind a regional gate" "$behind/$count" ""
  row "block clk share behind a regional gate" [format %.3f [expr {double($behind) / $count}]] [dict get $limits gated_share] min
  # the configuration registers hang on the same pin behind the divider,
  # so they count into the block's latency and skew
  if {![dict exists $latencies cfg_clk]} {
    error "the top has no flop on cfg_clk"
  }
  foreach generator $generator_rows {
    lassign $generator name arrival
    row "$name, clock generator, ps" [format %.1f $arrival] [dict get $limits core_latency]
  }
  lassign [spread [dict get $latencies cfg_clk]] cfg_min cfg_max
  row "cfg_clk flops" [llength [dict get $latencies cfg_clk]] ""
  row "cfg_clk latency, ps" [format %.1f $cfg_max] [dict get $limits core_latency]
  row "cfg_clk earliest flop, ps" [format %.1f $cfg_min] ""
  row "cfg_clk skew, ps" [format %.1f [expr {$cfg_max - $cfg_min}]] ""
  set all_min [expr {min($block_min, $cfg_min)}]
  set all_max [expr {max($block_max, $cfg_max)}]
  row "block latency, clk and cfg_clk flops, ps" [format %.1f $all_max] [dict get $limits core_latency]
  row "block skew, clk and cfg_clk flops, ps" [format %.1f [expr {$all_max - $all_min}]] [dict get $limits block_skew]
}

# the enable of every regional gate, setup and hold at its clock pin
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/ENA]
  row "[$inst getName] enable setup slack, ps" [format %.1f [get_property $pin slack_max]] 0 min
  row "[$inst getName] enable hold slack, ps" [format %.1f [get_property $pin slack_min]] 0 min
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [format "%-44s %10s %8s  %s" figure value limit verdict]
foreach line $rows {
  puts $file $line
}
puts $file [expr {$failures ? "clock report: FAIL, $failures figures miss" : "clock report: PASS"}]
close $file
puts [join $rows \n]
