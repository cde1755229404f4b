# A port that only meets partition pins keeps no buffer at the top. The
# partition buffers it just inside its own edge, while the top has no rows
# near those pins and would pull the buffer tens of microns away.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster helenium_port]

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

# the net on the buffer's other side, when it meets partition pins alone
proc partition_side {buffer port_net partition} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && $net ne "NULL" && $net ne $port_net} {
      set far $net
    }
  }
  if {![info exists far] || [llength [$far getBTerms]]} {
    return 0
  }
  set count 0
  foreach iterm [$far getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} {
      continue
    }
    if {[$inst getMaster] ne $partition} {
      return 0
    }
    incr count
  }
  expr {$count > 0}
}

set removed [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[is_buffer $buffer] && [partition_side $buffer $net $partition]} {
      dict set removed [$buffer getName] 1
    }
  }
}
if {[dict size $removed]} {
  remove_buffers {*}[dict keys $removed]
}
utl::report "Port buffers: [dict size $removed] removed before ports that only meet partition pins"
