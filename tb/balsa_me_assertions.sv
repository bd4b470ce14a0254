// ------------------------------------------------------------------
// balsa_me_assertions.sv  Bound assertions on internal design rules
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Generation rule: no candidate read before a discard updates a minimum
// ------------------------------------------------------------------

// The epoch counts discards without wrapping and follows each read beat
// through the same stages as the design's 3-bit generation.
module generation_check (
  input logic       clk,
  input logic       rst,
  input logic       discard,
  input logic [2:0] generation,
  input logic [2:0] state,
  input logic       hold_load,
  input logic       seq_active,
  input logic       cand_valid,
  input logic       take_candidate,
  input logic       take_done
);

  localparam logic [2:0] FINISH = 3'd7;

  int unsigned epoch          = 0;
  int unsigned stage_epoch    [0:7];
  int unsigned stage_time     [0:7];
  int unsigned cand_epoch     = 0;
  int unsigned cand_time      = 0;
  int unsigned pipe_epoch     [0:5];
  int unsigned pipe_time      [0:5];
  int unsigned now            = 0;
  int unsigned last_discard   = 0;
  int unsigned discards       = 0;
  int unsigned spacing_min    = '1;
  int unsigned flight_max     = 0;
  int unsigned stale_dropped  = 0;
  int unsigned stale_age_max  = 0;
  int unsigned taken          = 0;

  always @(posedge clk) begin
    now <= now + 1;
    if (rst) begin
      epoch <= 0;
    end else if (discard) begin
      epoch    <= epoch + 1;
      discards <= discards + 1;
      if (discards > 0 && now - last_discard < spacing_min)
        spacing_min <= now - last_discard;
      last_discard <= now;
    end

    stage_epoch[0] <= epoch;
    stage_time[0]  <= now;
    for (int k = 1; k <= 7; k++) begin
      stage_epoch[k] <= stage_epoch[k-1];
      stage_time[k]  <= stage_time[k-1];
    end
    if (hold_load) begin
      cand_epoch <= stage_epoch[7];
      cand_time  <= stage_time[7];
    end else if (!seq_active && state == FINISH) begin
      cand_epoch <= epoch;
      cand_time  <= now;
    end
    pipe_epoch[0] <= cand_epoch;
    pipe_time[0]  <= cand_time;
    for (int k = 1; k <= 5; k++) begin
      pipe_epoch[k] <= pipe_epoch[k-1];
      pipe_time[k]  <= pipe_time[k-1];
    end

    if (!rst) begin
      assert (generation == epoch[2:0])
        else $error("generation check: generation %0d lost step with %0d discards", generation, epoch);
      if (cand_valid && cand_epoch != epoch) begin
        stale_dropped <= stale_dropped + 1;
        if (epoch - cand_epoch > stale_age_max)
          stale_age_max <= epoch - cand_epoch;
      end
      if ((take_candidate || take_done) && !discard) begin
        taken <= taken + 1;
        if (take_candidate && now - pipe_time[5] > flight_max)
          flight_max <= now - pipe_time[5];
        assert (pipe_epoch[5] == epoch)
          else $error("generation rule: a candidate read %0d discards ago updates a minimum", epoch - pipe_epoch[5]);
      end
    end
  end

  final
    $display("generation check: %0d discards at least %0d cycles apart, %0d stale candidates dropped (at most %0d discards old), %0d minimum updates, longest flight from read to minimum %0d cycles",
             discards, spacing_min, stale_dropped, stale_age_max, taken, flight_max);

endmodule

bind balsa_me generation_check u_generation_check (
  .clk           (clk),
  .rst           (u_search_ctl.rst),
  .discard       (u_search_ctl.discard),
  .generation    (u_search_ctl.generation),
  .state         (u_search_ctl.state),
  .hold_load     (u_search_ctl.hold_load),
  .seq_active    (u_search_ctl.seq_active),
  .cand_valid    (u_search_ctl.cand_valid),
  .take_candidate(u_cost_select.take_candidate),
  .take_done     (u_cost_select.take_done)
);

// ------------------------------------------------------------------
// Column group clock gate closed from the first reset edge on
// ------------------------------------------------------------------

module group_gate_check (
  input logic clk,
  input logic rst,
  input logic clock_enable
);

  logic reset_seen = 1'b0;

  // An unknown enable after a reset edge fails too, since the reset must have set it.
  always @(posedge clk) begin
    assert (!(reset_seen && clock_enable !== 1'b0))
      else $error("clock gate rule: column group clock enabled after a core reset edge");
    reset_seen <= rst === 1'b1;
  end

endmodule

bind sad_group group_gate_check u_group_gate_check (
  .clk         (clk),
  .rst         (rst),
  .clock_enable(clock_enable)
);

// ------------------------------------------------------------------
// Supply query centre held outside IDLE
// ------------------------------------------------------------------

module query_centre_check (
  input logic       clk,
  input logic [2:0] state,
  input logic [7:0] query_centre
);

  localparam logic [2:0] IDLE = 3'd0;

  logic       searching = 1'b0;
  logic [7:0] centre;

  // Four-state simulators start with the state unknown, which is not yet a search.
  always @(posedge clk) begin
    assert (!(searching && query_centre !== centre))
      else $error("query centre rule: centre changed from %0d to %0d outside IDLE", centre, query_centre);
    searching <= !$isunknown(state) && state != IDLE;
    centre    <= query_centre;
  end

endmodule

bind search_ctl query_centre_check u_query_centre_check (
  .clk         (clk),
  .state       (state),
  .query_centre(query_centre)
);
