// ------------------------------------------------------------------
// sad_column.sv  One candidate column of the SAD array
// ------------------------------------------------------------------

module sad_column (
  input  logic         clk,
  input  logic [127:0] window_pixels,
  input  logic [127:0] block_pixels,
  input  logic         accumulate,
  input  logic         first_row,
  input  logic         hold_load,
  input  logic         hold_shift,
  input  logic [15:0]  shift_in,
  output logic [15:0]  hold
);

  function automatic logic [23:0] compress(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [11:0] sum;
    logic [11:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [7:0]  difference   [0:15];
  logic [7:0]  difference_q [0:15];
  logic [11:0] level0 [0:15];
  logic [11:0] level1 [0:10];
  logic [11:0] level2 [0:7];
  logic [11:0] level3 [0:5];
  logic [11:0] level4 [0:3];
  logic [11:0] level5 [0:2];
  logic [10:0] row_sum_q;
  logic [11:2] row_carry_q;
  logic [15:0] base;
  logic [15:0] row_sum;
  logic [15:0] row_carry;
  logic [15:0] merged_sum;
  logic [15:0] merged_carry;
  logic [15:0] accumulator;

  // Absolute differences
  for (genvar i = 0; i < 16; i++) begin : g_pixel
    logic [8:0] window_minus_block;
    logic [7:0] block_minus_window;

    assign window_minus_block = {1'b0, window_pixels[8*i +: 8]} - {1'b0, block_pixels[8*i +: 8]};
    assign block_minus_window = block_pixels[8*i +: 8] - window_pixels[8*i +: 8];
    assign difference[i] = window_minus_block[8] ? block_minus_window : window_minus_block[7:0];

    always_ff @(posedge clk) begin
      difference_q[i] <= difference[i];
    end

    assign level0[i] = {4'd0, difference_q[i]};
  end

  // Carry-save reduction, 16 rows to 2
  for (genvar k = 0; k < 5; k++) begin : g_level1
    assign {level1[2*k+1], level1[2*k]} = compress(level0[3*k], level0[3*k+1], level0[3*k+2]);
  end
  assign level1[10] = level0[15];

  for (genvar k = 0; k < 3; k++) begin : g_level2
    assign {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar k = 0; k < 2; k++) begin : g_level4
    assign {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  // The sum's top bit and the carry's two low bits are always zero.
  always_ff @(posedge clk) begin
    row_sum_q   <= 11'(level5[0] ^ level5[1] ^ level5[2]);
    row_carry_q <= 10'(((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) >> 1);
  end

  // Row accumulator
  assign base         = first_row ? 16'd0 : accumulator;
  assign row_sum      = {5'd0, row_sum_q};
  assign row_carry    = {4'd0, row_carry_q, 2'd0};
  assign merged_sum   = base ^ row_sum ^ row_carry;
  assign merged_carry = ((base & row_sum) | (base & row_carry) | (row_sum & row_carry)) << 1;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator <= merged_sum + merged_carry;
    end
  end

  // SAD hand-off, shifted toward column 0
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold <= accumulator;
    end else if (hold_shift) begin
      hold <= shift_in;
    end
  end

endmodule
