// ------------------------------------------------------------------
// block_queue.sv  Current-block queue with four descriptors
// ------------------------------------------------------------------

module block_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [128:0] beat,
  output logic         framing_pulse,

  output logic [3:0]   entry_live,
  output logic [3:0]   entry_loaded,
  output logic [1:0]   head,
  output logic [2:0]   entries_held,
  output logic [31:0]  entry_tag,
  output logic [31:0]  entry_centre,
  output logic [15:0]  entry_slots,
  output logic [39:0]  entry_pred_x,
  output logic [39:0]  entry_pred_y,
  output logic [31:0]  entry_lambda,
  output logic [3:0]   entry_requeued,
  output logic         centre_known,
  output logic [7:0]   newest_centre,

  input  logic         requeue,
  input  logic [3:0]   requeue_entries,
  input  logic [3:0]   requeue_slots,
  input  logic         release_head,

  input  logic         read_valid,
  input  logic [5:0]   read_addr,
  input  logic         row_capture,
  output logic [127:0] block_row
);

  // ------------------------------------------------------------------
  // Load sequence
  // ------------------------------------------------------------------

  logic         is_descriptor;
  logic         take;
  logic         take_descriptor;
  logic         take_row;
  logic         drop_row;
  logic         loading;
  logic [3:0]   row_count;
  logic [1:0]   load_entry;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic [1:0]   new_entry;

  assign is_descriptor   = beat[128];
  assign beat_ready      = !is_descriptor || loading || (count != 3'd4);
  assign take            = beat_valid && beat_ready;
  assign take_descriptor = take && is_descriptor;
  assign take_row        = take && !is_descriptor && loading;
  assign drop_row        = take && !is_descriptor && !loading;
  assign new_entry       = loading ? load_entry : tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= 2'd0;
      count         <= 3'd0;
      loading       <= 1'b0;
      row_count     <= 4'd0;
      load_entry    <= 2'd0;
      tail          <= 2'd0;
      entry_loaded  <= 4'd0;
      framing_pulse <= 1'b0;
      centre_known  <= 1'b0;
    end else begin
      framing_pulse <= (take_descriptor && loading) || drop_row;

      if (take_descriptor && !loading) begin
        tail <= tail + 2'd1;
      end

      if (take_descriptor) begin
        loading                 <= 1'b1;
        row_count               <= 4'd0;
        load_entry              <= new_entry;
        entry_loaded[new_entry] <= 1'b0;
        centre_known            <= 1'b1;
      end else if (take_row) begin
        row_count <= row_count + 4'd1;
        if (row_count == 4'd15) begin
          loading                  <= 1'b0;
          entry_loaded[load_entry] <= 1'b1;
        end
      end

      if (release_head) begin
        head               <= head + 2'd1;
        entry_loaded[head] <= 1'b0;
      end

      if (take_descriptor && !loading && !release_head) begin
        count <= count + 3'd1;
      end else if (release_head && !(take_descriptor && !loading)) begin
        count <= count - 3'd1;
      end
    end
  end

  assign entries_held = count;

  for (genvar e = 0; e < 4; e++) begin : g_live
    logic [1:0] offset;
    assign offset        = 2'(e) - head;
    assign entry_live[e] = {1'b0, offset} < count;
  end

  // ------------------------------------------------------------------
  // Descriptors
  // ------------------------------------------------------------------

  logic       descriptor_clk;
  logic [7:0] tag_q    [0:3];
  logic [7:0] centre_q [0:3];
  logic [9:0] pred_x_q [0:3];
  logic [9:0] pred_y_q [0:3];
  logic [7:0] lambda_q [0:3];
  logic [3:0] slots_q  [0:3];

  clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (take_descriptor || requeue),
    .test_enable(scan_en),
    .gated_clk  (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (take_descriptor) begin
      tag_q[new_entry]    <= beat[7:0];
      centre_q[new_entry] <= beat[15:8];
      pred_x_q[new_entry] <= beat[29:20];
      pred_y_q[new_entry] <= beat[39:30];
      lambda_q[new_entry] <= beat[47:40];
      newest_centre       <= beat[15:8];
    end
  end

  // A descriptor taken at an invalidation edge keeps its request mask.
  for (genvar e = 0; e < 4; e++) begin : g_slots
    logic accept_here;
    assign accept_here = take_descriptor && (new_entry == 2'(e));

    always_ff @(posedge descriptor_clk) begin
      if (accept_here) begin
        slots_q[e] <= beat[19:16];
      end else if (requeue && requeue_entries[e]) begin
        slots_q[e] <= requeue_slots;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_requeued[e] <= 1'b0;
      end else if (accept_here) begin
        entry_requeued[e] <= 1'b0;
      end else if (requeue && requeue_entries[e]) begin
        entry_requeued[e] <= 1'b1;
      end
    end

    assign entry_tag[8*e +: 8]      = tag_q[e];
    assign entry_centre[8*e +: 8]   = centre_q[e];
    assign entry_slots[4*e +: 4]    = slots_q[e];
    assign entry_pred_x[10*e +: 10] = pred_x_q[e];
    assign entry_pred_y[10*e +: 10] = pred_y_q[e];
    assign entry_lambda[8*e +: 8]   = lambda_q[e];
  end

  // ------------------------------------------------------------------
  // Queue macros
  // ------------------------------------------------------------------

  logic         write_valid;
  logic [5:0]   write_address;
  logic [127:0] write_data;
  logic         write_stage_clk;
  logic         write_clk;
  logic         read_enable;
  logic [5:0]   read_address;
  logic         read_clk;
  logic [127:0] read_data;
  logic         row_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_valid <= take_row;
      read_enable <= read_valid;
    end
  end

  clock_gate u_write_stage_gate (
    .clk        (clk),
    .enable     (take_row),
    .test_enable(scan_en),
    .gated_clk  (write_stage_clk)
  );

  always_ff @(posedge write_stage_clk) begin
    write_address <= {load_entry, row_count};
    write_data    <= beat[127:0];
  end

  always_ff @(posedge clk) begin
    read_address <= read_addr;
  end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_1r1w_64x64 u_queue (
      .read_clk     (read_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*m +: 64]),
      .write_clk    (write_clk),
      .write_enable (write_valid),
      .write_address(write_address),
      .write_data   (write_data[64*m +: 64])
    );
  end

  // Block row register
  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_capture),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    block_row <= read_data;
  end

endmodule
