// ------------------------------------------------------------------
// align_net.sv  Slot select and word order into the aligned row
// ------------------------------------------------------------------

module align_net (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [3:0]   slot_select,
  input  logic         swap,
  input  logic [511:0] even_data,
  input  logic [511:0] odd_data,
  output logic [247:0] aligned_row
);

  logic [127:0] even_chain [0:4];
  logic [127:0] odd_chain  [0:4];
  logic [127:0] left_word;
  logic [119:0] right_pixels;
  logic         row_clk;

  // Slot select as an AND-OR chain along the bank row
  assign even_chain[0] = '0;
  assign odd_chain[0]  = '0;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign even_chain[s+1] = even_chain[s] | (even_data[128*s +: 128] & {128{slot_select[s]}});
    assign odd_chain[s+1]  = odd_chain[s] | (odd_data[128*s +: 128] & {128{slot_select[s]}});
  end

  // Word order
  assign left_word    = swap ? odd_chain[4] : even_chain[4];
  assign right_pixels = swap ? even_chain[4][119:0] : odd_chain[4][119:0];

  // Aligned row register
  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    aligned_row <= {right_pixels, left_word};
  end

endmodule
