// ------------------------------------------------------------------
// core_regs.sv  Core-domain register file behind the APB bridge
// ------------------------------------------------------------------
module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,
  output logic        slot_write,
  output logic [1:0]  slot_index,
  output logic [18:0] slot_wdata,
  output logic        lost_write,
  output logic [15:0] lost_frame,
  input  logic [75:0] slot_state,
  input  logic [2:0]  entries_held,
  input  logic        search_running,
  input  logic        drop_pulse,
  input  logic        lost_pulse,
  input  logic        framing_pulse
);

  // Register map
  localparam logic [31:0] ID_VALUE       = 32'h4D45_0100;
  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_SLOT0     = 10'h004;
  localparam logic [9:0]  WORD_SLOT3     = 10'h007;
  localparam logic [9:0]  WORD_LOST      = 10'h008;
  localparam logic [9:0]  WORD_STATUS    = 10'h009;
  localparam logic [9:0]  WORD_WIN_ERR   = 10'h00A;
  localparam logic [9:0]  WORD_CUR_ERR   = 10'h00B;

  logic [9:0]  word;
  logic        aligned;
  logic        hit_id;
  logic        hit_slot;
  logic        hit_lost;
  logic        hit_status;
  logic        hit_win_errors;
  logic        hit_cur_errors;
  logic        write_access;
  logic [15:0] last_lost_frame;
  logic        lost_clk;
  logic [15:0] dropped_count;
  logic [15:0] lost_count;
  logic [15:0] framing_count;
  logic [3:0]  valid_flags;
  logic [18:0] slot_fields;

  // Address decode
  assign word           = addr[11:2];
  assign aligned        = addr[1:0] == 2'b00;
  assign hit_id         = aligned && word == WORD_ID;
  assign hit_slot       = aligned && word >= WORD_SLOT0 && word <= WORD_SLOT3;
  assign hit_lost       = aligned && word == WORD_LOST;
  assign hit_status     = aligned && word == WORD_STATUS;
  assign hit_win_errors = aligned && word == WORD_WIN_ERR;
  assign hit_cur_errors = aligned && word == WORD_CUR_ERR;
  assign write_access   = access && write;

  assign error = access && !(hit_id || hit_slot || hit_lost || hit_status || hit_win_errors || hit_cur_errors);

  // Slot table and lost-frame requests
  assign slot_index = word[1:0];
  assign slot_wdata = wdata[18:0];
  assign slot_write = write_access && hit_slot;
  assign lost_frame = wdata[15:0];
  assign lost_write = write_access && hit_lost;

  // Read data
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      valid_flags[s] = slot_state[19*s + 16];
    end
  end

  assign slot_fields = slot_state[19*word[1:0] +: 19];

  always_comb begin
    rdata = '0;
    if (access && !write) begin
      if (hit_id) begin
        rdata = ID_VALUE;
      end
      if (hit_slot) begin
        rdata[18:0] = slot_fields;
      end
      if (hit_lost) begin
        rdata[15:0] = last_lost_frame;
      end
      if (hit_status) begin
        rdata[3:0] = valid_flags;
        rdata[6:4] = entries_held;
        rdata[8]   = search_running;
      end
      if (hit_win_errors) begin
        rdata = {lost_count, dropped_count};
      end
      if (hit_cur_errors) begin
        rdata[15:0] = framing_count;
      end
    end
  end

  // Last lost frame
  clock_gate u_lost_gate (
    .clk        (clk),
    .enable     (rst || lost_write),
    .test_enable(scan_en),
    .gated_clk  (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (rst) begin
      last_lost_frame <= '0;
    end else begin
      last_lost_frame <= wdata[15:0];
    end
  end

  // Error counters
  // A write clears a counter, and an event in the same cycle is counted after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
      lost_count    <= '0;
      framing_count <= '0;
    end else begin
      if (write_access && hit_win_errors) begin
        dropped_count <= {15'd0, drop_pulse};
        lost_count    <= {15'd0, lost_pulse};
      end else begin
        if (drop_pulse && dropped_count != 16'hFFFF) begin
          dropped_count <= dropped_count + 1'b1;
        end
        if (lost_pulse && lost_count != 16'hFFFF) begin
          lost_count <= lost_count + 1'b1;
        end
      end
      if (write_access && hit_cur_errors) begin
        framing_count <= {15'd0, framing_pulse};
      end else if (framing_pulse && framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 1'b1;
      end
    end
  end

endmodule
