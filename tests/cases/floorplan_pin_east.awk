# moves the west pin snp_valid to the east edge of the die
/^DIEAREA/ {
  east = $7 - 42
}
/^PINS/ {
  in_pins = 1
}
/^END PINS/ {
  in_pins = 0
}
in_pins && /^ *- / {
  moving = ($2 == "snp_valid")
}
in_pins && moving && /\+ PLACED \(/ {
  sub(/\( [-0-9]+ /, "( " east " ")
}
{
  print
}
