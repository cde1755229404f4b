/if (rst_cfg) begin/,/end else begin/{
  /axi_bvalid <= 1'b0;/d
}
