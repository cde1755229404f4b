# scan twin of a plain rising-edge flop, or an empty string
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The synchronizer wrappers name their two flops stage1 and stage2. These
# stay plain flops, so that no scan chain runs through a crossing.
proc find_synchronizers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {\.stage[12]\M} [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}
