// Load entry builder: position = index, primitive ID = index + ID base
module key_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] key,
  input  logic [11:0] index,
  input  logic [31:0] id_base,
  output logic        load_valid,
  output logic [1:0]  load_slice,
  output logic [95:0] load_entry,
  output logic [9:0]  load_pos
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_slice <= '0;
      load_pos <= '0;
    end else begin
      load_valid <= valid;
      if (valid) begin
        load_slice <= index[11:10];
        load_pos <= index[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      load_entry <= {key, id_base + {20'd0, index}};
    end
  end

endmodule
