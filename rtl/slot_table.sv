// ------------------------------------------------------------------
// slot_table.sv  Reference slot flags and lost-frame invalidation
// ------------------------------------------------------------------
module slot_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_write,
  input  logic [1:0]  slot_index,
  input  logic [18:0] slot_wdata,
  input  logic        lost_write,
  input  logic [15:0] lost_frame,
  output logic [75:0] slot_state,
  output logic [3:0]  valid,
  output logic [3:0]  acknowledged,
  output logic [3:0]  long_term,
  output logic        inval_event,
  output logic [3:0]  inval_mask
);

  logic [3:0][15:0] frame;
  logic [3:0][15:0] frame_distance;
  logic [3:0]       frame_at_or_after;
  logic [3:0]       lost_mask;
  logic [3:0]       write_mask;
  logic [3:0]       next_mask;
  logic             field_clk;

  // Lost-frame match, frame numbers compared modulo 2^16
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      frame_distance[s]    = frame[s] - lost_frame;
      frame_at_or_after[s] = !frame_distance[s][15];
    end
  end

  assign lost_mask = valid & ~acknowledged & frame_at_or_after;

  // Clearing valid on a valid slot
  always_comb begin
    write_mask = '0;
    if (slot_write && !slot_wdata[16] && valid[slot_index]) begin
      write_mask[slot_index] = 1'b1;
    end
  end

  assign next_mask = lost_write ? lost_mask : write_mask;

  // Invalidation event
  always_ff @(posedge clk) begin
    if (rst) begin
      inval_event <= 1'b0;
      inval_mask  <= '0;
    end else begin
      inval_event <= |next_mask;
      inval_mask  <= next_mask;
    end
  end

  // Slot fields
  // A write that clears valid leaves the flag set until the event edge, so every
  // consumer sees the flag fall together with the event.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      if (inval_event) begin
        valid <= valid & ~inval_mask;
      end
      if (slot_write && slot_wdata[16]) begin
        valid[slot_index] <= 1'b1;
      end
    end
  end

  clock_gate u_field_gate (
    .clk        (clk),
    .enable     (rst || slot_write),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (rst) begin
      frame        <= '0;
      acknowledged <= '0;
      long_term    <= '0;
    end else begin
      frame[slot_index]        <= slot_wdata[15:0];
      long_term[slot_index]    <= slot_wdata[17];
      acknowledged[slot_index] <= slot_wdata[18];
    end
  end

  // Read view
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_state[19*s +: 19] = {acknowledged[s], long_term[s], valid[s], frame[s]};
    end
  end

endmodule
