// ------------------------------------------------------------------
// win_writer.sv  Window ring checks and bank writes
// ------------------------------------------------------------------
module win_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [143:0] beat,
  input  logic [3:0]   slot_valid,
  input  logic         inval_event,
  input  logic [3:0]   inval_mask,
  input  logic [3:0]   search_busy,
  input  logic         centre_known,
  input  logic [7:0]   newest_centre,
  input  logic [3:0]   entry_live,
  input  logic [31:0]  entry_centre,
  output logic         write_valid,
  output logic [1:0]   write_slot,
  output logic         write_odd,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic [1:0]   query_slot,
  input  logic [7:0]   query_centre,
  output logic         supply_ready,
  output logic         supply_never,
  output logic [19:0]  supply_place,
  output logic         drop_pulse,
  output logic         lost_pulse
);

  // Place states
  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] LOST     = 2'd3;

  localparam int         PLACES   = 10;
  localparam logic [5:0] LAST_ROW = 6'd47;

  // Place arithmetic modulo ten
  function automatic logic [3:0] place_add(input logic [3:0] place, input logic [3:0] step);
    logic [4:0] sum;
    sum = {1'b0, place} + {1'b0, step};
    if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end
    return sum[3:0];
  endfunction

  function automatic logic [3:0] place_sub(input logic [3:0] place, input logic [3:0] step);
    logic [4:0] difference;
    difference = {1'b0, place} + 5'd10 - {1'b0, step};
    if (difference >= 5'd10) begin
      difference = difference - 5'd10;
    end
    return difference[3:0];
  endfunction

  // ------------------------------------------------------------------
  // Ring state
  // ------------------------------------------------------------------
  logic [3:0][PLACES-1:0][7:0] place_column;
  logic [3:0][PLACES-1:0][1:0] place_state;
  logic [3:0]                  has_newest;
  logic [3:0][7:0]             newest_column;
  logic [3:0][3:0]             newest_place;
  logic [3:0]                  newest_filling;
  logic [3:0][5:0]             next_row;
  logic [3:0]                  started_last;
  logic [3:0]                  ring_clear;

  // Replacement permission, registered from the ring and queue state
  logic [3:0][9:1]             start_allowed;
  logic [3:0]                  older_replaceable;
  logic [3:0]                  newest_replaceable;
  logic [3:0][9:1]             start_allowed_next;
  logic [3:0]                  older_replaceable_next;
  logic [3:0]                  newest_replaceable_next;

  // ------------------------------------------------------------------
  // Beat classification
  // ------------------------------------------------------------------
  logic [5:0]      beat_row;
  logic [7:0]      beat_column;
  logic [1:0]      beat_slot;
  logic [3:0][7:0] gap_by_slot;
  logic [7:0]      gap;
  logic            discard;
  logic            first_start;
  logic            continues;
  logic            next_start;
  logic            wide_gap;
  logic            start_permitted;
  logic            take;
  logic            writes;
  logic [3:0]      slot_newest_place;
  logic [3:0]      new_place;
  logic [3:0]      target_place;
  logic [7:0]      target_base;

  assign beat_row    = beat[143:138];
  assign beat_column = beat[137:130];
  assign beat_slot   = beat[129:128];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      gap_by_slot[s] = beat_column - newest_column[s];
    end
  end

  assign gap               = gap_by_slot[beat_slot];
  assign slot_newest_place = newest_place[beat_slot];
  assign discard           = !slot_valid[beat_slot] || (inval_event && inval_mask[beat_slot]);
  assign first_start       = !has_newest[beat_slot] && beat_row == 6'd0;
  assign continues         = has_newest[beat_slot] && gap == 8'd0 && newest_filling[beat_slot] && beat_row == next_row[beat_slot];
  assign next_start        = has_newest[beat_slot] && gap != 8'd0 && !gap[7] && beat_row == 6'd0;
  assign wide_gap          = gap >= 8'd10;

  // Replacement check
  // A start in the cycle after a start of the same slot waits one cycle, because
  // the registered permission still describes the ring before that start.
  always_comb begin
    if (started_last[beat_slot]) begin
      start_permitted = 1'b0;
    end else if (wide_gap) begin
      start_permitted = older_replaceable[beat_slot] && (newest_replaceable[beat_slot] || (centre_known && newest_filling[beat_slot]));
    end else begin
      start_permitted = start_allowed[beat_slot][gap[3:0]];
    end
  end

  assign beat_ready = !search_busy[beat_slot] && (discard || !next_start || start_permitted);
  assign take       = beat_valid && beat_ready && !discard;
  assign writes     = first_start || continues || next_start;

  // Target place and bank address
  assign new_place = wide_gap ? place_add(slot_newest_place, 4'd1) : place_add(slot_newest_place, gap[3:0]);

  always_comb begin
    if (first_start) begin
      target_place = 4'd0;
    end else if (continues) begin
      target_place = slot_newest_place;
    end else begin
      target_place = new_place;
    end
  end

  always_comb begin
    case (target_place[3:1])
      3'd0:    target_base = 8'd0;
      3'd1:    target_base = 8'd48;
      3'd2:    target_base = 8'd96;
      3'd3:    target_base = 8'd144;
      default: target_base = 8'd192;
    endcase
  end

  // ------------------------------------------------------------------
  // Ring update
  // ------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ring_clear[s] = !slot_valid[s] || (inval_event && inval_mask[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || ring_clear[s]) begin
        has_newest[s]     <= 1'b0;
        newest_filling[s] <= 1'b0;
        started_last[s]   <= 1'b0;
        place_state[s]    <= '0;
      end else begin
        started_last[s] <= take && beat_slot == 2'(s) && (first_start || next_start);
        if (take && beat_slot == 2'(s)) begin

          // New column
          if (first_start || next_start) begin
            for (int p = 0; p < PLACES; p++) begin
              if (4'(p) == target_place) begin
                place_state[s][p] <= FILLING;
              end else if (next_start) begin
                if (wide_gap) begin
                  place_state[s][p] <= EMPTY;
                end else if (place_sub(4'(p), slot_newest_place) == 4'd0) begin
                  if (newest_filling[s]) begin
                    place_state[s][p] <= LOST;
                  end
                end else if (place_sub(4'(p), slot_newest_place) < gap[3:0]) begin
                  place_state[s][p] <= EMPTY;
                end
              end
            end
            has_newest[s]     <= 1'b1;
            newest_column[s]  <= beat_column;
            newest_place[s]   <= target_place;
            newest_filling[s] <= 1'b1;
            next_row[s]       <= 6'd1;
          end

          // Next row of the newest column
          if (continues) begin
            next_row[s] <= next_row[s] + 6'd1;
            if (beat_row == LAST_ROW) begin
              newest_filling[s]                   <= 1'b0;
              place_state[s][slot_newest_place] <= COMPLETE;
            end
          end

        end
      end
    end
  end

  // Column tags
  always_ff @(posedge clk) begin
    if (take && (first_start || next_start)) begin
      place_column[beat_slot][target_place] <= beat_column;
    end
  end

  // ------------------------------------------------------------------
  // Replacement permission
  // ------------------------------------------------------------------
  // A held column lies exactly its place distance behind the newest column, so
  // the checks below work on the distance k instead of each place's tag.
  logic [3:0][7:0]      below_base;
  logic [3:0][3:0][7:0] needed_base;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      below_base[s] = newest_centre - 8'd1 - newest_column[s];
      for (int e = 0; e < 4; e++) begin
        needed_base[s][e] = newest_column[s] - entry_centre[8*e +: 8] + 8'd2;
      end
    end
  end

  always_comb begin
    logic [7:0]        below_distance;
    logic              below;
    logic              needed;
    logic              column_free;
    logic [1:0]        state;
    logic [PLACES-1:0] replaceable;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < PLACES; k++) begin
        below_distance = below_base[s] + 8'(k);
        below          = below_distance != 8'd0 && !below_distance[7];
        needed         = 1'b0;
        for (int e = 0; e < 4; e++) begin
          if (entry_live[e] && needed_base[s][e] >= 8'(k) && needed_base[s][e] <= 8'(k + 4)) begin
            needed = 1'b1;
          end
        end
        column_free    = centre_known && below && !needed;
        state          = place_state[s][place_sub(newest_place[s], 4'(k))];
        replaceable[k] = state == EMPTY || (centre_known && state == LOST) || column_free;
        if (k == 0) begin
          newest_replaceable_next[s] = column_free;
        end
      end
      older_replaceable_next[s] = &replaceable[PLACES-1:1];
      for (int g = 1; g < PLACES; g++) begin
        start_allowed_next[s][g] = 1'b1;
        for (int k = PLACES - g; k < PLACES; k++) begin
          if (!replaceable[k]) begin
            start_allowed_next[s][g] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    start_allowed      <= start_allowed_next;
    older_replaceable  <= older_replaceable_next;
    newest_replaceable <= newest_replaceable_next;
  end

  // ------------------------------------------------------------------
  // Bank write and error pulses
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      drop_pulse  <= 1'b0;
      lost_pulse  <= 1'b0;
    end else begin
      write_valid <= take && writes;
      drop_pulse  <= take && !writes;
      lost_pulse  <= take && next_start && newest_filling[beat_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_slot <= beat_slot;
      write_odd  <= target_place[0];
      write_addr <= target_base + {2'b00, beat_row};
      write_data <= beat[127:0];
    end
  end

  // ------------------------------------------------------------------
  // Supply query
  // ------------------------------------------------------------------
  logic [PLACES-1:0][7:0] query_columns;
  logic [PLACES-1:0][1:0] query_states;
  logic [4:0]             held;
  logic [4:0]             passed;

  assign query_columns = place_column[query_slot];
  assign query_states  = place_state[query_slot];

  always_comb begin
    logic [7:0] wanted;
    logic [7:0] distance;
    for (int j = 0; j < 5; j++) begin
      wanted                = query_centre + 8'(j) - 8'd2;
      distance              = wanted - newest_column[query_slot];
      held[j]               = 1'b0;
      supply_place[4*j +: 4] = 4'd0;
      for (int p = 0; p < PLACES; p++) begin
        if (query_states[p] == COMPLETE && query_columns[p] == wanted) begin
          held[j]                = 1'b1;
          supply_place[4*j +: 4] = supply_place[4*j +: 4] | 4'(p);
        end
      end
      passed[j] = has_newest[query_slot] && distance[7];
    end
  end

  assign supply_ready = &held;
  assign supply_never = |(~held & passed);

  // ------------------------------------------------------------------
  // Ring invariant
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < PLACES; p++) begin
        if (!rst && place_state[s][p] != EMPTY) begin
          assert (place_column[s][p] == newest_column[s] - 8'(place_sub(newest_place[s], 4'(p))));
        end
      end
    end
  end

endmodule
