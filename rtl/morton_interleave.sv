// Morton interleave of three quantized axes, x in the top bit of each triple
module morton_interleave (
  input  logic        key63,
  input  logic [20:0] qx,
  input  logic [20:0] qy,
  input  logic [20:0] qz,
  output logic [63:0] key
);

  // Bits 10 and up exist only for 63-bit keys.
  always_comb begin
    key = '0;
    for (int i = 0; i < 21; i++) begin
      key[3*i+2] = qx[i] & (key63 | (i < 10));
      key[3*i+1] = qy[i] & (key63 | (i < 10));
      key[3*i] = qz[i] & (key63 | (i < 10));
    end
  end

endmodule
