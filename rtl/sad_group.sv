// ------------------------------------------------------------------
// sad_group.sv  Four SAD columns behind one input register
// ------------------------------------------------------------------

module sad_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable_next,
  input  logic [151:0] window_pixels,
  input  logic [127:0] block_row,
  input  logic         accumulate_next,
  input  logic         first_row_next,
  input  logic         hold_load_next,
  input  logic         hold_shift_next,
  input  logic [15:0]  shift_in,
  output logic [15:0]  shift_out
);

  logic         group_clk;
  logic         clock_enable;
  logic [3:0]   accumulate;
  logic [3:0]   first_row;
  logic         hold_load;
  logic         hold_shift;
  logic [151:0] window_q;
  logic [127:0] block_q;
  logic [15:0]  hold [0:4];

  // Local control registers
  // Accumulate and first row get one copy per column, because they steer the
  // accumulator's final add, the longest path of the column.
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_enable <= 1'b0;
      accumulate   <= 4'd0;
      hold_load    <= 1'b0;
      hold_shift   <= 1'b0;
    end else begin
      clock_enable <= enable_next;
      accumulate   <= {4{accumulate_next}};
      hold_load    <= hold_load_next;
      hold_shift   <= hold_shift_next;
    end
  end

  always_ff @(posedge clk) begin
    first_row <= {4{first_row_next}};
  end

  clock_gate u_group_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  // Group input register
  always_ff @(posedge group_clk) begin
    window_q <= window_pixels;
    block_q  <= block_row;
  end

  // Columns
  assign hold[4]   = shift_in;
  assign shift_out = hold[0];

  for (genvar c = 0; c < 4; c++) begin : g_column
    sad_column u_column (
      .clk          (group_clk),
      .window_pixels(window_q[8*c +: 128]),
      .block_pixels (block_q),
      .accumulate   (accumulate[c]),
      .first_row    (first_row[c]),
      .hold_load    (hold_load),
      .hold_shift   (hold_shift),
      .shift_in     (hold[c+1]),
      .hold         (hold[c])
    );
  end

endmodule
