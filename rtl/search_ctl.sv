// ------------------------------------------------------------------
// search_ctl.sv  Search order, read addresses and invalidation
// ------------------------------------------------------------------

module search_ctl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  entry_live,
  input  logic [3:0]  entry_loaded,
  input  logic [1:0]  head,
  input  logic [31:0] entry_tag,
  input  logic [31:0] entry_centre,
  input  logic [15:0] entry_slots,
  input  logic [39:0] entry_pred_x,
  input  logic [39:0] entry_pred_y,
  input  logic [31:0] entry_lambda,
  input  logic [3:0]  entry_requeued,
  output logic [3:0]  entry_before,
  output logic        requeue,
  output logic [3:0]  requeue_entries,
  output logic [3:0]  requeue_slots,

  input  logic [3:0]  slot_valid,
  input  logic [3:0]  slot_acknowledged,
  input  logic [3:0]  slot_long_term,
  input  logic        inval_event,
  input  logic [3:0]  inval_mask,

  output logic [1:0]  query_slot,
  output logic [7:0]  query_centre,
  input  logic        supply_ready,
  input  logic        supply_never,
  input  logic [19:0] supply_place,
  output logic [3:0]  search_busy,
  output logic        search_running,

  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic        read_even,
  output logic        read_odd,
  output logic [3:0]  read_row,
  output logic [3:0]  read_even_high,
  output logic [3:0]  read_odd_high,
  output logic [5:0]  queue_read_addr,

  output logic        align_capture,
  output logic [3:0]  align_select,
  output logic        align_swap,

  output logic [3:0]  group_enable_next,
  output logic        accumulate_next,
  output logic        first_row_next,
  output logic        hold_load_next,
  output logic        hold_shift_next,

  output logic        block_start,
  output logic [7:0]  start_tag,
  output logic [9:0]  start_pred_x,
  output logic [9:0]  start_pred_y,
  output logic [7:0]  start_lambda,
  output logic        start_requeued,
  output logic        cand_valid,
  output logic [6:0]  cand_dx,
  output logic [5:0]  cand_dy,
  output logic [1:0]  cand_slot,
  output logic [2:0]  cand_generation,
  output logic        cand_done,
  output logic [3:0]  cand_searched,
  output logic [2:0]  generation,
  output logic        discard,
  output logic        withdraw,
  input  logic        cost_busy,
  input  logic        result_load,
  input  logic        res_valid,
  input  logic        transfer,
  input  logic [1:0]  port_slot,
  input  logic        port_no_reference
);

  localparam logic [4:0] SETTLE_CYCLES  = 5'd3;
  localparam logic [4:0] CLAIM_CYCLES   = 5'd4;
  localparam logic [4:0] RELEASE_CYCLES = 5'd2;
  localparam logic [4:0] DRAIN_CYCLES   = 5'd26;

  typedef enum logic [2:0] {
    IDLE,
    START,
    NEXT_SLOT,
    SUPPLY,
    CLAIM,
    READ,
    RELEASE,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] search_entry;
  logic [3:0] remaining;
  logic [3:0] searched;
  logic [1:0] slot;
  logic [4:0] wait_count;
  logic       start_clk;
  logic       place_clk;
  logic       setup_clk;
  logic       hold_clk;

  // ------------------------------------------------------------------
  // Invalidation
  // ------------------------------------------------------------------

  logic [3:0] entry_hit;
  logic       port_hit;
  logic       port_stands;
  logic       search_begun;
  logic       search_hit;

  assign port_hit     = res_valid && !port_no_reference && inval_mask[port_slot];
  assign port_stands  = res_valid && !port_hit;
  assign search_begun = (state != IDLE) || cost_busy;
  assign search_hit   = entry_hit[search_entry] && search_begun;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign entry_hit[e]       = entry_live[e] && ((entry_slots[4*e +: 4] & inval_mask) != 4'd0);
    assign requeue_entries[e] = entry_hit[e] && !(port_stands && (head == 2'(e)));
  end

  assign requeue        = inval_event;
  assign requeue_slots  = slot_valid & ~inval_mask & slot_acknowledged & slot_long_term;
  assign withdraw       = inval_event && port_hit && !transfer;
  // A result that transfers at the event edge counts as transferred before the
  // event, so only a withdrawal or an affected search discards the search in
  // progress, and a younger block's search goes on when the result transfers.
  assign discard        = withdraw || (inval_event && search_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_entry <= 2'd0;
      generation   <= 3'd0;
    end else begin
      if (withdraw) begin
        search_entry <= head;
      end else if (result_load) begin
        search_entry <= search_entry + 2'd1;
      end
      if (discard) begin
        generation <= generation + 3'd1;
      end
    end
  end

  // Blocks queued ahead of the searched one
  for (genvar e = 0; e < 4; e++) begin : g_before
    assign entry_before[e] = entry_live[e] && ((2'(e) - head) < (search_entry - head));
  end

  // ------------------------------------------------------------------
  // Slot sequence
  // ------------------------------------------------------------------

  logic       block_ready;
  logic [1:0] lowest_slot;
  logic       supply_ready_q;
  logic       supply_never_q;
  logic [3:0] supply_place_q [0:4];
  logic       last_beat;

  assign block_ready = entry_live[search_entry] && entry_loaded[search_entry] && !cost_busy && !inval_event;

  always_comb begin
    lowest_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (remaining[s]) begin
        lowest_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    supply_ready_q <= supply_ready;
    supply_never_q <= supply_never;
    for (int j = 0; j < 5; j++) begin
      supply_place_q[j] <= supply_place[4*j +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (block_ready) begin
            state <= START;
          end
        end
        START: begin
          state <= NEXT_SLOT;
        end
        NEXT_SLOT: begin
          if (remaining == 4'd0) begin
            state <= FINISH;
          end else if (slot_valid[lowest_slot]) begin
            state <= SUPPLY;
          end
        end
        SUPPLY: begin
          if (wait_count == 5'd0) begin
            if (supply_never_q) begin
              state <= NEXT_SLOT;
            end else if (supply_ready_q) begin
              state <= CLAIM;
            end
          end
        end
        CLAIM: begin
          if (wait_count == 5'd0) begin
            state <= READ;
          end
        end
        READ: begin
          if (last_beat) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (wait_count == 5'd0) begin
            state <= NEXT_SLOT;
          end
        end
        FINISH: begin
          if (wait_count == 5'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        remaining <= entry_slots[4*search_entry +: 4];
        searched  <= 4'd0;
      end
      NEXT_SLOT: begin
        remaining[lowest_slot] <= 1'b0;
        slot                   <= lowest_slot;
        wait_count             <= SETTLE_CYCLES;
        if (remaining == 4'd0) begin
          wait_count <= DRAIN_CYCLES;
        end
      end
      SUPPLY: begin
        if (wait_count != 5'd0) begin
          wait_count <= wait_count - 5'd1;
        end else begin
          wait_count <= CLAIM_CYCLES;
        end
      end
      READ: begin
        wait_count <= RELEASE_CYCLES;
        if (last_beat) begin
          searched[slot] <= 1'b1;
        end
      end
      default: begin
        if (wait_count != 5'd0) begin
          wait_count <= wait_count - 5'd1;
        end
      end
    endcase
  end

  // Block parameters, taken while idle
  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (state == IDLE),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    query_centre   <= entry_centre[8*search_entry +: 8];
    start_tag      <= entry_tag[8*search_entry +: 8];
    start_pred_x   <= entry_pred_x[10*search_entry +: 10];
    start_pred_y   <= entry_pred_y[10*search_entry +: 10];
    start_lambda   <= entry_lambda[8*search_entry +: 8];
    start_requeued <= entry_requeued[search_entry];
  end

  assign query_slot     = slot;
  assign block_start    = (state == START);
  assign search_running = (state != IDLE);

  for (genvar s = 0; s < 4; s++) begin : g_busy
    assign search_busy[s] = ((state == CLAIM) || (state == READ) || (state == RELEASE)) && (slot == 2'(s));
  end

  // ------------------------------------------------------------------
  // Pass setup
  // ------------------------------------------------------------------

  // Place j holds column centre - 2 + j. Pass p reads places p and p + 1,
  // which always lie in different banks because the ring has ten places.
  // A place starts at word (place div 2) * 48, kept here in units of 16 words.
  logic [3:0] place [0:4];
  logic [3:0] place_base [0:4];
  logic [2:0] setup_pass;
  logic       setup_swap;
  logic [3:0] left_base;
  logic [3:0] right_base;
  logic [3:0] even_base;
  logic [3:0] odd_base;
  logic       even_enable;
  logic       odd_enable;
  logic       pass_swap;

  clock_gate u_place_gate (
    .clk        (clk),
    .enable     (state == SUPPLY),
    .test_enable(scan_en),
    .gated_clk  (place_clk)
  );

  always_ff @(posedge place_clk) begin
    for (int j = 0; j < 5; j++) begin
      place[j] <= supply_place_q[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      place_base[j] <= {1'b0, place[j][3:1]} + {place[j][3:1], 1'b0};
    end
  end

  logic [2:0] pass;
  logic [5:0] offset_row;
  logic [3:0] row;
  logic [5:0] window_row;
  logic       last_row;
  logic       last_offset;
  logic       last_pass;
  logic       pass_end;

  assign setup_pass = ((state == CLAIM) || last_pass) ? 3'd0 : pass + 3'd1;

  always_comb begin
    case (setup_pass)
      3'd0: begin
        setup_swap = place[0][0];
        left_base  = place_base[0];
        right_base = place_base[1];
      end
      3'd1: begin
        setup_swap = place[1][0];
        left_base  = place_base[1];
        right_base = place_base[2];
      end
      3'd2: begin
        setup_swap = place[2][0];
        left_base  = place_base[2];
        right_base = place_base[3];
      end
      3'd3: begin
        setup_swap = place[3][0];
        left_base  = place_base[3];
        right_base = place_base[4];
      end
      default: begin
        setup_swap = place[4][0];
        left_base  = place_base[4];
        right_base = place_base[4];
      end
    endcase
  end

  assign last_row    = (row == 4'd15);
  assign last_offset = (offset_row == 6'd32);
  assign last_pass   = (pass == 3'd4);
  assign pass_end    = last_row && last_offset;
  assign last_beat   = (state == READ) && pass_end && last_pass;

  clock_gate u_setup_gate (
    .clk        (clk),
    .enable     ((state == CLAIM) || ((state == READ) && pass_end && !last_pass)),
    .test_enable(scan_en),
    .gated_clk  (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    pass_swap <= setup_swap;
    if (setup_pass == 3'd4) begin
      even_base   <= left_base;
      odd_base    <= left_base;
      even_enable <= !setup_swap;
      odd_enable  <= setup_swap;
    end else begin
      even_base   <= setup_swap ? right_base : left_base;
      odd_base    <= setup_swap ? left_base : right_base;
      even_enable <= 1'b1;
      odd_enable  <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Read sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state != READ) begin
      pass       <= 3'd0;
      offset_row <= 6'd0;
      row        <= 4'd0;
      window_row <= 6'd0;
    end else if (!last_row) begin
      row        <= row + 4'd1;
      window_row <= window_row + 6'd1;
    end else if (!last_offset) begin
      row        <= 4'd0;
      offset_row <= offset_row + 6'd1;
      window_row <= offset_row + 6'd1;
    end else begin
      row        <= 4'd0;
      offset_row <= 6'd0;
      window_row <= 6'd0;
      pass       <= pass + 3'd1;
    end
  end

  // Read beat, edge 0 of the search pipeline
  logic beat_valid;

  assign beat_valid = (state == READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid && !discard;
    end
  end

  always_ff @(posedge clk) begin
    read_slot       <= slot;
    read_even       <= even_enable;
    read_odd        <= odd_enable;
    read_row        <= window_row[3:0];
    read_even_high  <= even_base + {2'd0, window_row[5:4]};
    read_odd_high   <= odd_base + {2'd0, window_row[5:4]};
    queue_read_addr <= {search_entry, row};
  end

  // ------------------------------------------------------------------
  // Beat control through the pipeline
  // ------------------------------------------------------------------

  logic [7:1] stage_valid;
  logic [1:0] stage_slot   [1:7];
  logic       stage_swap   [0:2];
  logic       stage_wide   [0:7];
  logic       stage_first  [0:5];
  logic       stage_last   [0:7];
  logic [2:0] stage_pass   [0:7];
  logic [5:0] stage_offset [0:7];
  logic [2:0] stage_gen    [0:7];

  always_ff @(posedge clk) begin
    stage_swap[0]   <= pass_swap;
    stage_wide[0]   <= !last_pass;
    stage_first[0]  <= (row == 4'd0);
    stage_last[0]   <= last_row;
    stage_pass[0]   <= pass;
    stage_offset[0] <= offset_row;
    stage_gen[0]    <= generation;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= read_slot;
    for (int k = 2; k <= 7; k++) begin
      stage_slot[k] <= stage_slot[k-1];
    end
    for (int k = 1; k <= 7; k++) begin
      stage_wide[k]   <= stage_wide[k-1];
      stage_last[k]   <= stage_last[k-1];
      stage_pass[k]   <= stage_pass[k-1];
      stage_offset[k] <= stage_offset[k-1];
      stage_gen[k]    <= stage_gen[k-1];
    end
    for (int k = 1; k <= 5; k++) begin
      stage_first[k] <= stage_first[k-1];
    end
    for (int k = 1; k <= 2; k++) begin
      stage_swap[k] <= stage_swap[k-1];
    end
  end

  // Alignment, stage 2
  assign align_capture = stage_valid[2];
  assign align_swap    = stage_swap[2];

  for (genvar s = 0; s < 4; s++) begin : g_select
    assign align_select[s] = (stage_slot[2] == 2'(s));
  end

  // Array controls, one cycle ahead
  // Each column group registers these next to its columns, so the wide
  // broadcast gets a whole cycle and the group clock gates enable from a local flop.
  logic       seq_active;
  logic       seq_wide;
  logic [3:0] seq_count;
  logic       hold_load;
  logic       seq_wide_next;
  logic       wide_needed;
  logic       any_needed;

  assign hold_load       = stage_valid[7] && stage_last[7];
  assign accumulate_next = stage_valid[5];
  assign first_row_next  = stage_first[5];
  assign hold_load_next  = stage_valid[6] && stage_last[6];
  assign hold_shift_next = hold_load || (seq_active && (seq_count < 4'd14));
  assign seq_wide_next   = hold_load ? stage_wide[7] : seq_wide;

  assign wide_needed = (stage_valid[2] && stage_wide[2])
                    || (stage_valid[3] && stage_wide[3])
                    || (stage_valid[4] && stage_wide[4])
                    || (stage_valid[5] && stage_wide[5])
                    || (hold_load_next && stage_wide[6])
                    || (hold_shift_next && seq_wide_next);
  assign any_needed  = (|stage_valid[5:2]) || hold_load_next || hold_shift_next;

  assign group_enable_next = {wide_needed, wide_needed, wide_needed, any_needed};

  // ------------------------------------------------------------------
  // Candidate sequence, one SAD per cycle from column 0
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      cand_done  <= 1'b0;
    end else begin
      cand_done <= (state == FINISH) && (wait_count == 5'd0) && !discard;
      if (hold_load) begin
        seq_active <= 1'b1;
      end else if (seq_count == 4'd15) begin
        seq_active <= 1'b0;
      end
    end
  end

  // Candidate row and slot, taken with each SAD set
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    seq_wide  <= stage_wide[7];
    cand_dy   <= stage_offset[7] - 6'd16;
    cand_slot <= stage_slot[7];
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      seq_count       <= 4'd0;
      cand_dx         <= {stage_pass[7], 4'd0} - 7'd32;
      cand_generation <= stage_gen[7];
    end else if (seq_active) begin
      seq_count <= seq_count + 4'd1;
      cand_dx   <= cand_dx + 7'd1;
    end else if (state == FINISH) begin
      cand_generation <= generation;
    end
    if ((state == FINISH) && (wait_count == 5'd0)) begin
      cand_searched <= searched;
    end
  end

  assign cand_valid = seq_active && (seq_wide || (seq_count == 4'd0));

endmodule
