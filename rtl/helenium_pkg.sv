package helenium_pkg;

  // outstanding entries, 64 to 128; 96 brings the placed block nearest
  // to its planned size
  localparam int ENTRIES = 96;

endpackage
