/if (rst_cfg) begin/,/end else begin/{
  /write_response <= 1'b0;/d
}
