// ------------------------------------------------------------------
// win_writer.sv  Window ring checks and bank writes
// ------------------------------------------------------------------
module win_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [144:0] beat,
  input  logic [3:0]   slot_valid,
  input  logic         inval_event,
  input  logic [3:0]   inval_mask,
  input  logic [3:0]   search_busy,
  input  logic         centre_known,
  input  logic [7:0]   newest_centre,
  input  logic [3:0]   entry_live,
  input  logic [3:0]   entry_before,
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

  function automatic logic [7:0] place_base(input logic [2:0] pair);
    case (pair)
      3'd0:    return 8'd0;
      3'd1:    return 8'd48;
      3'd2:    return 8'd96;
      3'd3:    return 8'd144;
      default: return 8'd192;
    endcase
  endfunction

  function automatic logic [1:0] state_at(input logic [PLACES-1:0][1:0] states, input logic [3:0] place);
    logic [1:0] state;
    state = EMPTY;
    for (int p = 0; p < PLACES; p++) begin
      if (place == 4'(p)) begin
        state = states[p];
      end
    end
    return state;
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
  logic [3:0][1:0]             recent_start;
  logic [3:0]                  ring_clear;
  logic                        start_clk;
  logic                        write_clk;

  // Replacement permission, two register stages behind the ring and queue state
  logic [3:0][7:0]             below_base;
  logic [3:0][3:0][7:0]        needed_base;
  logic [3:0]                  entry_live_seen;
  logic [3:0]                  entry_later_seen;
  logic                        centre_known_seen;
  logic [3:0][PLACES-1:1]      free_by_distance;
  logic [3:0][9:1]             start_allowed;
  logic [3:0]                  older_replaceable;
  logic [3:0]                  newest_replaceable;

  // The same permission with every block ahead of the searched one gone
  logic [3:0][9:1]             later_allowed;
  logic [3:0]                  older_later;
  logic [3:0]                  newest_later;

  // ------------------------------------------------------------------
  // Beat classification, per slot
  // ------------------------------------------------------------------
  // Each slot judges the beat as if it were its own, and the slot field picks
  // one result at the end, which keeps the slot select off the long paths.
  logic [5:0]                   beat_row;
  logic [7:0]                   beat_column;
  logic [1:0]                   beat_slot;
  logic                         beat_stale;
  logic                         row_zero;
  logic [3:0]                   own;
  logic [3:0][7:0]              gap;
  logic [3:0]                   discard;
  logic [3:0]                   first_start;
  logic [3:0]                   continues;
  logic [3:0]                   next_start;
  logic [3:0]                   starts;
  logic [3:0]                   wide_gap;
  logic [3:0]                   start_permitted;
  logic [3:0]                   later_permitted;
  logic [3:0]                   ready;
  logic [3:0]                   take;
  logic [3:0][PLACES-1:0][3:0]  distance;
  logic [3:0][PLACES-1:0][3:0]  place_ahead;
  logic [3:0][3:0]              step;
  logic [3:0][3:0]              new_place;
  logic [3:0][PLACES-1:0]       new_column_here;
  logic [3:0][7:0]              slot_write_addr;
  logic [3:0]                   slot_write_odd;

  assign beat_row    = beat[143:138];
  assign beat_column = beat[137:130];
  assign beat_slot   = beat[129:128];
  assign beat_stale  = beat[144];
  assign row_zero    = beat_row == 6'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      own[s]         = beat_slot == 2'(s);
      gap[s]         = beat_column - newest_column[s];
      discard[s]     = beat_stale || !slot_valid[s] || (inval_event && inval_mask[s]);
      first_start[s] = !has_newest[s] && row_zero;
      continues[s]   = has_newest[s] && gap[s] == 8'd0 && newest_filling[s] && beat_row == next_row[s];
      next_start[s]  = has_newest[s] && gap[s] != 8'd0 && !gap[s][7] && row_zero;
      starts[s]      = first_start[s] || next_start[s];
      wide_gap[s]    = gap[s] >= 8'd10;
    end
  end

  // Replacement check
  // A start waits two cycles after a start of the same slot, because the
  // registered permission still describes the ring before that start.
  logic [3:0][15:0]       gap_allowed;
  logic [3:0][15:0]       gap_later;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      gap_allowed[s] = {6'd0, start_allowed[s], 1'b0};
      gap_later[s]   = {6'd0, later_allowed[s], 1'b0};
      if (recent_start[s] != 2'b00) begin
        start_permitted[s] = 1'b0;
      end else if (wide_gap[s]) begin
        start_permitted[s] = older_replaceable[s] && (newest_replaceable[s] || (centre_known_seen && newest_filling[s]));
      end else begin
        start_permitted[s] = gap_allowed[s][gap[s][3:0]];
      end
      if (wide_gap[s]) begin
        later_permitted[s] = older_later[s] && (newest_later[s] || (centre_known_seen && newest_filling[s]));
      end else begin
        later_permitted[s] = gap_later[s][gap[s][3:0]];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ready[s] = !search_busy[s] && (discard[s] || !next_start[s] || start_permitted[s]);
      take[s]  = beat_valid && own[s] && ready[s] && !discard[s];
    end
  end

  assign beat_ready = ready[beat_slot];

  // Head beat waiting for ring places
  // Only a wait that would outlast every block ahead of the searched one
  // counts, since those blocks free their places when their results transfer.
  // It counts once it has lasted a few cycles, because the registered
  // permission trails the ring and queue.
  logic [3:0] place_wait;
  logic [1:0] place_wait_count;
  logic       place_stalled;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      place_wait[s] = own[s] && next_start[s] && !discard[s] && !search_busy[s] && recent_start[s] == 2'b00 &&
                      !later_permitted[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !beat_valid || place_wait == 4'd0) begin
      place_wait_count <= 2'd0;
    end else if (place_wait_count != 2'd3) begin
      place_wait_count <= place_wait_count + 2'd1;
    end
  end

  assign place_stalled = place_wait_count == 2'd3;

  // Target place
  // Place distances come from the registered newest place alone, so the late
  // gap only selects among them.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < PLACES; p++) begin
        distance[s][p]    = place_sub(4'(p), newest_place[s]);
        place_ahead[s][p] = place_add(newest_place[s], 4'(p));
      end
      step[s]      = wide_gap[s] ? 4'd1 : gap[s][3:0];
      new_place[s] = 4'd0;
      for (int p = 0; p < PLACES; p++) begin
        if (step[s] == 4'(p)) begin
          new_place[s] = place_ahead[s][p];
        end
        if (first_start[s]) begin
          new_column_here[s][p] = p == 0;
        end else begin
          new_column_here[s][p] = distance[s][p] == step[s];
        end
      end
    end
  end

  // Bank address, (place div 2) * 48 + row; a new column starts at row 0
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (continues[s]) begin
        slot_write_addr[s] = place_base(newest_place[s][3:1]) + {2'b00, beat_row};
        slot_write_odd[s]  = newest_place[s][0];
      end else if (first_start[s]) begin
        slot_write_addr[s] = 8'd0;
        slot_write_odd[s]  = 1'b0;
      end else begin
        slot_write_addr[s] = place_base(new_place[s][3:1]);
        slot_write_odd[s]  = new_place[s][0];
      end
    end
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
        recent_start[s]   <= 2'b00;
        place_state[s]    <= '0;
      end else begin
        recent_start[s] <= {recent_start[s][0], take[s] && starts[s]};
        if (take[s]) begin

          // New column
          if (starts[s]) begin
            for (int p = 0; p < PLACES; p++) begin
              if (new_column_here[s][p]) begin
                place_state[s][p] <= FILLING;
              end else if (next_start[s]) begin
                if (wide_gap[s]) begin
                  place_state[s][p] <= EMPTY;
                end else if (distance[s][p] == 4'd0) begin
                  if (newest_filling[s]) begin
                    place_state[s][p] <= LOST;
                  end
                end else if (distance[s][p] < step[s]) begin
                  place_state[s][p] <= EMPTY;
                end
              end
            end
            has_newest[s]     <= 1'b1;
            newest_filling[s] <= 1'b1;
            next_row[s]       <= 6'd1;
          end

          // Next row of the newest column
          if (continues[s]) begin
            next_row[s] <= next_row[s] + 6'd1;
            if (beat_row == LAST_ROW) begin
              newest_filling[s] <= 1'b0;
              for (int p = 0; p < PLACES; p++) begin
                if (4'(p) == newest_place[s]) begin
                  place_state[s][p] <= COMPLETE;
                end
              end
            end
          end

        end
      end
    end
  end

  // Newest column, its place and the column tags
  // A column starts only on a row 0 beat, so the gate opens on those alone.
  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (beat_valid && row_zero),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst && !ring_clear[s] && take[s] && starts[s]) begin
        newest_column[s] <= beat_column;
        newest_place[s]  <= first_start[s] ? 4'd0 : new_place[s];
      end
      for (int p = 0; p < PLACES; p++) begin
        if (take[s] && starts[s] && new_column_here[s][p]) begin
          place_column[s][p] <= beat_column;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Replacement permission
  // ------------------------------------------------------------------
  // A held column lies exactly its place distance k behind the newest column,
  // so the checks work on k instead of each place's tag. The first stage forms
  // the distances to L - 1 and to each live block's first column.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      below_base[s] <= newest_centre - 8'd1 - newest_column[s];
      for (int e = 0; e < 4; e++) begin
        needed_base[s][e] <= newest_column[s] - entry_centre[8*e +: 8] + 8'd2;
      end
    end
    entry_live_seen   <= entry_live;
    entry_later_seen  <= entry_live & ~entry_before;
    centre_known_seen <= centre_known;
  end

  always_ff @(posedge clk) begin
    logic [1:0] state;
    for (int s = 0; s < 4; s++) begin
      for (int k = 1; k < PLACES; k++) begin
        state                  = state_at(place_state[s], place_sub(newest_place[s], 4'(k)));
        free_by_distance[s][k] <= state == EMPTY || (centre_known && state == LOST);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0]        below_distance;
    logic              below;
    logic              needed;
    logic              needed_later;
    logic              column_free;
    logic              column_later;
    logic [PLACES-1:1] replaceable;
    logic [PLACES-1:1] replaceable_later;
    logic              passed_replaceable;
    logic              passed_later;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < PLACES; k++) begin
        below_distance = below_base[s] + 8'(k);
        below          = below_distance != 8'd0 && !below_distance[7];
        needed         = 1'b0;
        needed_later   = 1'b0;
        for (int e = 0; e < 4; e++) begin
          if (needed_base[s][e] >= 8'(k) && needed_base[s][e] <= 8'(k + 4)) begin
            needed       = needed || entry_live_seen[e];
            needed_later = needed_later || entry_later_seen[e];
          end
        end
        column_free    = centre_known_seen && below && !needed;
        column_later   = centre_known_seen && below && !needed_later;
        if (k == 0) begin
          newest_replaceable[s] <= column_free;
          newest_later[s]       <= column_later;
        end else begin
          replaceable[k]       = free_by_distance[s][k] || column_free;
          replaceable_later[k] = free_by_distance[s][k] || column_later;
        end
      end
      // A gap of g replaces the g oldest places
      older_replaceable[s] <= &replaceable[PLACES-1:1];
      older_later[s]       <= &replaceable_later[PLACES-1:1];
      passed_replaceable    = 1'b1;
      passed_later          = 1'b1;
      for (int g = 1; g < PLACES; g++) begin
        passed_replaceable  = passed_replaceable && replaceable[PLACES-g];
        passed_later        = passed_later && replaceable_later[PLACES-g];
        start_allowed[s][g] <= passed_replaceable;
        later_allowed[s][g] <= passed_later;
      end
    end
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
      write_valid <= |(take & (starts | continues));
      drop_pulse  <= |(take & ~(starts | continues));
      lost_pulse  <= |(take & next_start & newest_filling);
    end
  end

  // Loaded on every beat offered, since write_valid qualifies them
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= beat_slot;
    write_odd  <= slot_write_odd[beat_slot];
    write_addr <= slot_write_addr[beat_slot];
    write_data <= beat[127:0];
  end

  // ------------------------------------------------------------------
  // Supply query
  // ------------------------------------------------------------------
  logic [PLACES-1:0][7:0] query_columns;
  logic [PLACES-1:0][1:0] query_states;
  logic [4:0]             held;
  logic [4:0]             passed;
  logic                   head_start;
  logic                   other_stalled;

  // A start of the queried slot at the head of the stream has decided the
  // columns below it, and a stalled beat of another slot holds back the
  // queried slot's own beats until the searched block has left, so both
  // count before the beat is written.
  assign head_start    = beat_valid && own[query_slot] && starts[query_slot] && !discard[query_slot];
  assign other_stalled = place_stalled && beat_slot != query_slot;

  assign query_columns = place_column[query_slot];
  assign query_states  = place_state[query_slot];

  always_comb begin
    logic [7:0] wanted;
    logic [7:0] lead;
    logic [7:0] ahead;
    for (int j = 0; j < 5; j++) begin
      wanted                 = query_centre + 8'(j) - 8'd2;
      lead                   = wanted - newest_column[query_slot];
      held[j]                = 1'b0;
      supply_place[4*j +: 4] = 4'd0;
      for (int p = 0; p < PLACES; p++) begin
        if (query_states[p] == COMPLETE && query_columns[p] == wanted) begin
          held[j]                = 1'b1;
          supply_place[4*j +: 4] = supply_place[4*j +: 4] | 4'(p);
        end
      end
      ahead                  = wanted - beat_column;
      passed[j]              = (has_newest[query_slot] && lead[7]) || (head_start && ahead[7]);
    end
  end

  assign supply_ready = &held;
  assign supply_never = |(~held & passed) || (!supply_ready && other_stalled);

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
