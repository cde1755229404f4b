# moves a top placed with the band along the south edge to the stacked
# floorplan of the band trials, with u_port0 and u_port1 where release 1.1
# had them, the band between u_port1 and u_port2 and the partitions below
# it turned MX, and the link pins of every partition with it (those of
# u_port0 and u_port1 by whole M4 tracks)
# Cells in the band's new keep-out go where the band was, so that the
# keep-out rule still holds. The result is no legal placement.
BEGIN {
  band_y = 170592
  shift = 4320 - band_y
  split("25002 57672 90504 123336", band_x, " ")
}
/^COMPONENTS/ {
  in_components = 1
}
/^END COMPONENTS/ {
  in_components = 0
}
/^PINS/ {
  in_pins = 1
}
/^END PINS/ {
  in_pins = 0
}
in_components && $2 == "u_port0" {
  sub(/\( [0-9]+ [0-9]+ \) N/, "( 55944 301320 ) N")
}
in_components && $2 == "u_port1" {
  sub(/\( [0-9]+ [0-9]+ \) N/, "( 55944 218160 ) N")
}
in_components && $2 == "u_port2" {
  sub(/\( [0-9]+ [0-9]+ \) N/, "( 55944 85320 ) FS")
}
in_components && $2 == "u_port3" {
  sub(/\( [0-9]+ [0-9]+ \) N/, "( 55944 2160 ) FS")
}
in_components && $2 ~ /^u_databuf\.u_ram[0-3]\.u_macro$/ {
  match($0, /\( [0-9]+ /)
  x = substr($0, RSTART + 2, RLENGTH - 3)
  sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " band_y " )")
}
in_components && /\+ (PLACED|FIXED) \(/ && $3 !~ /^(helenium_port|fakeregfile_)/ {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
  for (macro in band_x) {
    if (place[1] > band_x[macro] - 5000 && place[1] < band_x[macro] + 10360 \
        && place[2] > band_y - 2270 && place[2] < band_y + 35600) {
      sub(/\( [0-9]+ [0-9]+ \)/, "( " place[1] " " place[2] + shift " )")
    }
  }
}
in_pins && /^ *- / {
  port = substr($2, 1, 3)
}
in_pins && /\+ PLACED \(/ && (port == "p0_" || port == "p1_") {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
  y = port == "p0_" ? place[2] + 3264 : place[2] + 2160
  sub(/\( [0-9]+ [0-9]+ \)/, "( " place[1] " " y " )")
}
in_pins && /\+ PLACED \(/ && (port == "p2_" || port == "p3_") {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
  y = port == "p2_" ? 290568 - place[2] : place[2] - 49680
  sub(/\( [0-9]+ [0-9]+ \)/, "( " place[1] " " y " )")
}
{
  print
}
