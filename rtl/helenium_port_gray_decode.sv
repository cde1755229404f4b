module helenium_port_gray_decode (
  input  logic [3:0] gray,
  output logic [3:0] binary
);

  assign binary[3] = gray[3];
  assign binary[2] = binary[3] ^ gray[2];
  assign binary[1] = binary[2] ^ gray[1];
  assign binary[0] = binary[1] ^ gray[0];

endmodule
