// ------------------------------------------------------------------
// skid_buffer.sv  Two-entry stream buffer with registered ready
// ------------------------------------------------------------------
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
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
  logic             out_clk;
  logic             skid_clk;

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

  // Output data
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (skid_valid || take),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // Skid data
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!output_free && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
