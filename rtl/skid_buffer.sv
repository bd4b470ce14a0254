// ------------------------------------------------------------------
// skid_buffer.sv  Two-entry stream buffer with registered ready
// ------------------------------------------------------------------
module skid_buffer #(
  parameter int WIDTH   = 8,
  parameter bit MARKS   = 1'b0,
  parameter int KEY_LSB = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [3:0]       mark_keys,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] held_data;
  logic             take;
  logic             output_free;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;

  // The ready register holds its value through the cycle in which the reset
  // is first asserted, so the port is closed by the reset itself.
  assign in_ready    = ready && !port_reset;
  assign take        = in_valid && in_ready;
  assign output_free = !out_valid || out_ready;

  // The skid entry fills only while the output holds
  assign skid_valid_next = output_free ? 1'b0 : (skid_valid || take);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      ready      <= !skid_valid_next;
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
        held_data <= skid_data;
      end else begin
        held_data <= in_data;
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

  // ------------------------------------------------------------------
  // Entry marks
  // ------------------------------------------------------------------
  // The top data bit of each entry is a mark that a held entry also takes
  // whenever mark_keys has the bit that its key field selects, so an event
  // reaches entries that are still waiting.
  if (MARKS) begin : g_marks
    logic out_mark;
    logic skid_mark;
    logic in_mark;
    logic skid_mark_next;

    assign in_mark        = in_data[WIDTH-1] || mark_keys[in_data[KEY_LSB +: 2]];
    assign skid_mark_next = skid_mark || mark_keys[skid_data[KEY_LSB +: 2]];

    always_ff @(posedge clk) begin
      if (rst) begin
        out_mark  <= 1'b0;
        skid_mark <= 1'b0;
      end else begin
        if (output_free) begin
          out_mark <= skid_valid ? skid_mark_next : in_mark;
        end else begin
          out_mark <= out_mark || mark_keys[held_data[KEY_LSB +: 2]];
        end
        if (!output_free && !skid_valid) begin
          skid_mark <= in_mark;
        end else begin
          skid_mark <= skid_mark_next;
        end
      end
    end

    assign out_data = {out_mark, held_data[WIDTH-2:0]};
  end else begin : g_plain
    assign out_data = held_data;
  end

endmodule
