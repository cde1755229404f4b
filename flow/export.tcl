read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {$::env(VERILOG_FILE) ne ""} {
  write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
}
