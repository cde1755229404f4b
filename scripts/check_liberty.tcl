set path $::env(LIBERTY_FILE)
set cell_name $::env(LIBERTY_CELL)
set expected [lsort $::env(LIBERTY_CLOCKS)]

if {[catch {read_liberty $path} message]} {
  puts "FAIL  $path does not read back: $message"
  exit 1
}
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  puts "FAIL  $path holds [llength $cells] cells named $cell_name"
  exit 1
}

set cell [get_full_name $cells]
set clocks [lsort [lmap pin [get_lib_pins -quiet -filter "is_clock == 1" $cell/*] {get_name $pin}]]
if {$clocks ne $expected} {
  puts "FAIL  $path clock pins {$clocks}, expected {$expected}"
  exit 1
}
puts "ok    $path reads back, clock pins $clocks"
