# lifts the band's middle register file from its M4 tracks onto the next
# 0.27 um row, which widens the channel above u_port2 from 11.992 to 12.04 um
/^ROW / && (row_y == "" || $5 < row_y) {
  row_y = $5
}
$2 == "u_databuf.u_ram2.u_macro" && /\+ FIXED \(/ {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
  rows = int((place[2] - row_y + 269) / 270)
  sub(/\( [0-9]+ [0-9]+ \)/, "( " place[1] " " row_y + rows * 270 " )")
}
{
  print
}
