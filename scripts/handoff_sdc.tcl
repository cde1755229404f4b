suppress_message STA 1212

# The clock gate's fall arc carries a condition on ENA and SE, which disables
# the gate's clock arc once scan_en is held in shift. The sequential
# libraries are read from a copy without it, so that the gated registers
# count towards the mean clock arrival as they do in sign-off.
set conditions 0
foreach lib $::env(VIEW_LIBS) {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set in [open $lib]
  set text [read $in]
  close $in
  incr conditions [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set out [file tempfile copy /tmp/handoff_seq.lib]
  puts -nonewline $out $text
  close $out
  read_liberty $copy
  file delete $copy
}
if {$conditions == 0} {
  puts "Error: no clock gate condition found in the sequential libraries"
  exit 1
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)

# the latency that the neighbours balance to, for the integration notes
foreach clock [all_clocks] {
  puts [format "mean clock arrival %s: %.1f ps" [get_name $clock] [mean_clock_arrival $clock]]
}
foreach pin [get_pins -quiet {u_port*/clk u_port*/lnk_clk}] {
  puts [format "clock arrival at %s: %.1f to %.1f ps" [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
