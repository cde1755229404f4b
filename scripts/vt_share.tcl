foreach name {VT_DEF VT_LEFS VT_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "MISS  inputs  $name is not set"
    exit 1
  }
}
foreach lef $::env(VT_LEFS) {
  read_lef $lef
}
read_def $::env(VT_DEF)

# logic cells by threshold flavour; fill, taps and decaps are left out
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
if {$total == 0} {
  puts "MISS  cells   no logic cell in $::env(VT_DEF)"
  exit 1
}
if {$other > 0} {
  puts "MISS  cells   $other cells of no known flavour"
  exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
set text [format "%d cells: LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.0f%%)" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $::env(VT_LIMIT)}]]
if {$share > $::env(VT_LIMIT)} {
  puts "MISS  slvt    $text"
  exit 1
}
puts "ok    slvt    $text"
