source $::env(PROJECT_DIR)/flow/scan.tcl

# every flop but the synchronizers becomes its scan twin; the scan input is
# looped back from the flop's own output until the chains are stitched
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set synchronizers [find_synchronizers]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "" || [dict exists $synchronizers [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {[dict exists $pins QN]} {
    [$inst findITerm SI] connect [dict get $pins QN]
  } else {
    [$inst findITerm SI] connect [dict get $pins D]
  }
  incr swapped
}
utl::report "Scan swap: $swapped flops, [dict size $synchronizers] synchronizer flops kept plain"
