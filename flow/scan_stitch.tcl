set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cell that starts a flop's clock tree: the clock net is followed back
# through buffers, inverters and clock gates to a port or to a mux.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by the chain of their clock tree
set chain_of_root [dict create {*}$::env(SCAN_CHAINS)]
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set chain ""
  dict for {pattern index} $chain_of_root {
    if {[string match $pattern $root]} {
      set chain $index
      break
    }
  }
  if {$chain eq ""} {
    utl::error FLW 910 "scan flop [$inst getName] is clocked from '$root', which no chain takes"
  }
  dict lappend members $chain $inst
}

# Each chain leaves its scan_in pin through the flops above the pin, in
# columns from west to east, and comes back below it from east to west to
# its scan_out pin. Within a column the order snakes up and down.
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set listing [open $::env(SCAN_CHAIN_LIST) w]
dict for {chain flops} $members {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 911 "chain $chain has no scan_in or scan_out port"
  }
  lassign [$input getFirstPinLocation] pin_x pin_y

  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {$x / $column_width}]
    if {$y >= $pin_y} {
      set half 0
      set rank $column
      set up [expr {$column % 2 == 0}]
    } else {
      set half 1
      set rank [expr {-$column}]
      set up [expr {$column % 2 != 0}]
    }
    lappend keyed [list $half $rank [expr {$up ? $y : -$y}] $inst]
  }
  set ordered [lmap item [lsort -command {apply {{a b} {
    foreach index {0 1 2} {
      set difference [expr {[lindex $a $index] - [lindex $b $index]}]
      if {$difference != 0} {
        return [expr {$difference < 0 ? -1 : 1}]
      }
    }
    return 0
  }}} $keyed] {lindex $item 3}]

  # scan_in to the first flop, each flop's QN to the next SI
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }
  set previous $input_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $qn connect $previous
    }
  }

  # the last QN to scan_out, in place of the tie cell that the RTL left there
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  # The chain's last QN may also feed logic. The port then gets a buffer of
  # its own, so that the neighbour's load and the port budget stay off it.
  set logic_loads 0
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      incr logic_loads
    }
  }
  if {$logic_loads} {
    set last [lindex $ordered end]
    lassign [$last getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    [$buffer findITerm Y] connect $previous
    global_connect
  }
  $output connect $previous

  puts $listing "chain $chain [llength $ordered]"
  foreach inst $ordered {
    puts $listing "  [$inst getName]"
  }
  utl::report "Scan chain $chain: [llength $ordered] flops"
}
close $listing
