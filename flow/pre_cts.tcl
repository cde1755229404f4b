# clock nets are routed on M4 and M5, so they are estimated on M5
set_wire_rc -clock -layer M5

# Register-file clock pins leave the tree while it is built. The builder
# would put them on a macro tree of their own, clocked well before the
# flops, and hold repair then runs out of buffers.
set ::held_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::held_macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::report "Clock tree: [llength $::held_macro_clocks] register-file clock pins held off the tree"

# Partition clock pins leave the tree too: they hang on a trunk of their
# own after the tree is built, so that their taps stay balanced.
set ::held_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "helenium_port"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::held_partition_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
