// ------------------------------------------------------------------
// cost_select.sv  Candidate cost, minimum and result register
// ------------------------------------------------------------------

module cost_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        block_start,
  input  logic [7:0]  start_tag,
  input  logic [9:0]  start_pred_x,
  input  logic [9:0]  start_pred_y,
  input  logic [7:0]  start_lambda,
  input  logic        start_requeued,

  input  logic        cand_valid,
  input  logic [15:0] cand_sad,
  input  logic [6:0]  cand_dx,
  input  logic [5:0]  cand_dy,
  input  logic [1:0]  cand_slot,
  input  logic [2:0]  cand_generation,
  input  logic        cand_done,
  input  logic [3:0]  cand_searched,
  input  logic [2:0]  generation,

  input  logic        discard,
  input  logic        withdraw,
  output logic        busy,
  output logic        result_load,

  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        transfer
);

  localparam int STAGES = 6;

  // ------------------------------------------------------------------
  // Stage control
  // ------------------------------------------------------------------

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] done_q;
  logic              pipe_enable;
  logic              pipe_clk;

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      valid_q <= '0;
      done_q  <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], cand_valid && (cand_generation == generation)};
      done_q  <= {done_q[STAGES-2:0], cand_done && (cand_generation == generation)};
    end
  end

  assign pipe_enable = cand_valid || cand_done || (|valid_q[STAGES-2:0]) || (|done_q[STAGES-2:0]);

  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // ------------------------------------------------------------------
  // Block parameters
  // ------------------------------------------------------------------

  logic       param_clk;
  logic [7:0] tag;
  logic [9:0] pred_x;
  logic [9:0] pred_y;
  logic [7:0] lambda;
  logic       requeued;

  clock_gate u_param_gate (
    .clk        (clk),
    .enable     (block_start),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk) begin
    tag      <= start_tag;
    pred_x   <= start_pred_x;
    pred_y   <= start_pred_y;
    lambda   <= start_lambda;
    requeued <= start_requeued;
  end

  // ------------------------------------------------------------------
  // Candidate pipeline
  // ------------------------------------------------------------------

  // Input register, beside the array's hand-off
  logic [15:0] sad0;
  logic [6:0]  dx0;
  logic [5:0]  dy0;
  logic [1:0]  slot0;
  logic [3:0]  searched0;

  always_ff @(posedge pipe_clk) begin
    sad0      <= cand_sad;
    dx0       <= cand_dx;
    dy0       <= cand_dy;
    slot0     <= cand_slot;
    searched0 <= cand_searched;
  end

  // Distance terms and raster index
  logic [5:0]         row_index0;
  logic [6:0]         column_index0;
  logic signed [10:0] offset_x1;
  logic signed [10:0] offset_y1;
  logic [11:0]        raster1;
  logic [15:0]        sad1;
  logic [6:0]         dx1;
  logic [5:0]         dy1;
  logic [1:0]         slot1;
  logic [3:0]         searched1;

  assign row_index0    = dy0 + 6'd16;
  assign column_index0 = dx0 + 7'd32;

  always_ff @(posedge pipe_clk) begin
    offset_x1 <= 11'(signed'(dx0)) - 11'(signed'(pred_x));
    offset_y1 <= 11'(signed'(dy0)) - 11'(signed'(pred_y));
    raster1   <= {row_index0, 6'd0} + {6'd0, row_index0} + {5'd0, column_index0};
    sad1      <= sad0;
    dx1       <= dx0;
    dy1       <= dy0;
    slot1     <= slot0;
    searched1 <= searched0;
  end

  // Absolute values
  logic [10:0] magnitude_x2;
  logic [10:0] magnitude_y2;
  logic [11:0] raster2;
  logic [15:0] sad2;
  logic [6:0]  dx2;
  logic [5:0]  dy2;
  logic [1:0]  slot2;
  logic [3:0]  searched2;

  always_ff @(posedge pipe_clk) begin
    magnitude_x2 <= offset_x1[10] ? 11'(-offset_x1) : 11'(offset_x1);
    magnitude_y2 <= offset_y1[10] ? 11'(-offset_y1) : 11'(offset_y1);
    raster2      <= raster1;
    sad2         <= sad1;
    dx2          <= dx1;
    dy2          <= dy1;
    slot2        <= slot1;
    searched2    <= searched1;
  end

  // L1 distance
  logic [10:0] distance3;
  logic [11:0] raster3;
  logic [15:0] sad3;
  logic [6:0]  dx3;
  logic [5:0]  dy3;
  logic [1:0]  slot3;
  logic [3:0]  searched3;

  always_ff @(posedge pipe_clk) begin
    distance3 <= magnitude_x2 + magnitude_y2;
    raster3   <= raster2;
    sad3      <= sad2;
    dx3       <= dx2;
    dy3       <= dy2;
    slot3     <= slot2;
    searched3 <= searched2;
  end

  // Lambda times distance plus SAD, reduced to carry-save form
  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [18:0] product_row [0:8];
  logic [18:0] level1 [0:5];
  logic [18:0] level2 [0:3];
  logic [18:0] level3 [0:2];
  logic [18:0] cost_sum4;
  logic [18:2] cost_carry4;
  logic [11:0] raster4;
  logic [15:0] sad4;
  logic [6:0]  dx4;
  logic [5:0]  dy4;
  logic [1:0]  slot4;
  logic [3:0]  searched4;

  for (genvar i = 0; i < 8; i++) begin : g_product
    assign product_row[i] = 19'(distance3 & {11{lambda[i]}}) << i;
  end
  assign product_row[8] = 19'(sad3);

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign {level1[2*k+1], level1[2*k]} = compress(product_row[3*k], product_row[3*k+1], product_row[3*k+2]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
  end

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  // The carry's two low bits are always zero.
  always_ff @(posedge pipe_clk) begin
    cost_sum4   <= level3[0] ^ level3[1] ^ level3[2];
    cost_carry4 <= 17'(((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) >> 1);
    raster4   <= raster3;
    sad4      <= sad3;
    dx4       <= dx3;
    dy4       <= dy3;
    slot4     <= slot3;
    searched4 <= searched3;
  end

  // Final add and saturation
  logic [18:0] cost_full;
  logic [17:0] cost5;
  logic [11:0] raster5;
  logic [15:0] sad5;
  logic [6:0]  dx5;
  logic [5:0]  dy5;
  logic [1:0]  slot5;
  logic [3:0]  searched5;

  assign cost_full = cost_sum4 + {cost_carry4, 2'd0};

  always_ff @(posedge pipe_clk) begin
    cost5     <= cost_full[18] ? 18'h3FFFF : cost_full[17:0];
    raster5   <= raster4;
    sad5      <= sad4;
    dx5       <= dx4;
    dy5       <= dy4;
    slot5     <= slot4;
    searched5 <= searched4;
  end

  // ------------------------------------------------------------------
  // Running minimum
  // ------------------------------------------------------------------

  // Slots arrive in ascending order and a strict compare keeps the earlier
  // candidate, so equal cost and raster leave the lower slot in place.
  logic        have_minimum;
  logic        finished;
  logic        minimum_clk;
  logic        better;
  logic        take_candidate;
  logic        take_done;
  logic [17:0] min_cost;
  logic [11:0] min_raster;
  logic [15:0] min_sad;
  logic [6:0]  min_dx;
  logic [5:0]  min_dy;
  logic [1:0]  min_slot;
  logic [3:0]  searched;

  assign better         = !have_minimum || ({cost5, raster5} < {min_cost, min_raster});
  // A discard clears busy and have_minimum at the same edge, so these loads
  // need not wait for it, which keeps res_ready off the minimum's enables.
  assign take_candidate = valid_q[5] && busy && !finished && better;
  assign take_done      = done_q[5] && busy && !finished;

  clock_gate u_minimum_gate (
    .clk        (clk),
    .enable     (take_candidate || take_done),
    .test_enable(scan_en),
    .gated_clk  (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    if (take_candidate) begin
      min_cost   <= cost5;
      min_raster <= raster5;
      min_sad    <= sad5;
      min_dx     <= dx5;
      min_dy     <= dy5;
      min_slot   <= slot5;
    end
    if (take_done) begin
      searched <= searched5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      finished     <= 1'b0;
      have_minimum <= 1'b0;
    end else if (discard) begin
      busy         <= 1'b0;
      finished     <= 1'b0;
      have_minimum <= 1'b0;
    end else if (block_start) begin
      busy         <= 1'b1;
      finished     <= 1'b0;
      have_minimum <= 1'b0;
    end else begin
      if (take_candidate) begin
        have_minimum <= 1'b1;
      end
      if (take_done) begin
        finished <= 1'b1;
      end
      if (result_load) begin
        busy     <= 1'b0;
        finished <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  logic        result_clk;
  logic        result_valid;
  logic        no_reference;
  logic [62:0] result_word;

  // The port closes as the reset is asserted, a cycle before the register
  // clears, so no result transfers at an edge at which the core is in reset.
  assign res_valid    = result_valid && !port_reset;
  assign transfer     = res_valid && res_ready;
  assign result_load  = finished && !discard && (!res_valid || res_ready);
  assign no_reference = (searched == 4'd0);

  assign result_word[7:0]   = tag;
  assign result_word[9:8]   = no_reference ? 2'd0 : min_slot;
  assign result_word[16:10] = no_reference ? 7'd0 : min_dx;
  assign result_word[22:17] = no_reference ? 6'd0 : min_dy;
  assign result_word[40:23] = no_reference ? 18'd0 : min_cost;
  assign result_word[56:41] = no_reference ? 16'd0 : min_sad;
  assign result_word[60:57] = searched;
  assign result_word[61]    = requeued;
  assign result_word[62]    = no_reference;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data[62:0] <= result_word;
  end

  assign res_data[63] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (transfer || withdraw) begin
      result_valid <= 1'b0;
    end
  end

endmodule
