// ------------------------------------------------------------------
// skid_buffer.sv  Two-entry stream buffer with registered ready
// ------------------------------------------------------------------
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             output_free;
  logic             skid_valid_next;

  assign take        = in_valid && in_ready;
  assign output_free = !out_valid || out_ready;

  // The skid entry fills only while the output holds
  assign skid_valid_next = output_free ? 1'b0 : (skid_valid || take);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
    if (!output_free && !skid_valid && take) begin
      skid_data <= in_data;
    end
  end

endmodule
