// ------------------------------------------------------------------
// balsa_me_tb.sv  Self-checking top-level testbench of balsa_me
// ------------------------------------------------------------------

`timescale 1ns/1ps

module balsa_me_tb;

  // ----------------------------------------------------------------
  // Limits and register map
  // ----------------------------------------------------------------

  localparam int          MAX_BLOCKS      = 512;
  localparam int          COST_MAX        = 262143;
  localparam int          BUDGET_CYCLES   = 18382;
  localparam int          CASE_GEN        = 32'h4000_0000;
  localparam int          PERIODIC_GEN    = 32'h2000_0000;
  localparam int          CONSTANT_GEN    = 32'h1000_0000;
  localparam int          NO_STOP         = 32'h3FFF_FFFF;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_SLOT       = 12'h010;
  localparam logic [11:0] ADDR_LOST_FRAME = 12'h020;
  localparam logic [11:0] ADDR_STATUS     = 12'h024;
  localparam logic [11:0] ADDR_WIN_ERRORS = 12'h028;
  localparam logic [11:0] ADDR_CUR_ERRORS = 12'h02C;
  localparam logic [31:0] ID_VALUE        = 32'h4D45_0100;

  // block states
  localparam int NEW      = 0;
  localparam int QUEUED   = 1;
  localparam int SENT     = 2;
  localparam int ACCEPTED = 3;
  localparam int LOADED   = 4;
  localparam int DONE     = 5;
  localparam int DROPPED  = 6;

  // expected searched mask
  localparam int SEARCHED_AUTO    = -2;
  localparam int SEARCHED_UNKNOWN = -1;

  // Loop bounds are variables so that the simulator keeps these loops as loops.
  int block_size   = 16;
  int window_rows  = 48;
  int window_width = 80;
  int dx_first     = -32;
  int dx_last      = 32;
  int dy_first     = -16;
  int dy_last      = 16;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         apb_clk     = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         win_valid   = 1'b0;
  logic         win_ready;
  logic [127:0] win_data    = '0;
  logic [1:0]   win_slot    = '0;
  logic [7:0]   win_col     = '0;
  logic [5:0]   win_row     = '0;
  logic         cur_valid   = 1'b0;
  logic         cur_ready;
  logic [127:0] cur_data    = '0;
  logic         cur_desc    = 1'b0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [63:0]  res_data;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [11:0]  scan_in     = '0;
  logic [11:0]  scan_out;

  balsa_me dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_data    (win_data),
    .win_slot    (win_slot),
    .win_col     (win_col),
    .win_row     (win_row),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_data    (cur_data),
    .cur_desc    (cur_desc),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real period_ns = 0.889;
  real half_high;
  real half_low;
  int  cycle     = 0;

  // Both half periods are whole picoseconds, so the period is exact at 1 ps resolution.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low  = period_ns - half_high;
    clock_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    clock_low_ps = $rtoi(half_low * 1000.0 + 0.5);
    forever begin
      #(half_low);
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core edge k (the edge at which cycle reads k) falls at low + k * period.
  longint clock_ps     = 889;
  longint clock_low_ps = 445;
  longint apb_ps       = 5000;
  longint apb_first_ps = 3800;

  // The simulator truncates $realtime to whole units inside a product, so it is read into a variable first.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return $rtoi(t * 1000.0 + 0.5);
  endfunction

  function automatic bit on_core_edge(longint t);
    return t >= clock_low_ps && (t - clock_low_ps) % clock_ps == 0;
  endfunction

  // index of the first core edge after time t
  function automatic int core_edge_after(longint t);
    if (t < clock_low_ps)
      return 0;
    return int'((t - clock_low_ps) / clock_ps) + 1;
  endfunction

  // ----------------------------------------------------------------
  // Errors and run control
  // ----------------------------------------------------------------

  string test_name     = "workload";
  int    error_count   = 0;
  bit    checks_on     = 1'b0;
  int    cycle_limit   = 2000000;
  int    watchdog      = 60000;
  int    progress      = 0;
  int    results_seen  = 0;
  bit    finished      = 1'b0;
  bit    verbose       = 1'b0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d results checked, %0d cycles, %0d errors", test_name, results_seen, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Random numbers, one stream per process
  // ----------------------------------------------------------------

  int unsigned random_state [6];

  function automatic int unsigned random_of(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_of(stream) % (high - low + 1));
  endfunction

  // ----------------------------------------------------------------
  // Reference pixels
  // ----------------------------------------------------------------

  logic [127:0] case_windows  [0:4095];
  logic [127:0] case_blocks   [0:255];
  logic [63:0]  case_variants [0:63];
  logic [63:0]  case_expect   [0:319];
  logic [31:0]  case_counts   [0:2];
  int           case_base     = -1000;
  int           case_sets     = 0;

  function automatic logic [7:0] hash_pixel(int gen, int column, int row, int k);
    logic [31:0] x;
    x = gen * 32'h9E37_79B1;
    x = x ^ (column * 32'h85EB_CA77);
    x = x ^ ((row * 16 + k + 7) * 32'hC2B2_AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  // Slots with equal gen hold equal pixels, a periodic gen repeats every column,
  // and a constant gen holds one value.
  function automatic logic [7:0] window_pixel(int gen, int column, int row, int k);
    int           set;
    int           place;
    logic [127:0] word;
    if (gen >= CASE_GEN && gen < CASE_GEN + 4 && column >= case_base && column < case_base + 5 * case_sets) begin
      set   = (column - case_base) / 5;
      place = (column - case_base) % 5;
      word  = case_windows[((set * 4 + gen - CASE_GEN) * 5 + place) * 48 + row];
      return word[8 * k +: 8];
    end
    if ((gen & PERIODIC_GEN) != 0)
      return hash_pixel(gen, 0, row, k);
    if ((gen & CONSTANT_GEN) != 0)
      return gen[7:0];
    return hash_pixel(gen, column, row, k);
  endfunction

  function automatic logic [127:0] window_beat(int gen, int column, int row);
    logic [127:0] word;
    for (int k = 0; k < block_size; k++)
      word[8 * k +: 8] = window_pixel(gen, column, row, k);
    return word;
  endfunction

  // ----------------------------------------------------------------
  // Slot table as firmware sees it
  // ----------------------------------------------------------------

  logic [3:0] fw_valid            = '0;
  logic [3:0] fw_long_term        = '0;
  logic [3:0] fw_ack              = '0;
  int         fw_frame            [4];
  int         slot_gen            [4];
  logic [3:0] slot_maybe_valid    = '0;
  logic [3:0] slot_surely_invalid = 4'hF;
  int         slot_last_valid     [4];
  int         slot_change_cycle   [4];

  // invalidation in flight: its edge lies between the write's setup phase and its pready
  bit         inval_busy          = 1'b0;
  logic [3:0] inval_mask          = '0;
  int         inval_start         = 0;
  int         inval_latency_max   = -1;
  int         inval_latency_min   = 1 << 30;
  bit         supply_full         = 1'b1;

  // Exact invalidation edge: a fixed count of core edges after the first core
  // edge that follows the write's access-phase edge, unless the two coincide.
  bit         edges_exact         = 1'b0;
  int         edge_count          = -1;
  int         inval_access        = -1;
  int         inval_edge          = -1;
  int         edge_checks         = 0;

  always @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (slot_maybe_valid[s])
        slot_last_valid[s] = cycle;

  // ----------------------------------------------------------------
  // Blocks
  // ----------------------------------------------------------------

  int           block_count = 0;
  int           next_tag    = 0;
  int           blk_tag          [MAX_BLOCKS];
  int           blk_centre       [MAX_BLOCKS];
  logic [3:0]   blk_request      [MAX_BLOCKS];
  int           blk_pred_x       [MAX_BLOCKS];
  int           blk_pred_y       [MAX_BLOCKS];
  int           blk_lambda       [MAX_BLOCKS];
  logic [127:0] blk_row          [MAX_BLOCKS][16];
  int           blk_rows         [MAX_BLOCKS];
  int           blk_offer        [MAX_BLOCKS];
  int           blk_state        [MAX_BLOCKS];
  logic [3:0]   blk_set          [MAX_BLOCKS];
  logic [1:0]   blk_requeue_ok   [MAX_BLOCKS];
  int           blk_set_cycle    [MAX_BLOCKS];
  bit           blk_ambiguous    [MAX_BLOCKS];
  int           blk_expect       [MAX_BLOCKS];
  bit           blk_has_model    [MAX_BLOCKS];
  logic [63:0]  blk_model        [MAX_BLOCKS];
  int           blk_desc_cycle   [MAX_BLOCKS];
  int           blk_accept_cycle [MAX_BLOCKS];
  int           blk_loaded_cycle [MAX_BLOCKS];
  int           blk_present_cycle[MAX_BLOCKS];
  int           blk_done_cycle   [MAX_BLOCKS];
  int           blk_gen          [MAX_BLOCKS][4];
  int           blk_withdrawn    [MAX_BLOCKS];
  logic [63:0]  blk_result       [MAX_BLOCKS];

  // blocks whose descriptor crossed the port and whose result has not, in queue order
  int           board [$];
  int           loaded_pending = 0;
  int           busy_cycles    = 0;

  function automatic int new_block(int centre, logic [3:0] request, int pred_x, int pred_y, int lambda);
    int id;
    id = block_count;
    if (block_count >= MAX_BLOCKS - 1) begin
      fail("block table full");
      return 0;
    end
    block_count++;
    blk_tag[id]           = next_tag;
    next_tag              = (next_tag + 1) & 255;
    blk_centre[id]        = centre;
    blk_request[id]       = request;
    blk_pred_x[id]        = pred_x;
    blk_pred_y[id]        = pred_y;
    blk_lambda[id]        = lambda;
    blk_rows[id]          = 16;
    blk_offer[id]         = 0;
    blk_state[id]         = NEW;
    blk_set[id]           = request;
    blk_requeue_ok[id]    = 2'b01;
    blk_set_cycle[id]     = 0;
    blk_ambiguous[id]     = 1'b0;
    blk_expect[id]        = SEARCHED_AUTO;
    blk_has_model[id]     = 1'b0;
    blk_model[id]         = '0;
    blk_desc_cycle[id]    = -1;
    blk_accept_cycle[id]  = -1;
    blk_loaded_cycle[id]  = -1;
    blk_present_cycle[id] = -1;
    blk_done_cycle[id]    = -1;
    blk_withdrawn[id]     = 0;
    blk_result[id]        = '0;
    for (int s = 0; s < 4; s++)
      blk_gen[id][s] = 0;
    for (int r = 0; r < block_size; r++)
      for (int q = 0; q < 4; q++)
        blk_row[id][r][32 * q +: 32] = random_of(0);
    return id;
  endfunction

  // Copies the block from a window of one slot content, with optional noise.
  function automatic void plant(int id, int gen, int dx, int dy, int noise);
    int x;
    int p;
    for (int r = 0; r < block_size; r++)
      for (int i = 0; i < block_size; i++) begin
        x = dx + 32 + i;
        p = window_pixel(gen, blk_centre[id] - 2 + x / 16, r + dy + 16, x % 16);
        if (noise > 0)
          p = p + random_range(0, -noise, noise);
        if (p < 0)
          p = 0;
        if (p > 255)
          p = 255;
        blk_row[id][r][8 * i +: 8] = p[7:0];
      end
  endfunction

  function automatic logic [127:0] descriptor_word(int id);
    logic [127:0] word;
    logic [31:0]  pred_x;
    logic [31:0]  pred_y;
    logic [31:0]  centre;
    word          = {random_of(0), random_of(0), random_of(0), random_of(0)};
    pred_x        = blk_pred_x[id];
    pred_y        = blk_pred_y[id];
    centre        = blk_centre[id];
    word[7:0]     = blk_tag[id][7:0];
    word[15:8]    = centre[7:0];
    word[19:16]   = blk_request[id];
    word[29:20]   = pred_x[9:0];
    word[39:30]   = pred_y[9:0];
    word[47:40]   = blk_lambda[id][7:0];
    return word;
  endfunction

  function automatic void send(int id);
    blk_state[id] = QUEUED;
    send_queue.push_back(id);
  endfunction

  function automatic void board_remove(int id);
    for (int i = 0; i < board.size(); i++)
      if (board[i] == id) begin
        board.delete(i);
        return;
      end
  endfunction

  // ----------------------------------------------------------------
  // Reference scoring
  // ----------------------------------------------------------------

  int score_window [48][80];
  int score_block  [16][16];

  function automatic void load_score_window(int gen, int centre);
    for (int w = 0; w < window_rows; w++)
      for (int x = 0; x < window_width; x++)
        score_window[w][x] = window_pixel(gen, centre - 2 + x / 16, w, x % 16);
  endfunction

  function automatic void load_score_block(int id);
    for (int r = 0; r < block_size; r++)
      for (int i = 0; i < block_size; i++)
        score_block[r][i] = blk_row[id][r][8 * i +: 8];
  endfunction

  function automatic void score_slot(int pred_x, int pred_y, int lambda,
                                     output int best_cost, output int best_raster, output int best_sad,
                                     output int best_dx, output int best_dy);
    int sad;
    int diff;
    int l1;
    int total;
    int cost;
    best_cost   = COST_MAX + 1;
    best_raster = 0;
    best_sad    = 0;
    best_dx     = 0;
    best_dy     = 0;
    for (int dy = dy_first; dy <= dy_last; dy++)
      for (int dx = dx_first; dx <= dx_last; dx++) begin
        sad = 0;
        for (int r = 0; r < block_size; r++)
          for (int i = 0; i < block_size; i++) begin
            diff = score_block[r][i] - score_window[r + dy + 16][dx + 32 + i];
            sad  = sad + ((diff < 0) ? -diff : diff);
          end
        l1    = ((dx > pred_x) ? dx - pred_x : pred_x - dx) + ((dy > pred_y) ? dy - pred_y : pred_y - dy);
        total = sad + lambda * l1;
        cost  = (total > COST_MAX) ? COST_MAX : total;
        // candidates come in raster order, so the first of equal costs is kept
        if (cost < best_cost) begin
          best_cost   = cost;
          best_raster = (dy + 16) * 65 + dx + 32;
          best_sad    = sad;
          best_dx     = dx;
          best_dy     = dy;
        end
      end
  endfunction

  function automatic logic [63:0] pack_result(int tag, int slot, int dx, int dy, int cost, int sad,
                                              logic [3:0] searched, bit requeued, bit no_reference);
    logic [63:0] word;
    logic [31:0] v_dx;
    logic [31:0] v_dy;
    logic [31:0] v_cost;
    logic [31:0] v_sad;
    logic [31:0] v_tag;
    logic [31:0] v_slot;
    v_dx         = dx;
    v_dy         = dy;
    v_cost       = cost;
    v_sad        = sad;
    v_tag        = tag;
    v_slot       = slot;
    word         = '0;
    word[7:0]    = v_tag[7:0];
    word[9:8]    = v_slot[1:0];
    word[16:10]  = v_dx[6:0];
    word[22:17]  = v_dy[5:0];
    word[40:23]  = v_cost[17:0];
    word[56:41]  = v_sad[15:0];
    word[60:57]  = searched;
    word[61]     = requeued;
    word[62]     = no_reference;
    return word;
  endfunction

  // Best result over the searched slots with the pixel content each slot held.
  function automatic logic [63:0] expected_result(int id, logic [3:0] searched, bit requeued);
    int cost;
    int raster;
    int sad;
    int dx;
    int dy;
    int win_cost;
    int win_raster;
    int win_sad;
    int win_dx;
    int win_dy;
    int win_slot;
    if (searched == 0)
      return pack_result(blk_tag[id], 0, 0, 0, 0, 0, 4'h0, requeued, 1'b1);
    load_score_block(id);
    win_slot   = -1;
    win_cost   = 0;
    win_raster = 0;
    win_sad    = 0;
    win_dx     = 0;
    win_dy     = 0;
    for (int s = 0; s < 4; s++)
      if (searched[s]) begin
        load_score_window(blk_gen[id][s], blk_centre[id]);
        score_slot(blk_pred_x[id], blk_pred_y[id], blk_lambda[id], cost, raster, sad, dx, dy);
        if (win_slot < 0 || cost < win_cost || (cost == win_cost && raster < win_raster)) begin
          win_slot   = s;
          win_cost   = cost;
          win_raster = raster;
          win_sad    = sad;
          win_dx     = dx;
          win_dy     = dy;
        end
      end
    return pack_result(blk_tag[id], win_slot, win_dx, win_dy, win_cost, win_sad, searched, requeued, 1'b0);
  endfunction

  function automatic string describe(logic [63:0] word);
    logic [31:0] dx;
    logic [31:0] dy;
    dx = {{25{word[16]}}, word[16:10]};
    dy = {{26{word[22]}}, word[22:17]};
    return $sformatf("tag %0d slot %0d dx %0d dy %0d cost %0d sad %0d searched %b requeued %0d no_reference %0d",
                     word[7:0], word[9:8], $signed(dx), $signed(dy), word[40:23], word[56:41], word[60:57],
                     word[61], word[62]);
  endfunction

  // ----------------------------------------------------------------
  // Result checks
  // ----------------------------------------------------------------

  function automatic bit slot_invalid_now(int s);
    if (slot_surely_invalid[s])
      return 1'b1;
    if (edges_exact && inval_busy && inval_mask[s] && inval_edge >= 0 && cycle > inval_edge)
      return 1'b1;
    if (inval_busy && inval_mask[s] && inval_latency_max >= 0 && cycle > inval_start + inval_latency_max + 3)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int expected_searched(int id);
    if (blk_expect[id] != SEARCHED_AUTO)
      return blk_expect[id];
    if (!supply_full || blk_ambiguous[id])
      return SEARCHED_UNKNOWN;
    for (int s = 0; s < 4; s++)
      if (blk_set[id][s] && slot_change_cycle[s] > blk_set_cycle[id])
        return SEARCHED_UNKNOWN;
    return int'(blk_set[id] & fw_valid);
  endfunction

  task automatic check_result(logic [63:0] word);
    int          id;
    int          found;
    int          want;
    logic [3:0]  searched;
    logic [63:0] expected;
    results_seen++;
    progress = cycle;
    if (board.size() == 0) begin
      fail($sformatf("result with no block outstanding: %s", describe(word)));
      return;
    end
    id = board[0];
    if (word[7:0] != blk_tag[id][7:0]) begin
      found = -1;
      for (int i = 0; i < board.size(); i++)
        if (blk_tag[board[i]][7:0] == word[7:0])
          found = i;
      fail($sformatf("result out of queue order: expected tag %0d, got %s", blk_tag[id], describe(word)));
      if (found < 0)
        return;
      id = board[found];
      board.delete(found);
    end else begin
      void'(board.pop_front());
    end
    if (blk_state[id] == LOADED)
      loaded_pending--;
    blk_state[id]      = DONE;
    blk_done_cycle[id] = cycle;
    blk_result[id]     = word;
    searched           = word[60:57];
    if (verbose)
      $display("result at cycle %0d: %s", cycle, describe(word));

    // fields
    if (word[63])
      fail($sformatf("bit 63 set: %s", describe(word)));
    if (word[62] != (searched == 0))
      fail($sformatf("no_reference disagrees with the searched mask: %s", describe(word)));
    if (word[62] && word[56:8] != '0)
      fail($sformatf("no_reference result with nonzero fields: %s", describe(word)));
    if (!blk_requeue_ok[id][word[61]])
      fail($sformatf("requeued should be %0d: %s", !word[61], describe(word)));

    // slot sets
    if ((searched & ~blk_set[id]) != 0)
      fail($sformatf("searched %b outside the current slot set %b: %s", searched, blk_set[id], describe(word)));
    for (int s = 0; s < 4; s++)
      if (searched[s] && slot_last_valid[s] < blk_desc_cycle[id])
        fail($sformatf("slot %0d searched though invalid for the whole life of the block: %s", s, describe(word)));
    want = expected_searched(id);
    if (want >= 0 && int'(searched) != want)
      fail($sformatf("searched should be %b: %s", want[3:0], describe(word)));

    // named slot and bit-exact search
    if (!word[62]) begin
      if (!searched[word[9:8]])
        fail($sformatf("named slot not in the searched mask: %s", describe(word)));
      if (slot_invalid_now(word[9:8]))
        fail($sformatf("result names slot %0d, invalid at its transfer edge: %s", word[9:8], describe(word)));
      expected = expected_result(id, searched, word[61]);
      if (expected != word)
        fail($sformatf("search mismatch for searched %b: got %s, expected %s", searched, describe(word),
                       describe(expected)));
    end
    if (blk_has_model[id] && word != blk_model[id])
      fail($sformatf("differs from the model vector: got %s, model %s", describe(word), describe(blk_model[id])));
  endtask

  // ----------------------------------------------------------------
  // Result port monitor
  // ----------------------------------------------------------------

  int          res_mode       = 0;
  int          ready_from     = 0;
  int          res_percent    = 100;
  bit          last_valid     = 1'b0;
  bit          last_taken     = 1'b0;
  logic [63:0] last_data      = '0;
  int          withdrawals    = 0;
  int          res_transfers  = 0;

  always @(posedge clk) begin
    case (res_mode)
      0:       res_ready <= 1'b1;
      1:       res_ready <= (random_of(3) % 100) < res_percent;
      2:       res_ready <= 1'b0;
      4:       res_ready <= cycle >= ready_from;
      default: res_ready <= ~res_ready;
    endcase
  end

  task automatic presentation_start();
    int id;
    if (board.size() == 0)
      return;
    id = board[0];
    if (res_data[7:0] != blk_tag[id][7:0])
      return;
    blk_present_cycle[id] = cycle;
    for (int s = 0; s < 4; s++)
      blk_gen[id][s] = slot_gen[s];
  endtask

  task automatic withdrawal(logic [63:0] word);
    int latency;
    if (!inval_busy || word[62] || !inval_mask[word[9:8]]) begin
      fail($sformatf("res_valid fell without a transfer: %s", describe(word)));
      return;
    end
    withdrawals++;
    if (board.size() > 0)
      blk_withdrawn[board[0]]++;
    if (edges_exact && edge_count < 0 && inval_access >= 0) begin
      edge_count = cycle - 1 - inval_access;
      inval_edge = cycle - 1;
    end else if (edges_exact && inval_edge >= 0) begin
      edge_checks++;
      if (cycle - 1 != inval_edge)
        fail($sformatf("withdrawal at edge %0d, the invalidation edge was predicted at %0d", cycle - 1, inval_edge));
    end
    latency = cycle - 1 - inval_start;
    if (latency > inval_latency_max)
      inval_latency_max = latency;
    if (latency < inval_latency_min)
      inval_latency_min = latency;
  endtask

  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (res_valid && (!last_valid || last_taken))
        presentation_start();
      if (last_valid && !last_taken) begin
        if (!res_valid && core_reset_rise < 0)
          ;
        else if (!res_valid)
          withdrawal(last_data);
        else if (res_data != last_data)
          fail($sformatf("res_data changed while waiting: %s became %s", describe(last_data), describe(res_data)));
      end
      if (res_valid && res_ready) begin
        res_transfers++;
        check_result(res_data);
      end
      if (loaded_pending > 0)
        busy_cycles++;
      last_valid = res_valid;
      last_taken = res_valid && res_ready;
      last_data  = res_data;
    end else begin
      last_valid = 1'b0;
      last_taken = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Window source
  // ----------------------------------------------------------------

  bit           win_run          = 1'b0;
  logic [3:0]   win_on           = '0;
  int           win_col_next     [4];
  int           win_row_next     [4];
  int           win_stop_col     [4];
  int           win_stop_row     [4];
  int           win_jump_from    [4];
  int           win_jump_to      [4];
  int           jump_from        [$];
  int           jump_to          [$];
  int           win_gap_percent  = 0;
  int           win_rr           = 0;
  logic [143:0] win_manual       [$];
  int           win_taken        = 0;
  int           win_last_taken   = -1;
  bit           win_limit_on     = 1'b1;
  bit           centre_known     = 1'b0;
  int           newest_centre    = 0;
  int           win_first_col    [4];

  // flood of generated beats: beat i goes to slot flood_slot + i mod flood_slots,
  // at column flood_column + (i div flood_slots) * flood_step
  int           flood_count      = 0;
  int           flood_index      = 0;
  int           flood_slot       = 0;
  int           flood_slots      = 1;
  int           flood_column     = 0;
  int           flood_step       = 0;
  int           flood_row        = 0;

  function automatic int next_column(int s, int column);
    if (column == win_jump_from[s])
      return win_jump_to[s];
    for (int i = 0; i < jump_from.size(); i++)
      if (column == jump_from[i])
        return jump_to[i];
    return column + 1;
  endfunction

  // Highest column that can start without replacing one a held block needs. A
  // beat the design must hold back would stop every slot behind it, because the
  // stream is taken in order.
  function automatic int column_limit(int s);
    int oldest;
    if (!win_limit_on)
      return NO_STOP;
    if (!centre_known)
      return win_first_col[s] + 9;
    oldest = newest_centre;
    for (int i = 0; i < board.size(); i++)
      if (blk_centre[board[i]] < oldest)
        oldest = blk_centre[board[i]];
    return (newest_centre + 8 < oldest + 7) ? newest_centre + 8 : oldest + 7;
  endfunction

  function automatic bit win_may_send(int s);
    if (!win_on[s])
      return 1'b0;
    if (win_row_next[s] == 0 && win_col_next[s] > column_limit(s))
      return 1'b0;
    if (win_col_next[s] < win_stop_col[s])
      return 1'b1;
    return win_col_next[s] == win_stop_col[s] && win_row_next[s] < win_stop_row[s];
  endfunction

  // The lowest column goes first, as a DMA fetching in column order would, so a
  // slot restarted at an older column is not held behind a slot whose ring is full.
  always @(posedge clk) begin
    int pick;
    int best;
    int position;
    int s;
    logic [31:0] column;
    logic [31:0] row;
    if (win_valid && win_ready) begin
      win_taken++;
      win_last_taken = cycle;
    end
    if (!win_valid || win_ready) begin
      win_valid <= 1'b0;
      if (win_manual.size() > 0) begin
        {win_row, win_col, win_slot, win_data} <= win_manual.pop_front();
        win_valid <= 1'b1;
      end else if (flood_index < flood_count) begin
        column    = flood_column + (flood_index / flood_slots) * flood_step;
        row       = flood_row;
        position  = flood_slot + flood_index % flood_slots;
        win_valid <= 1'b1;
        win_slot  <= position[1:0];
        win_col   <= column[7:0];
        win_row   <= row[5:0];
        win_data  <= {4{flood_index}};
        flood_index++;
      end else if (win_run && (random_of(1) % 100) >= win_gap_percent) begin
        pick = -1;
        best = NO_STOP;
        for (int i = 0; i < 4; i++) begin
          s = (win_rr + i) % 4;
          if (win_may_send(s)) begin
            position = win_col_next[s] * 64 + win_row_next[s];
            if (position < best) begin
              best = position;
              pick = s;
            end
          end
        end
        if (pick >= 0) begin
          column    = win_col_next[pick];
          row       = win_row_next[pick];
          win_valid <= 1'b1;
          win_slot  <= pick[1:0];
          win_col   <= column[7:0];
          win_row   <= row[5:0];
          win_data  <= window_beat(slot_gen[pick], win_col_next[pick], win_row_next[pick]);
          win_row_next[pick]++;
          if (win_row_next[pick] == 48) begin
            win_row_next[pick] = 0;
            win_col_next[pick] = next_column(pick, win_col_next[pick]);
          end
          win_rr = (pick + 1) % 4;
        end
      end
    end
  end

  function automatic void manual_beat(int s, int column, int row, logic [127:0] data);
    logic [31:0] c;
    logic [31:0] r;
    logic [31:0] sl;
    c  = column;
    r  = row;
    sl = s;
    win_manual.push_back({r[5:0], c[7:0], sl[1:0], data});
  endfunction

  function automatic void start_source(logic [3:0] slots, int first_column);
    for (int s = 0; s < 4; s++)
      if (slots[s]) begin
        win_col_next[s]  = first_column;
        win_row_next[s]  = 0;
        win_first_col[s] = first_column;
        win_stop_col[s] = NO_STOP;
        win_stop_row[s] = 0;
      end
    win_on  = win_on | slots;
    win_run = 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Current-block source
  // ----------------------------------------------------------------

  bit   cur_run         = 1'b0;
  int   cur_gap_percent = 0;
  int   send_queue      [$];
  bit   cur_busy        = 1'b0;
  int   cur_item        = 0;
  int   cur_next        = 0;
  int   cur_last        = 0;
  int   cur_beat_id     = -1;
  int   cur_beat_index  = 0;
  int   cur_loading     = -1;
  int   cur_pause_id    = -1;
  int   cur_pause_beat  = 99;
  int   cur_errors_due  = 0;
  int   cur_taken_count = 0;
  int   cur_last_taken  = -1;

  function automatic int accepted_entries();
    int n;
    n = 0;
    for (int i = 0; i < board.size(); i++)
      if (blk_state[board[i]] == ACCEPTED || blk_state[board[i]] == LOADED)
        n++;
    return n;
  endfunction

  task automatic cur_taken();
    int id;
    id = cur_beat_id;
    cur_taken_count++;
    cur_last_taken = cycle;
    if (cur_beat_index == 0) begin
      if (cur_loading >= 0) begin
        board_remove(cur_loading);
        blk_state[cur_loading] = DROPPED;
        cur_errors_due++;
      end
      board.push_back(id);
      blk_state[id]      = SENT;
      blk_desc_cycle[id] = cycle;
      blk_set_cycle[id]  = cycle - 1;
      cur_loading        = id;
    end else if (id >= 0 && cur_loading == id) begin
      // Two beats fit in the skid buffer, so row 2 crossing the port proves the descriptor left it.
      if (cur_beat_index == 2) begin
        blk_state[id]        = ACCEPTED;
        blk_accept_cycle[id] = cycle;
        newest_centre        = blk_centre[id];
        centre_known         = 1'b1;
        if (accepted_entries() > 4)
          fail($sformatf("block tag %0d took a fifth queue entry", blk_tag[id]));
      end
      if (cur_beat_index == 16) begin
        blk_state[id]        = LOADED;
        blk_loaded_cycle[id] = cycle;
        loaded_pending++;
        cur_loading          = -1;
      end
    end else begin
      cur_errors_due++;
    end
  endtask

  always @(posedge clk) begin
    int item;
    if (cur_valid && cur_ready)
      cur_taken();
    if (!cur_valid || cur_ready) begin
      cur_valid <= 1'b0;
      cur_desc  <= 1'b0;
      if (cur_run) begin
        if (!cur_busy && send_queue.size() > 0) begin
          item = send_queue[0];
          if (item < 0 || cycle >= blk_offer[item]) begin
            void'(send_queue.pop_front());
            cur_busy = 1'b1;
            cur_item = item;
            cur_next = (item < 0) ? 1 : 0;
            cur_last = (item < 0) ? -item : blk_rows[item];
          end
        end
        if (cur_busy && !(cur_item == cur_pause_id && cur_next >= cur_pause_beat)
            && (random_of(2) % 100) >= cur_gap_percent) begin
          cur_valid <= 1'b1;
          if (cur_next == 0) begin
            cur_desc <= 1'b1;
            cur_data <= descriptor_word(cur_item);
          end else if (cur_item >= 0) begin
            cur_data <= blk_row[cur_item][cur_next - 1];
          end else begin
            cur_data <= {random_of(2), random_of(2), random_of(2), random_of(2)};
          end
          cur_beat_id    = (cur_item >= 0) ? cur_item : -1;
          cur_beat_index = cur_next;
          if (cur_item >= 0 && cur_next == 0)
            blk_state[cur_item] = QUEUED;
          cur_next++;
          if (cur_next > cur_last)
            cur_busy = 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Reset monitors and watchdog
  // ----------------------------------------------------------------

  int core_reset_fall  = 0;
  int core_reset_rise  = -1;
  int ready_after_reset = -1;
  int win_ready_first  = -1;
  int cur_ready_first  = -1;
  int win_first_taken  = -1;
  int cur_first_taken  = -1;
  int apb_reset_edges  = 0;

  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (core_reset_fall >= 0 && cycle >= core_reset_fall + 6 && (core_reset_rise < 0 || cycle <= core_reset_rise + 30))
        if (win_ready || cur_ready || res_valid)
          fail($sformatf("port active during core reset: win_ready %b cur_ready %b res_valid %b",
                         win_ready, cur_ready, res_valid));
      if (core_reset_rise >= 0 && ready_after_reset < 0 && (win_ready || cur_ready))
        ready_after_reset = cycle;
      if (core_reset_rise >= 0 && win_ready_first < 0 && win_ready)
        win_ready_first = cycle;
      if (core_reset_rise >= 0 && cur_ready_first < 0 && cur_ready)
        cur_ready_first = cycle;
      if (core_reset_rise >= 0 && win_first_taken < 0 && win_ready && win_valid)
        win_first_taken = cycle;
      if (core_reset_rise >= 0 && cur_first_taken < 0 && cur_ready && cur_valid)
        cur_first_taken = cycle;
      if (board.size() == 0 && send_queue.size() == 0 && !cur_busy)
        progress = cycle;
      if (cycle - progress > watchdog) begin
        fail($sformatf("watchdog: no result for %0d cycles with %0d blocks outstanding", watchdog, board.size()));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail("run passed its cycle limit");
        finish_run();
      end
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (checks_on && !finished && apb_reset_edges > 3 && (apb_pready || apb_pslverr))
      fail($sformatf("APB response during APB reset, %0d edges after apb_rst_n fell: pready %b pslverr %b",
                     apb_reset_edges, apb_pready, apb_pslverr));
  end

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------

  bit         apb_opens_inval = 1'b0;
  logic [3:0] apb_inval_mask  = '0;
  int         apb_setup_cycle = 0;
  int         apb_access_cycle = 0;

  // Back to back: the next setup phase follows the access phase that ends,
  // with psel held, which is the highest rate APB3 allows.
  bit         apb_chain       = 1'b0;
  bit         apb_chained     = 1'b0;

  // In test=edges and test=reset_edge the master drives just after each APB
  // edge, from reset on, because a drive at the edge itself is seen by the
  // bridge at that edge or the next, depending on the simulator's order of
  // processes.
  real        apb_skew        = 0.0;
  longint     skew_ps         = 0;
  longint     setup_edge      = 0;

  // Response as the next apb_clk edge sees it
  // The outputs change only at rising edges, so a copy taken at the falling
  // edge is what the bus samples. Reading the ports right after the rising
  // edge would depend on the simulator's order of processes.
  logic        apb_ready_seen  = 1'b0;
  logic        apb_error_seen  = 1'b0;
  logic [31:0] apb_rdata_seen  = '0;

  always @(negedge apb_clk) begin
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_rdata_seen = apb_prdata;
  end

  // status: 0 done, 1 pslverr, 2 cut by APB reset, 3 no pready
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    int waits;
    bit chained;
    waits  = 0;
    status = 3;
    rdata  = '0;
    chained = apb_chained;
    if (!apb_chained) begin
      @(posedge apb_clk);
      if (apb_skew > 0.0)
        #(apb_skew);
    end
    apb_chained     = 1'b0;
    apb_psel        <= 1'b1;
    apb_penable     <= 1'b0;
    apb_pwrite      <= write;
    apb_paddr       <= address;
    apb_pwdata      <= wdata;
    apb_setup_cycle = cycle;
    if (apb_opens_inval) begin
      inval_busy   = 1'b1;
      inval_mask   = apb_inval_mask;
      inval_start  = cycle;
      // A chained access can wait in the bridge for the last acknowledge to fall.
      setup_edge   = now_ps() - skew_ps;
      inval_access = (chained || on_core_edge(setup_edge + apb_ps)) ? -1 : core_edge_after(setup_edge + apb_ps);
      inval_edge   = (inval_access >= 0 && edge_count >= 0) ? inval_access + edge_count : -1;
    end
    @(posedge apb_clk);
    if (apb_skew > 0.0)
      #(apb_skew);
    apb_penable      <= 1'b1;
    apb_access_cycle = cycle;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        status = 2;
        break;
      end
      if (apb_ready_seen) begin
        rdata  = apb_rdata_seen;
        status = apb_error_seen ? 1 : 0;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h got no pready", address));
        break;
      end
    end
    if (apb_skew > 0.0)
      #(apb_skew);
    if (apb_chain && status != 2) begin
      apb_penable <= 1'b0;
      apb_chained = 1'b1;
    end else begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int          status;
    apb_access(1'b1, address, data, rdata, status);
    if (status != 0)
      fail($sformatf("APB write to 0x%03h ended with status %0d", address, status));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int status;
    apb_access(1'b0, address, '0, data, status);
    if (status != 0)
      fail($sformatf("APB read of 0x%03h ended with status %0d", address, status));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
  endtask

  task automatic check_errors(int dropped, int lost, int framing, string what);
    apb_expect(ADDR_WIN_ERRORS, {lost[15:0], dropped[15:0]}, 32'hFFFF_FFFF, {what, " WIN_ERRORS"});
    apb_expect(ADDR_CUR_ERRORS, {16'h0, framing[15:0]}, 32'hFFFF_FFFF, {what, " CUR_ERRORS"});
  endtask

  // ----------------------------------------------------------------
  // Firmware: slot writes and lost frames
  // ----------------------------------------------------------------

  // Applies the re-queue rule to every held block once the invalidation has surely happened.
  task automatic invalidation_done(logic [3:0] mask);
    logic [3:0] new_set;
    int         id;
    bit         at_port;
    int         edge_seen;
    new_set   = fw_valid & fw_ack & fw_long_term;
    edge_seen = (edges_exact && inval_edge >= 0) ? inval_edge : inval_start;
    for (int i = 0; i < board.size(); i++) begin
      id = board[i];
      if ((blk_set[id] & mask) == 0)
        continue;
      at_port = (i == 0) && last_valid && !last_taken && last_data[7:0] == blk_tag[id][7:0];
      if (at_port && (last_data[62] || !mask[last_data[9:8]])) begin
        if (blk_present_cycle[id] >= 0 && blk_present_cycle[id] < inval_start)
          continue;
        blk_ambiguous[id]  = 1'b1;
        blk_set[id]        = blk_set[id] | new_set;
        blk_requeue_ok[id] = blk_requeue_ok[id] | 2'b10;
        continue;
      end
      if (blk_accept_cycle[id] < 0 || blk_accept_cycle[id] >= edge_seen || blk_ambiguous[id]) begin
        blk_ambiguous[id]  = 1'b1;
        blk_set[id]        = blk_set[id] | new_set;
        blk_requeue_ok[id] = blk_requeue_ok[id] | 2'b10;
        continue;
      end
      blk_set[id]        = new_set;
      blk_requeue_ok[id] = 2'b10;
      blk_set_cycle[id]  = cycle;
    end
    for (int s = 0; s < 4; s++)
      if (mask[s]) begin
        slot_maybe_valid[s]    = 1'b0;
        slot_surely_invalid[s] = 1'b1;
        slot_change_cycle[s]   = cycle;
      end
    inval_busy = 1'b0;
  endtask

  task automatic fw_slot(int s, int frame, bit valid, bit long_term, bit ack, int gen);
    logic [31:0] data;
    logic [31:0] f;
    logic [11:0] address;
    f       = frame;
    data    = {13'h0, ack, long_term, valid, f[15:0]};
    address = ADDR_SLOT + 12'(4 * s);
    fw_frame[s]     = frame & 16'hFFFF;
    fw_long_term[s] = long_term;
    fw_ack[s]       = ack;
    if (fw_valid[s] && !valid) begin
      apb_opens_inval = 1'b1;
      apb_inval_mask  = 4'b1 << s;
      apb_write(address, data);
      apb_opens_inval = 1'b0;
      fw_valid[s]     = 1'b0;
      invalidation_done(4'b1 << s);
    end else if (!fw_valid[s] && valid) begin
      slot_gen[s]            = gen;
      slot_maybe_valid[s]    = 1'b1;
      slot_surely_invalid[s] = 1'b0;
      slot_change_cycle[s]   = cycle;
      apb_write(address, data);
      fw_valid[s]            = 1'b1;
      slot_change_cycle[s]   = cycle;
    end else begin
      apb_write(address, data);
    end
  endtask

  function automatic logic [3:0] lost_mask(int frame);
    logic [3:0] mask;
    mask = '0;
    for (int s = 0; s < 4; s++)
      if (fw_valid[s] && !fw_ack[s] && ((fw_frame[s] - frame) & 16'hFFFF) < 16'h8000)
        mask[s] = 1'b1;
    return mask;
  endfunction

  task automatic fw_lost_frame(int frame);
    logic [3:0]  mask;
    logic [31:0] f;
    f    = frame;
    mask = lost_mask(frame);
    apb_opens_inval = mask != 0;
    apb_inval_mask  = mask;
    apb_write(ADDR_LOST_FRAME, {16'h0, f[15:0]});
    apb_opens_inval = 1'b0;
    fw_valid = fw_valid & ~mask;
    if (mask != 0)
      invalidation_done(mask);
  endtask

  // ----------------------------------------------------------------
  // Scenario helpers
  // ----------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (board.size() != 0 || send_queue.size() != 0 || cur_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: still %0d blocks outstanding after %0d cycles", what, board.size(), limit));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_state(int id, int state, int limit, string what);
    int start;
    start = cycle;
    while (blk_state[id] < state) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: block tag %0d did not reach state %0d in %0d cycles", what, blk_tag[id], state, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_presented(int id, int limit, string what);
    int start;
    start = cycle;
    while (blk_present_cycle[id] < 0 || !last_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: result of tag %0d not presented in %0d cycles", what, blk_tag[id], limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_source(int limit, string what);
    int start;
    start = cycle;
    while (1) begin
      @(posedge clk);
      if (!win_valid && win_manual.size() == 0) begin
        int moving;
        moving = 0;
        for (int s = 0; s < 4; s++)
          if (win_may_send(s))
            moving++;
        if (moving == 0)
          break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: window source did not reach its stops in %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  function automatic int planted_block(int centre, logic [3:0] request, int slot, int noise, int lambda_max);
    int id;
    int dx;
    int dy;
    dx = random_range(0, -32, 32);
    dy = random_range(0, -16, 16);
    id = new_block(centre, request, dx + random_range(0, -6, 6), dy + random_range(0, -6, 6),
                   random_range(0, 0, lambda_max));
    plant(id, slot_gen[slot], dx, dy, noise);
    return id;
  endfunction

  task automatic reset_both();
    rst_n           = 1'b0;
    apb_rst_n       = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = -1;
    wait_cycles(8);
    checks_on = 1'b1;
    wait_cycles(40);
    apb_rst_n = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n           = 1'b1;
    core_reset_rise = cycle;
    while (!cur_ready) begin
      @(posedge clk);
      if (cycle - core_reset_rise > 400) begin
        fail("cur_ready did not rise after reset");
        finish_run();
      end
    end
    for (int s = 0; s < 4; s++) begin
      slot_change_cycle[s] = cycle;
      slot_last_valid[s]   = -1;
    end
    wait_core_ready("reset");
  endtask

  // Firmware waits for the core domain by reading ID until the read ends without
  // error, because an access that overlaps the end of a core reset may be refused.
  task automatic wait_core_ready(string what);
    logic [31:0] data;
    int          status;
    for (int i = 0; i < 20; i++) begin
      apb_access(1'b0, ADDR_ID, '0, data, status);
      if (status == 0)
        break;
    end
    if (status != 0 || data != ID_VALUE)
      fail($sformatf("ID read after the %s: status %0d data 0x%08h", what, status, data));
  endtask

  // Firmware view after a core reset: every slot invalid, every block gone.
  task automatic core_reset(int low_cycles, bit arm);
    @(negedge clk);
    rst_n             = 1'b0;
    core_reset_fall   = cycle;
    core_reset_rise   = -1;
    ready_after_reset = -1;
    win_ready_first   = -1;
    cur_ready_first   = -1;
    win_first_taken   = -1;
    cur_first_taken   = -1;
    wait_cycles(6);
    for (int i = 0; i < board.size(); i++)
      blk_state[board[i]] = DROPPED;
    board.delete();
    loaded_pending      = 0;
    cur_loading         = -1;
    centre_known        = 1'b0;
    for (int s = 0; s < 4; s++)
      win_first_col[s] = win_col_next[s];
    if (arm) begin
      manual_beat(0, win_col_next[0], 0, window_beat(slot_gen[0], win_col_next[0], 0));
      cur_pause_beat = 99;
    end
    fw_valid            = '0;
    fw_ack              = '0;
    fw_long_term        = '0;
    slot_maybe_valid    = '0;
    slot_surely_invalid = 4'hF;
    for (int s = 0; s < 4; s++) begin
      fw_frame[s]          = 0;
      slot_change_cycle[s] = cycle;
    end
    wait_cycles(low_cycles - 6);
    @(negedge clk);
    rst_n           = 1'b1;
    core_reset_rise = cycle;
  endtask

  task automatic program_slots(logic [3:0] valid, logic [3:0] long_term, logic [3:0] ack, int gen_base);
    for (int s = 0; s < 4; s++)
      fw_slot(s, 100 * (s + 1), valid[s], long_term[s], ack[s], gen_base + s);
  endtask

  // ----------------------------------------------------------------
  // Scoring cross-check against the model vectors
  // ----------------------------------------------------------------

  int case_variant_count = 0;

  task automatic load_cases();
    $readmemh("tests/cases/counts.hex", case_counts);
    $readmemh("tests/cases/windows.hex", case_windows);
    $readmemh("tests/cases/blocks.hex", case_blocks);
    $readmemh("tests/cases/variants.hex", case_variants);
    $readmemh("tests/cases/expect.hex", case_expect);
    case_sets          = case_counts[0];
    case_variant_count = case_counts[2];
    if (case_sets < 1 || case_sets > 16 || case_variant_count < 1 || case_variant_count > 64) begin
      fail("tests/cases could not be read");
      finish_run();
    end
  endtask

  function automatic int case_block(int variant, int centre);
    logic [63:0] v;
    int          id;
    v  = case_variants[variant];
    id = new_block(centre, v[19:16], $signed(v[29:20]), $signed(v[39:30]), v[47:40]);
    blk_tag[id] = v[7:0];
    for (int r = 0; r < block_size; r++)
      blk_row[id][r] = case_blocks[v[63:56] * 16 + r];
    blk_has_model[id] = 1'b1;
    blk_model[id]     = case_expect[5 * variant];
    return id;
  endfunction

  task automatic cross_check_scoring();
    logic [63:0] v;
    logic [63:0] slot_best;
    logic [63:0] word;
    int          id;
    int          cost;
    int          raster;
    int          sad;
    int          dx;
    int          dy;
    case_base = 40;
    for (int variant = 0; variant < case_variant_count; variant++) begin
      v  = case_variants[variant];
      id = case_block(variant, case_base + 5 * v[55:48] + 2);
      for (int s = 0; s < 4; s++)
        blk_gen[id][s] = CASE_GEN + s;
      load_score_block(id);
      for (int s = 0; s < 4; s++) begin
        slot_best = case_expect[5 * variant + 1 + s];
        if (!v[16 + s])
          continue;
        load_score_window(CASE_GEN + s, blk_centre[id]);
        score_slot(blk_pred_x[id], blk_pred_y[id], blk_lambda[id], cost, raster, sad, dx, dy);
        if (!slot_best[63] || cost != slot_best[45:28] || raster != slot_best[27:16] || sad != slot_best[15:0])
          fail($sformatf("scoring differs from the model: variant %0d slot %0d cost %0d raster %0d sad %0d, model %0d %0d %0d",
                         variant, s, cost, raster, sad, slot_best[45:28], slot_best[27:16], slot_best[15:0]));
      end
      word = expected_result(id, v[19:16], 1'b0);
      if (word != case_expect[5 * variant])
        fail($sformatf("result differs from the model: variant %0d %s, model %s", variant, describe(word),
                       describe(case_expect[5 * variant])));
    end
    block_count = 0;
    $display("scoring cross-check: %0d model variants compared", case_variant_count);
  endtask

  // ----------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------

  // Sustained 4K30 traffic over four short CTU rows. Column numbers jump by 85 at
  // each row change, which keeps every held column within 127 of the newest, and
  // cross 255 to 0 inside the first row and again at the third row change.
  task automatic run_workload();
    int row_base [4];
    int per_row;
    int k;
    int id;
    int start;
    int slot;
    int blocks;
    per_row     = 4;
    row_base[0] = 250;
    row_base[1] = row_base[0] + per_row + 3 + 85;
    row_base[2] = row_base[1] + per_row + 3 + 85;
    row_base[3] = row_base[2] + per_row + 3 + 85;
    for (int r = 0; r < 3; r++) begin
      jump_from.push_back(row_base[r] + per_row + 3);
      jump_to.push_back(row_base[r + 1]);
    end
    fw_slot(0, 1000, 1'b1, 1'b0, 1'b1, 11);
    fw_slot(1, 100, 1'b1, 1'b1, 1'b1, 12);
    fw_slot(2, 200, 1'b1, 1'b1, 1'b1, 13);
    fw_slot(3, 300, 1'b1, 1'b1, 1'b1, 14);
    win_gap_percent = 5;
    win_limit_on    = 1'b0;
    cur_gap_percent = 5;
    res_mode        = 1;
    res_percent     = 85;
    start_source(4'hF, row_base[0]);
    cur_run = 1'b1;
    start   = cycle + 2000;
    k       = 0;
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < per_row; b++) begin
        slot = random_range(0, 0, 3);
        id   = planted_block(row_base[r] + 2 + b, 4'hF, slot, random_range(0, 0, 4), 24);
        if (k == 3) begin
          blk_pred_x[id] = -512;
          blk_pred_y[id] = 511;
          blk_lambda[id] = 255;
        end
        blk_offer[id] = start + k * BUDGET_CYCLES;
        send(id);
        k++;
      end
    blocks      = k;
    busy_cycles = 0;
    wait_idle(60000 + blocks * BUDGET_CYCLES, "workload");
    check_errors(0, 0, 0, "workload");
    apb_expect(ADDR_STATUS, 32'h0000_000F, 32'h0000_01FF, "workload idle STATUS");
    $display("FIGURE block_cycles %0d", busy_cycles / blocks);
    if (busy_cycles / blocks > BUDGET_CYCLES)
      fail($sformatf("mean cycles per block %0d above the 4K30 budget of %0d", busy_cycles / blocks, BUDGET_CYCLES));
  endtask

  // ----------------------------------------------------------------
  // Run: model vectors, saturation, ties and the last pass
  // ----------------------------------------------------------------

  task automatic run_cases();
    int id;
    int centre;
    logic [63:0] v;
    cross_check_scoring();
    for (int s = 0; s < 4; s++)
      fw_slot(s, 10 + s, 1'b1, 1'b1, 1'b1, CASE_GEN + s);
    start_source(4'hF, case_base);
    cur_run  = 1'b1;
    res_mode = 0;
    for (int variant = 0; variant < case_variant_count; variant++) begin
      v  = case_variants[variant];
      id = case_block(variant, case_base + 5 * v[55:48] + 2);
      send(id);
    end

    // a match at dx 40 lies outside the search and must not be found
    centre = case_base + 5 * case_sets + 2;
    id = new_block(centre, 4'h2, 0, 0, 0);
    plant(id, slot_gen[1], 40, 3, 0);
    send(id);
    id = new_block(centre, 4'h4, 32, -7, 1);
    plant(id, slot_gen[2], 32, -7, 0);
    send(id);
    id = new_block(centre + 1, 4'hF, 0, 0, 0);
    plant(id, slot_gen[3], -32, 16, 0);
    send(id);
    wait_idle(400000, "cases");
    check_errors(0, 0, 0, "cases");
  endtask

  // ----------------------------------------------------------------
  // Run: DR-1, current-block stream idle while windows stream at full rate
  // ----------------------------------------------------------------

  task automatic run_idle_gap();
    int id;
    int centre;
    program_slots(4'hF, 4'hE, 4'hF, 21);
    win_limit_on = 1'b0;
    start_source(4'hF, 60);
    cur_run = 1'b1;
    centre  = 62;
    for (int b = 0; b < 4; b++) begin
      id = planted_block(centre + b, 4'h3, b % 2, 1, 8);
      send(id);
      if (b == 0) begin
        wait_state(id, LOADED, 20000, "idle gap");
        wait_cycles(1500);
        apb_expect(ADDR_STATUS, 32'h0000_011F, 32'hFFFF_FFFF, "STATUS during a search");
      end
      wait_idle(40000, "idle gap");
      wait_cycles(8000);
    end
    check_errors(0, 0, 0, "idle gap");
  endtask

  // ----------------------------------------------------------------
  // Run: back-pressure on every port (DR-2, DR-6)
  // ----------------------------------------------------------------

  task automatic run_backpressure();
    int          id;
    int          centre;
    int          first [5];
    logic [31:0] status;
    program_slots(4'h3, 4'h3, 4'h3, 31);
    start_source(4'h3, 30);
    win_limit_on    = 1'b0;
    win_gap_percent = 0;
    cur_gap_percent = 0;
    cur_run         = 1'b1;
    centre          = 32;

    // result port held low for three block times with four blocks queued and a fifth offered
    res_mode = 2;
    for (int b = 0; b < 5; b++) begin
      first[b] = planted_block(centre, 4'h1, 0, 2, 8);
      send(first[b]);
    end
    wait_state(first[3], LOADED, 20000, "four blocks queued");
    wait_cycles(3 * 2800);
    if (accepted_entries() != 4)
      fail($sformatf("%0d blocks hold entries after the stall, expected 4", accepted_entries()));
    if (blk_state[first[4]] >= ACCEPTED)
      fail("fifth block accepted while four entries were held");
    apb_read(ADDR_STATUS, status);
    if (status != 32'h0000_0043)
      fail($sformatf("STATUS 0x%08h during the stall, expected four entries, no search and slots 0 and 1 valid",
                     status));
    res_mode = 0;
    wait_idle(40000, "stall release");

    // result ready held high
    for (int b = 0; b < 3; b++)
      send(planted_block(centre + 1 + b, 4'h1, 0, 0, 8));
    wait_idle(40000, "ready high");

    // result ready toggling every cycle, then random
    res_mode = 3;
    for (int b = 0; b < 3; b++)
      send(planted_block(centre + 4 + b, 4'h2, 1, 1, 8));
    wait_idle(40000, "ready toggling");
    res_mode    = 1;
    res_percent = 50;
    for (int b = 0; b < 3; b++)
      send(planted_block(centre + 7 + b, 4'h1, 0, 3, 8));
    wait_idle(40000, "ready random");
    res_mode = 0;
    check_errors(0, 0, 0, "back-pressure");
  endtask

  // ----------------------------------------------------------------
  // Run: lost frame, re-queue, all slots invalid, reused slot
  // ----------------------------------------------------------------

  task automatic run_lost_frame();
    int id;
    int ids [3];
    int centre;
    // slot 0 previous frame, slot 1 long-term unacknowledged, slots 2 and 3 acknowledged long-term
    fw_slot(0, 100, 1'b1, 1'b0, 1'b0, 41);
    fw_slot(1, 98, 1'b1, 1'b1, 1'b0, 42);
    fw_slot(2, 50, 1'b1, 1'b1, 1'b1, 43);
    fw_slot(3, 60, 1'b1, 1'b1, 1'b1, 44);
    start_source(4'hF, 70);
    cur_run = 1'b1;
    centre  = 72;

    // lost frame in the middle of a search; nothing requested slots 2 and 3 (review case 3)
    for (int b = 0; b < 3; b++) begin
      ids[b] = planted_block(centre + b, 4'h3, b % 2, 1, 8);
      send(ids[b]);
    end
    wait_state(ids[0], LOADED, 20000, "lost frame setup");
    wait_cycles(1500);
    fw_lost_frame(98);
    if (fw_valid != 4'hC)
      fail("lost frame 98 should leave slots 2 and 3");
    for (int b = 0; b < 3; b++)
      if (blk_requeue_ok[ids[b]] != 2'b10 || blk_set[ids[b]] != 4'hC)
        fail($sformatf("bench lost track of the re-queue of tag %0d", blk_tag[ids[b]]));
    win_on = 4'hC;
    wait_idle(60000, "re-queue to slots 2 and 3");
    centre = centre + 3;

    // second invalidation of a re-queued block (review case 4)
    fw_slot(0, 110, 1'b1, 1'b0, 1'b0, 45);
    start_source(4'h1, centre - 2);
    id = planted_block(centre, 4'h1, 0, 0, 8);
    send(id);
    wait_state(id, LOADED, 20000, "second invalidation setup");
    wait_cycles(500);
    fw_lost_frame(110);
    win_on[0] = 1'b0;
    wait_cycles(1200);
    fw_slot(2, 50, 1'b0, 1'b1, 1'b1, 0);
    win_on[2] = 1'b0;
    if (blk_set[id] != 4'h8 || blk_requeue_ok[id] != 2'b10)
      fail("bench lost track of the second re-queue");
    wait_idle(30000, "second invalidation");
    centre = centre + 1;

    // last valid slot invalidated under a queued block, then blocks with no slot valid
    id = planted_block(centre, 4'h8, 3, 0, 8);
    send(id);
    wait_state(id, LOADED, 20000, "last slot setup");
    wait_cycles(300);
    fw_slot(3, 60, 1'b0, 1'b1, 1'b1, 0);
    win_on[3] = 1'b0;
    blk_expect[id] = 0;
    for (int b = 0; b < 2; b++) begin
      id = new_block(centre + 1 + b, 4'hF, 0, 0, 5);
      blk_expect[id] = 0;
      send(id);
    end
    wait_idle(20000, "all slots invalid");
    apb_expect(ADDR_STATUS, 32'h0, 32'h0000_000F, "all slots invalid STATUS");
    centre = centre + 3;

    // reused slot: lost frame F, then frame G in slot 1 from older columns (review case 2)
    fw_slot(1, 200, 1'b1, 1'b0, 1'b0, 46);
    start_source(4'h2, centre - 2);
    id = planted_block(centre, 4'h2, 1, 0, 8);
    send(id);
    wait_idle(20000, "reused slot, frame F");
    wait_cycles(2500);
    fw_lost_frame(200);
    win_on[1] = 1'b0;
    wait_cycles(50);
    fw_slot(1, 201, 1'b1, 1'b0, 1'b0, 47);
    start_source(4'h2, centre - 1);
    id = planted_block(centre + 1, 4'h2, 1, 0, 8);
    blk_expect[id] = 2;
    send(id);
    wait_idle(20000, "reused slot, frame G");
    centre = centre + 2;

    // DR-4: long-term slot validated mid-stream, then a lost frame moves older blocks to it
    fw_slot(0, 300, 1'b1, 1'b0, 1'b0, 48);
    start_source(4'h1, centre - 2);
    res_mode = 2;
    for (int b = 0; b < 2; b++) begin
      ids[b] = planted_block(centre + b, 4'h1, 0, 0, 8);
      send(ids[b]);
    end
    wait_state(ids[1], LOADED, 20000, "late slot setup");
    fw_slot(3, 5, 1'b1, 1'b1, 1'b1, 49);
    start_source(4'h8, centre + 6);
    wait_cycles(200);
    fw_lost_frame(300);
    win_on[0] = 1'b0;
    blk_expect[ids[0]] = 0;
    blk_expect[ids[1]] = 0;
    res_mode = 0;
    wait_idle(30000, "late long-term slot");

    // stale tags of an emptied ring name no column: every pairing of a block
    // column with a stale place, places 5 to 9 first, then 1 to 4 behind a gap
    win_on = '0;
    wait_source(20000, "stale tags setup");
    for (int i = 1; i <= 9; i++)
      stale_trial(2, centre + 8 * i, -i, 0, 50 + i);
    for (int i = 1; i <= 8; i++)
      stale_trial(2, centre + 72 + 8 * i, i, 5, 60 + i);
    check_errors(0, 0, 0, "lost frame");
  endtask

  // ----------------------------------------------------------------
  // Run: withdrawal sweep (DR-5) and review cases 1 and 6
  // ----------------------------------------------------------------

  int load_latency = -1;

  // One trial: a block on slot 0 alone, whose slot is invalidated near its result
  // load (anchor 0) or near the end of its load (anchor 1), offset cycles away.
  task automatic withdraw_trial(int centre, int anchor, int offset, bit ready_high, int gen);
    int id;
    int target;
    int latency;
    fw_slot(0, 500, 1'b1, 1'b0, 1'b0, gen);
    start_source(4'h1, centre - 2);
    wait_cycles(400);
    res_mode = ready_high ? 0 : 2;
    id = planted_block(centre, 4'h1, 0, 0, 8);
    blk_offer[id] = cycle + 60;
    send(id);
    latency = (inval_latency_max >= 0) ? inval_latency_max : 20;
    if (load_latency < 0) begin
      wait_presented(id, 20000, "calibration");
      load_latency = blk_present_cycle[id] - 1 - blk_loaded_cycle[id];
      wait_cycles(20);
    end else if (anchor == 0) begin
      wait_state(id, LOADED, 20000, "withdraw trial");
      target = blk_loaded_cycle[id] + load_latency + offset - latency;
      while (cycle < target - 3)
        @(posedge clk);
    end else begin
      target = blk_offer[id] + 17 + offset - latency;
      while (cycle < target - 3)
        @(posedge clk);
    end
    fw_lost_frame(500);
    win_on[0] = 1'b0;
    res_mode  = 0;
    wait_idle(20000, "withdraw trial");
  endtask

  task automatic run_withdraw();
    int centre;
    int gen;
    int id;
    int a;
    int b;
    int trials;
    fw_slot(1, 400, 1'b1, 1'b0, 1'b0, 61);
    start_source(4'h2, 110);
    cur_run = 1'b1;
    centre  = 112;
    gen     = 70;

    // calibration: result load latency, and invalidation latency from one withdrawal
    withdraw_trial(centre, 0, 0, 1'b0, gen);
    if (withdrawals != 1 || inval_latency_max < 0)
      fail("calibration trial saw no withdrawal");
    $display("withdraw calibration: load latency %0d, invalidation latency %0d", load_latency, inval_latency_max);

    // sweep around the result load and the end of the load, ready low and high
    trials = 0;
    for (int anchor = 0; anchor < 2; anchor++)
      for (int offset = -30; offset <= 3; offset += 3)
        for (int high = 0; high < 2; high++) begin
          centre++;
          gen++;
          trials++;
          withdraw_trial(centre, anchor, offset, high[0], gen);
        end
    $display("withdraw sweep: %0d trials, %0d withdrawals, invalidation latency %0d to %0d cycles", trials,
             withdrawals, inval_latency_min, inval_latency_max);

    // review case 1: withdrawal while the next block has finished
    fw_slot(2, 10, 1'b1, 1'b1, 1'b1, 81);
    fw_slot(3, 20, 1'b1, 1'b1, 1'b1, 82);
    centre = centre + 1;
    start_source(4'hC, centre - 2);
    wait_cycles(800);
    res_mode = 2;
    a = planted_block(centre, 4'h2, 1, 0, 8);
    b = planted_block(centre, 4'h4, 2, 0, 8);
    send(a);
    send(b);
    wait_presented(a, 20000, "case 1");
    wait_state(b, LOADED, 20000, "case 1");
    wait_cycles(3200);
    fw_lost_frame(400);
    win_on[1] = 1'b0;
    if (blk_set[a] != 4'hC || blk_requeue_ok[a] != 2'b10 || blk_set[b] != 4'h4 || blk_requeue_ok[b] != 2'b01)
      fail("bench lost track of review case 1");
    res_mode = 0;
    wait_idle(40000, "case 1");
    if (blk_withdrawn[a] != 1)
      fail("case 1: the waiting result was not withdrawn");

    // review case 6: a waiting result that names a slot still valid stands
    fw_slot(0, 600, 1'b1, 1'b0, 1'b0, 83);
    centre = centre + 1;
    start_source(4'h1, centre - 2);
    wait_cycles(400);
    res_mode = 2;
    id = planted_block(centre, 4'h5, 2, 0, 0);
    blk_lambda[id] = 0;
    send(id);
    wait_presented(id, 30000, "case 6");
    if (res_data[9:8] != 2'd2)
      fail("case 6: the result does not name slot 2");
    fw_lost_frame(600);
    win_on[0] = 1'b0;
    if (blk_requeue_ok[id] != 2'b01)
      fail("bench lost track of review case 6");
    wait_cycles(50);
    res_mode = 0;
    wait_idle(20000, "case 6");
    if (blk_withdrawn[id] != 0)
      fail("case 6: the result was withdrawn");
    check_errors(0, 0, 0, "withdraw");
  endtask

  // ----------------------------------------------------------------
  // Run: invalidation across the internal edges, repeated search, generations
  // ----------------------------------------------------------------

  int load_offset = -1;

  // First APB setup edge, at least two APB edges ahead, whose invalidation
  // edge falls exactly on the target core edge; -1 if none.
  function automatic longint find_access(int target);
    longint t;
    t = apb_first_ps + ((now_ps() - apb_first_ps) / apb_ps + 3) * apb_ps;
    while (core_edge_after(t + apb_ps) + edge_count <= target) begin
      if (core_edge_after(t + apb_ps) + edge_count == target && !on_core_edge(t + apb_ps))
        return t;
      t += apb_ps;
    end
    return -1;
  endfunction

  // Starts the lost-frame write so that its setup phase begins at edge access.
  task automatic lost_frame_at(longint access, int frame);
    while (now_ps() < access - apb_ps)
      @(posedge apb_clk);
    fw_lost_frame(frame);
    if (inval_edge < 0 || inval_access != core_edge_after(access + apb_ps))
      fail($sformatf("lost frame missed its setup edge at %0d ps", access));
  endtask

  // Result load latency, load offset and the invalidation edge count, from one withdrawal.
  task automatic edge_calibration(int centre, int gen);
    int id;
    fw_slot(0, 500, 1'b1, 1'b0, 1'b0, gen);
    start_source(4'h1, centre - 2);
    wait_cycles(400);
    res_mode = 2;
    id = planted_block(centre, 4'h1, 0, 0, 8);
    blk_offer[id] = cycle + 60;
    send(id);
    wait_presented(id, 20000, "edge calibration");
    load_offset  = blk_loaded_cycle[id] - blk_offer[id];
    load_latency = blk_present_cycle[id] - 1 - blk_loaded_cycle[id];
    wait_cycles(20);
    fw_lost_frame(500);
    win_on[0] = 1'b0;
    res_mode  = 0;
    wait_idle(20000, "edge calibration");
    if (edge_count < 0) begin
      fail("edge calibration saw no withdrawal with a known access edge");
      finish_run();
    end
    $display("edges calibration: last row to result load %0d cycles, offer to last row %0d, access edge to invalidation edge %0d core edges",
             load_latency, load_offset, edge_count);
  endtask

  // One trial: a block on slot 0 alone, re-queued to slot 2 by a lost frame
  // whose edge lies d core edges after the last row's transfer (anchor 0) or
  // after the result load that calibration saw (anchor 1).
  task automatic edge_trial(int centre, int anchor, int d, bit ready_high, int gen, output int actual);
    int     id;
    int     offer;
    int     shift;
    longint access;
    bit     stands;
    fw_slot(0, 500, 1'b1, 1'b0, 1'b0, gen);
    start_source(4'h1, centre - 2);
    wait_cycles(400);
    res_mode = ready_high ? 0 : 2;
    id       = planted_block(centre, 4'h1, 0, 0, 8);
    offer    = cycle + 60;
    access   = -1;
    shift    = 0;
    while (access < 0 && shift < 8) begin
      access = find_access(offer + shift + load_offset + (anchor == 1 ? load_latency : 0) + d);
      if (access < 0)
        shift++;
    end
    actual = -1000;
    if (access < 0) begin
      fail($sformatf("edge trial: no access edge for offset %0d", d));
      return;
    end
    blk_offer[id] = offer + shift;
    send(id);
    lost_frame_at(access, 500);
    win_on[0] = 1'b0;
    res_mode  = 0;
    wait_idle(20000, "edge trial");
    actual = inval_edge - blk_loaded_cycle[id] - (anchor == 1 ? load_latency : 0);

    // A transfer at the invalidation edge or before it stands, and every other
    // outcome is a re-queue to slot 2; a waiting result is withdrawn.
    stands = anchor == 1 && ready_high && actual >= 1;
    if (blk_result[id][61] == stands || (!stands && blk_result[id][60:57] != 4'h4))
      fail($sformatf("edge trial anchor %0d offset %0d ready %0d: %s", anchor, actual, ready_high,
                     describe(blk_result[id])));
    if ((blk_withdrawn[id] != 0) != (anchor == 1 && !ready_high && actual >= 1))
      fail($sformatf("edge trial anchor %0d offset %0d: %0d withdrawals", anchor, actual, blk_withdrawn[id]));
  endtask

  // Block A waits at the port naming slot 0 while block B, planted in slot 2, is
  // searched, and block C waits behind B when third is not empty. Slot 0 is
  // invalidated exactly progress_cycles after A's result is presented, and
  // res_ready rises so that A can transfer lead edges before that edge (1 before,
  // 0 at, negative after it, when A is withdrawn). Returns B's result edge counted
  // from A's transfer (delay) and from the invalidation edge (after).
  task automatic repeat_trial(int centre, int progress_cycles, int lead, int gen, logic [3:0] request,
                              logic [3:0] third, int second_frame, bit b_requeued, bit reset_after,
                              output int delay, output int after);
    int          a;
    int          b;
    int          c;
    int          offer;
    int          shift;
    int          edge_at;
    int          status;
    logic [31:0] data;
    longint      access;
    delay = -1;
    after = -1;
    fw_slot(0, 500, 1'b1, 1'b0, 1'b0, gen);
    start_source(4'h1, centre - 2);
    wait_cycles(400);
    while (win_col_next[0] <= centre + 2)
      @(posedge clk);
    wait_cycles(20);
    res_mode = 2;
    a = planted_block(centre, 4'h1, 0, 0, 8);
    b = planted_block(centre, request, 2, 0, 8);
    c = (third != 0) ? planted_block(centre, third, 2, 0, 8) : -1;

    // aim the invalidation edge from the offer, as calibration measured
    offer  = cycle + 60;
    access = -1;
    shift  = 0;
    while (access < 0 && shift < 8) begin
      access = find_access(offer + shift + load_offset + load_latency + 1 + progress_cycles);
      if (access < 0)
        shift++;
    end
    if (access < 0) begin
      fail($sformatf("repeat trial: no access edge for progress %0d", progress_cycles));
      return;
    end
    blk_offer[a] = offer + shift;
    send(a);
    send(b);
    if (c >= 0)
      send(c);
    edge_at    = core_edge_after(access + apb_ps) + edge_count;
    ready_from = edge_at - 1 - lead;
    res_mode   = 4;
    wait_presented(a, 20000, "repeat trial");
    if (edge_at - blk_present_cycle[a] != progress_cycles)
      fail($sformatf("repeat trial: invalidation aimed %0d cycles after A's result, not %0d",
                     edge_at - blk_present_cycle[a], progress_cycles));

    // Core reset: the window source stops first so that no column is cut, and
    // res_ready falls after A's transfer so that B's result waits into the reset.
    if (reset_after) begin
      while (cycle < edge_at - 300)
        @(posedge clk);
      win_on = '0;
      while (win_valid)
        @(posedge clk);
      fork
        begin
          while (now_ps() < access - apb_ps)
            @(posedge apb_clk);
          apb_opens_inval = 1'b1;
          apb_inval_mask  = lost_mask(500);
          apb_access(1'b1, ADDR_LOST_FRAME, 32'd500, data, status);
          apb_opens_inval = 1'b0;
          if (status > 1 || inval_edge != edge_at)
            fail($sformatf("lost frame before the core reset: status %0d, edge %0d aimed at %0d", status, inval_edge,
                           edge_at));
        end
        begin
          while (cycle < edge_at)
            @(negedge clk);
          res_mode = 2;
          core_reset(40, 1'b0);
        end
      join
      inval_busy = 1'b0;
      if (core_reset_fall != edge_at + 1)
        fail($sformatf("rst_n fell in cycle %0d, not in the cycle after edge %0d", core_reset_fall, edge_at));
      wait_core_ready("core reset after the invalidation edge");
      apb_expect(ADDR_STATUS, 32'h0, 32'h0000_017F, "STATUS after the core reset");
      res_mode = 0;
      if (blk_done_cycle[a] != edge_at || blk_result[a][61] || blk_result[a][9:8] != 2'd0)
        fail($sformatf("reset trial: A transferred at edge %0d, aimed at %0d: %s", blk_done_cycle[a], edge_at,
                       describe(blk_result[a])));
      if (blk_state[b] != DROPPED)
        fail($sformatf("reset trial: block B left a result across the core reset: %s", describe(blk_result[b])));
      return;
    end

    lost_frame_at(access, 500);
    win_on[0] = 1'b0;
    if (second_frame >= 0) begin
      while (cycle < edge_at + 1200)
        @(posedge clk);
      fw_lost_frame(second_frame);
    end
    wait_idle(40000, "repeat trial");
    res_mode = 0;

    // A stands when it transfers at the edge or before it, and is withdrawn otherwise
    if (lead >= 0 && (blk_done_cycle[a] != edge_at - lead || blk_withdrawn[a] != 0))
      fail($sformatf("repeat trial: block A transferred at edge %0d, aimed at %0d", blk_done_cycle[a], edge_at - lead));
    if (lead < 0 && blk_withdrawn[a] != 1)
      fail($sformatf("repeat trial: block A withdrawn %0d times, ready %0d edges after the invalidation",
                     blk_withdrawn[a], -lead));
    if (blk_result[a][61] != (lead < 0) || (lead >= 0 && blk_result[a][9:8] != 2'd0))
      fail($sformatf("repeat trial lead %0d: block A %s", lead, describe(blk_result[a])));
    if (blk_result[b][61] != b_requeued)
      fail($sformatf("repeat trial lead %0d: block B %s, requeued should be %0d", lead, describe(blk_result[b]),
                     b_requeued));
    if (c >= 0 && (!blk_result[c][61] || blk_result[c][60:57] != 4'h4))
      fail($sformatf("repeat trial: block C %s", describe(blk_result[c])));
    delay = blk_present_cycle[b] - blk_done_cycle[a];
    after = blk_present_cycle[b] - edge_at;
  endtask

  // Lost-frame and slot writes back to back while the searched block reads:
  // three of them hit its slot set one write apart. Counts the hits and the
  // core cycles between access phases.
  task automatic generation_round(int centre, int frame, int gen, inout int hits, inout int write_min,
                                  inout int write_max);
    int ids [2];
    int last;
    for (int s = 0; s < 4; s++)
      if (s != 2) begin
        while (win_valid && win_slot == 2'(s))
          @(posedge clk);
        if (s == 0)
          fw_slot(0, frame, 1'b1, 1'b0, 1'b0, gen);
        else
          fw_slot(s, 10 + s, 1'b1, 1'b1, 1'b1, gen + s);
        start_source(4'b1 << s, centre - 2);
      end
    wait_cycles(1200);
    for (int b = 0; b < 2; b++) begin
      ids[b] = planted_block(centre + b, 4'hF, 2, 1, 8);
      send(ids[b]);
    end
    wait_state(ids[0], LOADED, 20000, "generation round");
    wait_cycles(40);

    last      = -1;
    apb_chain = 1'b1;
    for (int w = 0; w < 6; w++) begin
      if (w == 5)
        apb_chain = 1'b0;
      case (w)
        0:       fw_lost_frame(frame);
        1:       fw_slot(1, 11, 1'b0, 1'b1, 1'b1, 0);
        2:       fw_slot(3, 13, 1'b0, 1'b1, 1'b1, 0);
        3:       fw_lost_frame(frame + 200);
        4:       fw_slot(2, 50, 1'b1, 1'b1, 1'b1, 0);
        default: fw_lost_frame(frame);
      endcase
      if (w < 3)
        hits++;
      if (last >= 0) begin
        if (apb_access_cycle - last < write_min)
          write_min = apb_access_cycle - last;
        if (apb_access_cycle - last > write_max)
          write_max = apb_access_cycle - last;
      end
      last = apb_access_cycle;
    end
    win_on = win_on & fw_valid;
    wait_idle(40000, "generation round");
    for (int b = 0; b < 2; b++)
      if (blk_result[ids[b]][60:57] != 4'h4 || !blk_result[ids[b]][61])
        fail($sformatf("generation round: %s", describe(blk_result[ids[b]])));
  endtask

  task automatic run_edges();
    int centre;
    int gen;
    int actual;
    int first [2];
    int last  [2];
    bit covered [2][2][64];
    int missing;
    int requeued;
    int stood;
    int delay [5][3];
    int after [5][3];
    int hits;
    int write_min;
    int write_max;
    first[0]     = -4;
    last[0]      = 20;
    first[1]     = -40;
    last[1]      = 3;
    edges_exact  = 1'b1;
    fw_slot(2, 50, 1'b1, 1'b1, 1'b1, 201);
    start_source(4'h4, 148);
    cur_run  = 1'b1;
    res_mode = 0;
    centre   = 150;
    gen      = 210;
    edge_calibration(centre, gen);

    // sweeps: every offset once, missed offsets tried again
    for (int a = 0; a < 2; a++)
      for (int h = 0; h < 2; h++)
        for (int d = 0; d < 64; d++)
          covered[a][h][d] = 1'b0;
    requeued = 0;
    stood    = 0;
    for (int round = 0; round < 2; round++)
      for (int a = 0; a < 2; a++)
        for (int h = 1; h >= ((a == 0) ? 1 : 0); h--)
          for (int d = first[a]; d <= last[a]; d++) begin
            if (covered[a][h][d - first[a]])
              continue;
            centre++;
            gen++;
            edge_trial(centre, a, d, h[0], gen, actual);
            if (actual >= first[a] && actual <= last[a])
              covered[a][h][actual - first[a]] = 1'b1;
            if (blk_result[block_count - 1][61])
              requeued++;
            else
              stood++;
          end
    missing = 0;
    for (int a = 0; a < 2; a++)
      for (int h = 1; h >= ((a == 0) ? 1 : 0); h--)
        for (int d = first[a]; d <= last[a]; d++)
          if (!covered[a][h][d - first[a]]) begin
            missing++;
            fail($sformatf("edge sweep: anchor %0d ready %0d offset %0d never reached", a, h, d));
          end
    $display("edges sweep: offsets %0d to %0d from the last row, %0d to %0d from the result load (ready low and high), %0d missing; %0d re-queued, %0d stood, %0d withdrawals, %0d edges checked",
             first[0], last[0], first[1], last[1], missing, requeued, stood, withdrawals, edge_checks);

    // repeated search: A transfers at the invalidation edge (k 0), one edge
    // before it (k 1), or one edge after it (k 2), when it is withdrawn
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 3; k++) begin
        centre++;
        gen++;
        repeat_trial(centre, (p == 0) ? 1200 : 3400, (k == 2) ? -1 : k, gen, 4'h4, 4'h0, -1, 1'b0, 1'b0,
                     delay[p][k], after[p][k]);
      end

    // the same with three slots searched, slots 1 and 3 valid for it alone
    for (int s = 1; s < 4; s += 2) begin
      fw_slot(s, 10 + s, 1'b1, 1'b1, 1'b1, gen + 100 + s);
      start_source(4'b1 << s, centre - 1);
    end
    for (int k = 0; k < 3; k++) begin
      centre++;
      gen++;
      repeat_trial(centre, 8800, (k == 2) ? -1 : k, gen, 4'hE, 4'h0, -1, 1'b0, 1'b0, delay[2][k], after[2][k]);
    end
    for (int s = 1; s < 4; s += 2) begin
      fw_slot(s, 10 + s, 1'b0, 1'b1, 1'b1, 0);
      win_on[s] = 1'b0;
    end

    // A transfer at the invalidation edge counts as made before it, so it affects
    // no block here, and the next result can load at that transfer edge. Against
    // the trial one edge earlier the next result may therefore come one edge
    // later, which is the edge by which the transfer moved, and never more.
    for (int p = 0; p < 3; p++)
      if (after[p][0] > after[p][1] + 1)
        fail($sformatf("repeated search: a transfer at the invalidation edge delays the next block's result by %0d cycles beyond the trial one edge earlier (case %0d)",
                       after[p][0] - after[p][1] - 1, p));
    $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (search under way)",
             delay[0][0], delay[0][1]);
    $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (search finished)",
             delay[1][0], delay[1][1]);
    $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (three slots, search finished)",
             delay[2][0], delay[2][1]);
    $display("FIGURE repeated_search_cycles %0d", delay[2][0] - delay[2][1]);
    $display("edges repeat: next block's result %0d, %0d and %0d cycles after the invalidation edge with a withdrawal (search under way, finished, three slots)",
             after[0][2], after[1][2], after[2][2]);

    // next block's set holds slot 0: its result stands only when it waits at the
    // port at the edge; A is withdrawn in the last trial, ready low for 40 edges
    for (int k = 0; k < 3; k++) begin
      centre++;
      gen++;
      repeat_trial(centre, 5800, (k == 2) ? -40 : k, gen, 4'h5, 4'h0, -1, k != 1, 1'b0, delay[3][k], after[3][k]);
    end

    // second lost frame while B is searched again: C behind B loses slot 3, and
    // B, older than C, keeps its result edge
    centre++;
    gen++;
    fw_slot(3, 400, 1'b1, 1'b0, 1'b0, gen + 100);
    repeat_trial(centre, 5800, 0, gen, 4'h5, 4'hC, 400, 1'b1, 1'b0, delay[4][0], after[4][0]);
    if (after[4][0] != after[3][0])
      fail($sformatf("second lost frame moved the re-queued block's result from %0d to %0d cycles after the first edge",
                     after[3][0], after[4][0]));
    $display("edges repeat: set holding slot 0, next block's result %0d cycles after the invalidation edge at the transfer, %0d one edge earlier, %0d with a withdrawal, %0d with a second lost frame",
             after[3][0], after[3][1], after[3][2], after[4][0]);

    // core reset pin falls in the cycle after the edge at which A transfers, with
    // B's result waiting; then a new block on slot 2 alone
    centre++;
    gen++;
    repeat_trial(centre, 3400, 0, gen, 4'h4, 4'h0, -1, 1'b0, 1'b1, delay[4][1], after[4][1]);
    centre++;
    gen++;
    fw_slot(2, 50, 1'b1, 1'b1, 1'b1, gen + 100);
    start_source(4'h4, centre - 2);
    wait_cycles(400);
    send(planted_block(centre, 4'h4, 2, 0, 8));
    wait_idle(20000, "after the core reset");

    // generation count: back-to-back writes while candidates are in flight
    write_min   = 1 << 30;
    write_max   = 0;
    hits        = 0;
    for (int r = 0; r < 3; r++) begin
      centre += 2;
      gen    += 4;
      generation_round(centre, 700 + r, gen, hits, write_min, write_max);
    end
    $display("edges generation: %0d writes that hit the searched block's slot set, back to back with others, one access phase every %0d to %0d core cycles",
             hits, write_min, write_max);
    check_errors(0, 0, 0, "edges");
  endtask

  // ----------------------------------------------------------------
  // Run: core reset alone in mid-traffic (DR-4)
  // ----------------------------------------------------------------

  task automatic run_core_reset();
    int          id;
    int          held;
    int          column;
    int          centre;
    logic [31:0] data;
    int          status;
    int          writes_status;
    bit          write_in_reset;
    program_slots(4'hF, 4'hE, 4'hF, 91);
    start_source(4'hF, 20);
    cur_run = 1'b1;
    centre  = 22;
    for (int b = 0; b < 2; b++)
      send(planted_block(centre + b, 4'hF, b, 1, 8));

    // slot 2 stops at row 20 of column 27, the others after column 27
    column = 27;
    for (int s = 0; s < 4; s++) begin
      win_stop_col[s] = column + 1;
      win_stop_row[s] = 0;
    end
    win_stop_col[2] = column;
    win_stop_row[2] = 20;
    held = planted_block(centre + 2, 4'hF, 3, 1, 8);
    cur_pause_id   = held;
    cur_pause_beat = 9;
    send(held);
    wait_state(held, ACCEPTED, 20000, "core reset setup");
    wait_source(60000, "core reset setup");
    wait_cycles(200);

    // a read waits at the reset, a write comes during it; a window beat and a
    // block row are offered through the reset
    write_in_reset = 1'b0;
    writes_status  = -1;
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, '0, data, status);
        if (status != 1 || data != 0)
          fail($sformatf("APB read waiting at core reset ended with status %0d data 0x%08h", status, data));
        write_in_reset = !rst_n;
        apb_access(1'b1, ADDR_SLOT, 32'h0001_0001, data, writes_status);
        write_in_reset = write_in_reset && !rst_n;
      end
      begin
        @(posedge apb_clk);
        core_reset(120, 1'b1);
      end
    join
    if (!write_in_reset)
      fail("APB write did not fall inside the core reset");
    else if (writes_status != 1)
      fail($sformatf("APB write during core reset ended with status %0d", writes_status));

    // first cycle after the reset: both input beats transfer, then an APB access
    while (ready_after_reset < 0) begin
      @(posedge clk);
      if (cycle - core_reset_rise > 400) begin
        fail("readys did not rise after the core reset");
        finish_run();
      end
    end
    wait_cycles(2);
    if (win_ready_first != cur_ready_first)
      fail($sformatf("win_ready rose at cycle %0d and cur_ready at %0d after the core reset", win_ready_first,
                     cur_ready_first));
    if (cur_first_taken != ready_after_reset || win_first_taken != ready_after_reset)
      fail($sformatf("held beats did not transfer in the first ready cycle %0d (row %0d, window beat %0d)",
                     ready_after_reset, cur_first_taken, win_first_taken));
    if (ready_after_reset - core_reset_rise < 32)
      fail($sformatf("readys rose %0d cycles after rst_n rose, fewer than 32", ready_after_reset - core_reset_rise));
    // an access overlapping the end of the reset completes or errs, never partly
    apb_access(1'b1, ADDR_SLOT + 12'h004, 32'h0000_0055, data, status);
    for (int i = 0; i < 20; i++) begin
      apb_access(1'b0, ADDR_ID, '0, data, writes_status);
      if (writes_status == 0)
        break;
    end
    if (writes_status != 0 || data != ID_VALUE)
      fail($sformatf("ID read after the core reset: status %0d data 0x%08h", writes_status, data));
    if (status == 0)
      apb_expect(ADDR_SLOT + 12'h004, 32'h0000_0055, 32'hFFFF_FFFF, "SLOT1 written after core reset");
    else if (status == 1)
      apb_expect(ADDR_SLOT + 12'h004, 32'h0, 32'hFFFF_FFFF, "SLOT1 after a refused write");
    else
      fail($sformatf("first APB write after the core reset ended with status %0d", status));
    $display("first APB write after the core reset ended with status %0d", status);
    apb_expect(ADDR_SLOT, 32'h0, 32'hFFFF_FFFF, "SLOT0 after core reset");
    wait_idle(2000, "stray rows after the core reset");

    // sources resume where they stopped; slot 2 drops rows 20 to 47 of column 27
    program_slots(4'hF, 4'hE, 4'hF, 91);
    for (int s = 0; s < 4; s++)
      win_stop_col[s] = NO_STOP;
    id = new_block(column, 4'hF, 0, 0, 4);
    blk_expect[id] = 0;
    send(id);
    id = planted_block(column + 3, 4'hF, 2, 1, 8);
    blk_expect[id] = 4'hF;
    send(id);
    wait_idle(60000, "after core reset");
    check_errors(28, 0, 8, "core reset");
  endtask

  // ----------------------------------------------------------------
  // Run: APB reset alone in mid-traffic
  // ----------------------------------------------------------------

  task automatic run_apb_reset();
    int          id;
    int          transfers_before;
    logic [31:0] data;
    int          status;
    program_slots(4'h3, 4'h3, 4'h3, 101);
    start_source(4'h3, 130);
    cur_run     = 1'b1;
    res_mode    = 1;
    res_percent = 70;
    for (int b = 0; b < 6; b++) begin
      id = planted_block(132 + b, 4'h3, b % 2, 1, 8);
      send(id);
    end
    wait_cycles(3000);

    // reset lands in the access phase of a slot write; the write may land or not
    transfers_before = res_transfers;
    fork
      begin
        apb_access(1'b1, ADDR_SLOT + 12'h00C, 32'h0000_1234, data, status);
        if (status != 2)
          fail($sformatf("APB write cut by the APB reset ended with status %0d", status));
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1'b0;
        repeat (8) @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1'b1;
      end
    join

    // first APB access after the reset
    apb_access(1'b0, ADDR_ID, '0, data, status);
    if (status != 0 || data != ID_VALUE)
      fail($sformatf("first APB access after the APB reset: status %0d data 0x%08h", status, data));
    apb_read(ADDR_SLOT + 12'h00C, data);
    if (data != 32'd400 && data != 32'h0000_1234)
      fail($sformatf("SLOT3 reads 0x%08h after the cut write", data));
    fw_frame[3] = data[15:0];

    // reset while idle, then the bridge still carries an invalidation
    wait_cycles(2000);
    apb_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after idle APB reset");
    fw_slot(1, 100, 1'b1, 1'b0, 1'b0, 102);
    fw_lost_frame(50);
    if (fw_valid != 4'h1)
      fail("lost frame 50 should invalidate slot 1 only");
    win_on[1] = 1'b0;
    apb_expect(ADDR_LOST_FRAME, 32'd50, 32'hFFFF_FFFF, "LOST_FRAME readback");
    wait_idle(80000, "APB reset");
    if (res_transfers == transfers_before)
      fail("no result transferred across the APB resets");
    check_errors(0, 0, 0, "APB reset");
  endtask

  // ----------------------------------------------------------------
  // Run: malformed streams and registers
  // ----------------------------------------------------------------

  task automatic run_malformed();
    int          id;
    int          c0;
    int          n;
    int          j;
    int          k;
    logic [31:0] data;
    int          status;
    program_slots(4'h3, 4'h3, 4'h3, 111);
    c0 = 150;
    n  = c0 + 8;
    start_source(4'h3, c0 - 2);
    win_stop_col[1] = n;
    win_stop_row[1] = 0;
    cur_run         = 1'b1;
    while (win_col_next[1] != n || (win_valid && win_slot == 1)) begin
      @(posedge clk);
      if (cycle > 40000) begin
        fail("malformed setup: slot 1 did not reach its stop");
        finish_run();
      end
    end

    // out-of-order window beats on slot 1 around column n
    j = planted_block(n + 1, 4'h3, 0, 0, 8);
    blk_expect[j] = 1;
    send(j);
    // a late row for column n leaves it complete for this older block
    id = planted_block(n - 2, 4'h2, 1, 0, 8);
    blk_expect[id] = 2;
    send(id);
    wait_state(id, LOADED, 20000, "malformed setup");
    win_on[1] = 1'b0;
    manual_beat(1, n - 6, 0, window_beat(slot_gen[1], n - 6, 0));
    for (int r = 0; r < 10; r++)
      manual_beat(1, n, r, window_beat(slot_gen[1], n, r));
    manual_beat(1, n, 12, window_beat(slot_gen[1], n, 12));
    for (int r = 10; r < 48; r++)
      manual_beat(1, n, r, window_beat(slot_gen[1], n, r));
    manual_beat(1, n, 50, window_beat(slot_gen[1], n, 47));
    manual_beat(1, n + 1, 5, window_beat(slot_gen[1], n + 1, 5));
    for (int r = 0; r < 24; r++)
      manual_beat(1, n + 1, r, window_beat(slot_gen[1], n + 1, r));
    for (int r = 0; r < 48; r++)
      manual_beat(1, n + 2, r, window_beat(slot_gen[1], n + 2, r));
    win_col_next[1] = n + 3;
    win_row_next[1] = 0;
    win_stop_col[1] = NO_STOP;
    win_on[1]       = 1'b1;
    id = planted_block(n + 5, 4'h3, 1, 0, 8);
    blk_expect[id] = 3;
    send(id);
    wait_idle(40000, "out-of-order beats");
    check_errors(4, 1, 0, "out-of-order beats");

    // column gaps on slot 1: 5, then 12 (review case 5)
    win_jump_from[1] = n + 11;
    win_jump_to[1]   = n + 16;
    id = planted_block(n + 11, 4'h3, 0, 0, 8);
    blk_expect[id] = 1;
    send(id);
    id = planted_block(n + 18, 4'h3, 1, 0, 8);
    blk_expect[id] = 3;
    send(id);
    wait_idle(40000, "gap of 5");
    win_jump_from[1] = n + 22;
    win_jump_to[1]   = n + 34;
    id = planted_block(n + 36, 4'h3, 1, 0, 8);
    blk_expect[id] = 3;
    send(id);
    wait_idle(60000, "gap of 12");
    check_errors(4, 1, 0, "column gaps");
    apb_write(ADDR_WIN_ERRORS, 32'h0);
    check_errors(0, 0, 0, "after clearing");

    // framing: a descriptor after 7 rows, then three rows without a descriptor
    k  = n + 37;
    id = planted_block(k, 4'h3, 0, 0, 8);
    blk_rows[id] = 7;
    send(id);
    send(planted_block(k, 4'h3, 1, 0, 8));
    send_queue.push_back(-3);
    send(planted_block(k + 1, 4'h1, 0, 0, 8));
    wait_idle(40000, "framing");
    check_errors(0, 0, 4, "framing");
    apb_write(ADDR_CUR_ERRORS, 32'hFFFF_FFFF);
    check_errors(0, 0, 0, "framing cleared");

    // gaps and emptied places on every place of every slot
    win_on = '0;
    wait_source(40000, "ring trials setup");
    for (int s = 0; s < 4; s++)
      for (int lead = 0; lead <= 5; lead += 5)
        ring_trial(s, 20 * s + 4 * lead, lead, 130 + 2 * s + lead);
    for (int s = 0; s < 2; s++)
      fw_slot(s, 100 * (s + 1), 1'b1, 1'b1, 1'b1, 111 + s);
    check_errors(0, 0, 0, "ring trials");

    // registers
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, "STATUS idle");
    fw_slot(3, 16'hBEEF, 1'b0, 1'b1, 1'b1, 0);
    apb_write(ADDR_SLOT + 12'h00C, 32'hFFF6_BEEF);
    apb_expect(ADDR_SLOT + 12'h00C, 32'h0006_BEEF, 32'hFFFF_FFFF, "SLOT3 unused bits");
    apb_expect(ADDR_SLOT, 32'h0007_0000 | 32'd100, 32'hFFFF_FFFF, "SLOT0");
    fw_lost_frame(16'hFFF0);
    apb_expect(ADDR_LOST_FRAME, 32'h0000_FFF0, 32'hFFFF_FFFF, "LOST_FRAME");
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_000F, "no slot lost");
    apb_access(1'b0, 12'h030, '0, data, status);
    if (status != 1 || data != 0)
      fail($sformatf("read of 0x030 ended with status %0d data 0x%08h", status, data));
    apb_access(1'b1, 12'h011, 32'h0, data, status);
    if (status != 1)
      fail("write to 0x011 did not end with pslverr");
    apb_access(1'b1, 12'hFFC, 32'h0, data, status);
    if (status != 1)
      fail("write to 0xFFC did not end with pslverr");
    apb_expect(ADDR_SLOT, 32'h0007_0000 | 32'd100, 32'hFFFF_FFFF, "SLOT0 after bad writes");

    // saturating error counters, each driven past 65,535
    for (int s = 0; s < 3; s++)
      fw_slot(s, 900 + s, 1'b0, 1'b1, 1'b1, 0);
    for (int s = 0; s < 3; s++)
      fw_slot(s, 900 + s, 1'b1, 1'b1, 1'b1, 120 + s);
    send_queue.push_back(-65540);
    flood(0, 1, 0, 0, 60, 65540, "dropped beats and stray rows");
    // every start leaves the slot's newest column after its first row
    flood(0, 3, 10, 1, 0, 3 * 21847, "lost columns");
    check_errors(65535, 65535, 65535, "saturated");
    apb_write(ADDR_WIN_ERRORS, 32'h0);
    apb_write(ADDR_CUR_ERRORS, 32'h0);
    check_errors(0, 0, 0, "saturated and cleared");
  endtask

  task automatic flood(int slot, int slots, int column, int step, int row, int count, string what);
    int start;
    flood_slot   = slot;
    flood_slots  = slots;
    flood_column = column;
    flood_step   = step;
    flood_row    = row;
    flood_index  = 0;
    flood_count  = count;
    start        = cycle;
    while (flood_index < flood_count || win_valid || cur_busy || cur_valid || send_queue.size() != 0) begin
      @(posedge clk);
      progress = cycle;
      if (cycle - start > count + 20000) begin
        fail($sformatf("%s: streams not taken after %0d cycles", what, cycle - start));
        finish_run();
      end
    end
    flood_count = 0;
    flood_index = 0;
  endtask

  // The ring of slot s holds ten complete columns N - 9 to N, the newest in
  // place 9 (lead 0) or place 4 (lead 5). A gap of six then passes over the five
  // places of N - 9 to N - 5, which a later block finds gone. Ten columns later
  // the stream comes back to those emptied places while a held block needs the
  // skipped columns that they stand for, and no start may wait for that block.
  task automatic ring_trial(int s, int first, int lead, int gen);
    int id;
    int newest;
    int start;
    if (fw_valid[s])
      fw_slot(s, 800 + s, 1'b0, 1'b1, 1'b1, 0);
    fw_slot(s, 800 + s, 1'b1, 1'b1, 1'b1, gen);
    newest = first + 9 + lead;
    id = new_block(newest + 1, 4'h0, 0, 0, 4);
    blk_expect[id] = 0;
    send(id);
    wait_state(id, ACCEPTED, 20000, "ring trial setup");
    for (int c = first; c <= newest; c++)
      for (int r = 0; r < 48; r++)
        manual_beat(s, c, r, window_beat(gen, c, r));
    for (int r = 0; r < 48; r++)
      manual_beat(s, newest + 6, r, window_beat(gen, newest + 6, r));
    wait_manual(4000, $sformatf("slot %0d: columns up to the gap of six", s));
    res_mode = 2;
    id = new_block(newest - 7, 4'b1 << s, 0, 0, 4);
    blk_expect[id] = 0;
    send(id);
    id = new_block(newest + 3, 4'b1 << s, 0, 0, 4);
    blk_expect[id] = 0;
    send(id);
    wait_state(id, ACCEPTED, 20000, "ring trial");
    for (int c = newest + 7; c <= newest + 15; c++)
      for (int r = 0; r < 48; r++)
        manual_beat(s, c, r, window_beat(gen, c, r));
    wait_manual(6000, $sformatf("slot %0d: starts into emptied places", s));
    res_mode = 0;
    wait_idle(20000, "ring trial");
    fw_slot(s, 800 + s, 1'b0, 1'b1, 1'b1, 0);
  endtask

  task automatic wait_manual(int limit, string what);
    int start;
    start = cycle;
    while (win_manual.size() != 0 || win_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: window beats waited for %0d cycles", what, limit));
        break;
      end
    end
  endtask

  // Frame F, every pixel 100, fills places 0 to 9 of slot s with columns x + f
  // to x + f + 9. After the slot is emptied and set valid again, frame G sends
  // column x and then the five columns of one block from x + g, so stale tags
  // of F name some of those columns in other places. The block is all 100, and a
  // read of any stale place gives a candidate of SAD 0 that G does not hold.
  task automatic stale_trial(int s, int x, int f, int g, int gen_g);
    int id;
    int first;
    first = x + g;
    if (fw_valid[s])
      fw_slot(s, 60, 1'b0, 1'b1, 1'b1, 0);
    fw_slot(s, 60, 1'b1, 1'b1, 1'b1, CONSTANT_GEN | 100);
    for (int c = x + f; c < x + f + 10; c++)
      for (int r = 0; r < 48; r++)
        manual_beat(s, c, r, window_beat(CONSTANT_GEN | 100, c, r));
    wait_manual(4000, "stale tags, frame F");
    fw_slot(s, 60, 1'b0, 1'b1, 1'b1, 0);
    fw_slot(s, 61, 1'b1, 1'b1, 1'b1, gen_g);
    for (int r = 0; r < 48; r++)
      manual_beat(s, x, r, window_beat(gen_g, x, r));
    for (int c = (g > 0) ? first : x + 1; c < first + 5; c++)
      for (int r = 0; r < 48; r++)
        manual_beat(s, c, r, window_beat(gen_g, c, r));
    wait_manual(4000, "stale tags, frame G");
    id = new_block(first + 2, 4'b1 << s, 0, 0, 0);
    for (int r = 0; r < block_size; r++)
      blk_row[id][r] = {16{8'd100}};
    blk_expect[id] = 4'b1 << s;
    send(id);
    wait_idle(20000, "stale tags");
    fw_slot(s, 61, 1'b0, 1'b1, 1'b1, 0);
  endtask

  // ----------------------------------------------------------------
  // Run: random invalidations, re-validations and port stalls
  // ----------------------------------------------------------------

  function automatic int oldest_needed();
    int oldest;
    oldest = NO_STOP;
    for (int i = 0; i < board.size(); i++)
      if (blk_centre[board[i]] < oldest)
        oldest = blk_centre[board[i]];
    for (int i = 0; i < send_queue.size(); i++)
      if (send_queue[i] >= 0 && blk_centre[send_queue[i]] < oldest)
        oldest = blk_centre[send_queue[i]];
    return oldest - 2;
  endfunction

  task automatic run_random();
    int          id;
    int          centre;
    int          s;
    int          action;
    int          gen;
    int          frame;
    int          count;
    int          hold_start;
    logic [3:0]  request;
    fw_slot(0, 1000, 1'b1, 1'b0, 1'b0, 121);
    fw_slot(1, 990, 1'b1, 1'b1, 1'b0, 122);
    fw_slot(2, 500, 1'b1, 1'b1, 1'b1, 123);
    fw_slot(3, 600, 1'b1, 1'b1, 1'b1, 124);
    gen   = 130;
    frame = 1001;
    start_source(4'hF, 200);
    cur_run     = 1'b1;
    res_mode    = 1;
    res_percent = 60;
    centre      = 202;
    count       = 30;
    for (int b = 0; b < count; b++) begin
      request = random_range(4, 1, 15);
      s       = random_range(4, 0, 3);
      id      = planted_block(centre, request, s, random_range(4, 0, 3), 30);
      blk_offer[id] = cycle + 500 + b * 2600;
      send(id);
      if (random_range(4, 0, 2) != 0)
        centre++;
    end

    hold_start = 0;
    while (board.size() != 0 || send_queue.size() != 0 || cur_busy) begin
      wait_cycles(random_range(4, 300, 5000));
      if (res_mode == 2 && cycle - hold_start > 12000)
        res_mode = 1;
      action = random_range(4, 0, 9);
      s      = random_range(4, 0, 3);
      if (action < 2) begin
        fw_lost_frame(random_range(4, 985, 1010));
        win_on = win_on & fw_valid;
      end else if (action < 4) begin
        if (fw_valid[s]) begin
          fw_slot(s, fw_frame[s], 1'b0, fw_long_term[s], fw_ack[s], 0);
          win_on[s] = 1'b0;
        end
      end else if (action < 8) begin
        if (!fw_valid[s]) begin
          while (win_valid && win_slot == 2'(s))
            @(posedge clk);
          gen++;
          frame++;
          fw_slot(s, frame, 1'b1, random_range(4, 0, 1) == 1, random_range(4, 0, 1) == 1, gen);
          if (oldest_needed() < NO_STOP - 2)
            start_source(4'b1 << s, oldest_needed());
        end
      end else if (action == 8) begin
        // the result port stays low across the next actions
        res_mode   = (res_mode == 2) ? 1 : 2;
        hold_start = cycle;
      end else begin
        res_percent = random_range(4, 10, 100);
      end
    end
    res_mode = 0;
    $display("random: %0d withdrawals", withdrawals);
  endtask

  // ----------------------------------------------------------------
  // Helpers: hand-placed window columns and bounded result waits
  // ----------------------------------------------------------------

  int win_ready_high = -1;

  always @(posedge clk)
    if (win_ready)
      win_ready_high = cycle;

  function automatic void manual_column(int s, int column, int first_row, int last_row, int gen);
    for (int r = first_row; r <= last_row; r++)
      manual_beat(s, column, r, window_beat(gen, column, r));
  endfunction

  // Columns first to last of slots 0 and 1, one beat of each slot by turns
  function automatic void manual_pairs(int first, int last);
    for (int c = first; c <= last; c++)
      for (int r = 0; r < 48; r++)
        for (int s = 0; s < 2; s++)
          manual_beat(s, c, r, window_beat(slot_gen[s], c, r));
  endfunction

  function automatic bit window_held();
    return win_manual.size() != 0 || win_valid;
  endfunction

  // A hang is reported with the window port's state and the error counts.
  task automatic result_within(int id, int limit, string what, output bit arrived);
    int          start;
    logic [31:0] errors;
    start   = cycle;
    arrived = 1'b1;
    while (blk_state[id] != DONE) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        apb_read(ADDR_WIN_ERRORS, errors);
        fail($sformatf("%s: no result for tag %0d within %0d cycles; win_ready 0 since cycle %0d, %0d window beats unsent, WIN_ERRORS 0x%08h",
                       what, blk_tag[id], limit, win_ready_high + 1, win_manual.size(), errors));
        arrived = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_result(int id, int limit, string what);
    bit arrived;
    result_within(id, limit, what, arrived);
    if (!arrived)
      finish_run();
  endtask

  // ----------------------------------------------------------------
  // Run: window gaps over needed columns
  // ----------------------------------------------------------------

  // Slot 0 jumps from column a + 4 to a + 15 while a block with centre a + 4
  // needs a + 5 and a + 6 of it. Slot 1 goes on from a + 7 behind that start,
  // which waits for its places until a descriptor with a newer centre.
  task automatic gap_past_needed(int a, int gen);
    int    id;
    int    later;
    bit    arrived;
    string what;
    what = $sformatf("gap of 11 after column %0d", (a + 4) & 255);
    fw_slot(0, 100, 1'b1, 1'b1, 1'b1, gen);
    fw_slot(1, 200, 1'b1, 1'b1, 1'b1, gen + 1);
    manual_pairs(a, a + 4);
    manual_column(1, a + 5, 0, 47, slot_gen[1]);
    manual_column(1, a + 6, 0, 47, slot_gen[1]);
    manual_column(0, a + 15, 0, 47, slot_gen[0]);
    for (int c = a + 7; c <= a + 11; c++)
      manual_column(1, c, 0, 47, slot_gen[1]);
    id = planted_block(a + 4, 4'h3, 1, 0, 8);
    blk_expect[id] = 4'h2;
    send(id);
    result_within(id, 40000, what, arrived);
    if (!arrived) begin
      win_manual.delete();
      return;
    end

    // a + 3 and a + 4 are not below L - 1, so the start still waits
    wait_cycles(200);
    if (!window_held())
      fail($sformatf("%s: column %0d of slot 0 was written while its places held needed columns", what,
                     (a + 15) & 255));
    later = planted_block(a + 9, 4'h3, 1, 0, 8);
    blk_expect[later] = 4'h2;
    send(later);
    wait_result(later, 20000, {what, ", later block"});
    wait_manual(2000, what);
    check_errors(0, 0, 0, what);
  endtask

  // Slot 0 leaves column a + 4 after row 5 for a + 12, whose places hold a to
  // a + 2, so the start marks a + 4 lost once those places are free.
  task automatic gap_cuts_newest(int a, int centre, int gen);
    int    id;
    int    later;
    bit    arrived;
    string what;
    what = $sformatf("gap of 8 from unfinished column %0d, centre %0d", (a + 4) & 255, centre & 255);
    fw_slot(0, 100, 1'b1, 1'b1, 1'b1, gen);
    fw_slot(1, 200, 1'b1, 1'b1, 1'b1, gen + 1);
    manual_pairs(a, a + 3);
    for (int c = a + 4; c <= a + 6; c++)
      manual_column(1, c, 0, 47, slot_gen[1]);
    manual_column(0, a + 4, 0, 5, slot_gen[0]);
    manual_column(0, a + 12, 0, 47, slot_gen[0]);
    manual_column(1, a + 7, 0, 47, slot_gen[1]);
    id = planted_block(centre, 4'h3, 1, 0, 8);
    blk_expect[id] = 4'h2;
    send(id);
    result_within(id, 20000, what, arrived);
    if (!arrived) begin
      win_manual.delete();
      return;
    end
    if (!window_held())
      fail($sformatf("%s: column %0d of slot 0 was written while its places held needed columns", what,
                     (a + 12) & 255));

    // With centre a + 2, a + 1 and a + 2 stay at or above L - 1 until a newer descriptor
    if (centre - a < 4) begin
      wait_cycles(200);
      if (!window_held())
        fail($sformatf("%s: column %0d of slot 0 was written over columns at or above L - 1", what,
                       (a + 12) & 255));
      later = planted_block(a + 5, 4'h3, 1, 0, 8);
      blk_expect[later] = 4'h2;
      send(later);
      wait_result(later, 20000, {what, ", later block"});
    end
    wait_manual(2000, what);
    check_errors(0, 1, 0, what);
  endtask

  // A case that hangs leaves its beats to the core reset before the next one.
  task automatic run_window_gap();
    cur_run = 1'b1;
    gap_past_needed(37, 301);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next gap");
    gap_cuts_newest(250, 252, 311);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next gap");
    gap_cuts_newest(120, 124, 321);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next gap");
    gap_past_needed(246, 331);
  endtask

  // ----------------------------------------------------------------
  // Run: slot set valid while a queued block asks for it
  // ----------------------------------------------------------------

  // Slot 1's column a + 11 waits for the place of a + 1, which blocks Y, Z and X
  // need, and slot 0's new frame stands behind it. X's search of slot 0 can
  // then never be supplied, so it must be left out instead of waiting.
  task automatic run_new_slot();
    int a;
    int taken;
    int y;
    int z;
    int x;
    int w;
    a       = 60;
    cur_run = 1'b1;
    fw_slot(1, 200, 1'b1, 1'b1, 1'b1, 341);
    res_mode = 2;
    taken    = win_taken;
    for (int c = a; c <= a + 10; c++)
      manual_column(1, c, 0, 47, slot_gen[1]);
    manual_column(1, a + 11, 0, 1, slot_gen[1]);

    // before the first descriptor only empty places are free
    wait_cycles(10 * 48 + 200);
    if (win_taken - taken != 10 * 48 + 2 || win_ready)
      fail($sformatf("new slot: %0d beats taken before the first descriptor, expected the ten columns and two rows of column %0d",
                     win_taken - taken, (a + 10) & 255));

    y = planted_block(a + 3, 4'h2, 1, 0, 8);
    z = new_block(a + 3, 4'h0, 0, 0, 4);
    x = new_block(a + 3, 4'h1, 0, 0, 4);
    blk_expect[y] = 4'h2;
    blk_expect[z] = 0;
    blk_expect[x] = 0;
    send(y);
    send(z);
    send(x);
    wait_presented(y, 20000, "new slot: Y");
    wait_manual(4000, "new slot: column a + 11 row 0");
    wait_cycles(100);
    if (win_ready)
      fail($sformatf("new slot: column %0d of slot 1 did not wait for the place of column %0d", (a + 11) & 255,
                     (a + 1) & 255));
    apb_expect(ADDR_STATUS, 32'h0000_0032, 32'h0000_01FF, "new slot: Y at the port, Z finished, X not started");

    // slot 0's new frame stands behind the waiting start of slot 1
    fw_slot(0, 100, 1'b1, 1'b1, 1'b1, 342);
    for (int c = a + 1; c <= a + 8; c++)
      manual_column(0, c, 0, 47, slot_gen[0]);
    manual_column(1, a + 11, 2, 47, slot_gen[1]);
    res_mode = 0;
    wait_result(y, 2000, "new slot: Y");
    wait_result(z, 2000, "new slot: Z");
    wait_result(x, 40000, "new slot: X, slot 0 set valid behind a waiting start of slot 1");

    w = planted_block(a + 5, 4'h3, 0, 0, 8);
    blk_expect[w] = 4'h3;
    send(w);
    wait_result(w, 20000, "new slot: block after X");
    wait_manual(4000, "new slot: slot 0's new frame");
    check_errors(0, 0, 0, "new slot");
  endtask

  // ----------------------------------------------------------------
  // Run: beat held in the input buffer across a change of its slot's frame
  // ----------------------------------------------------------------

  // Block P's search of slot 0 holds row 0 of slot 0's column a + 5 at the
  // head of the stream, and row 0 of slot 1's old frame waits behind it. Slot 1
  // is set valid for a new frame before that beat reaches the ring, and block
  // Q, a copy of the new frame at dx -32, dy -16, must find SAD 0 there.
  task automatic stale_case(int a, bit old_while_valid, int gen);
    int           p;
    int           q;
    int           old_edge;
    int           clear_setup;
    int           clear_done;
    int           set_setup;
    int           set_done;
    logic [127:0] old_row;
    logic [31:0]  dx;
    logic [31:0]  dy;
    string        what;
    what = old_while_valid ? "stale beat, taken while valid" : "stale beat, taken while invalid";
    fw_slot(0, 100, 1'b1, 1'b1, 1'b1, gen);
    fw_slot(1, 200, 1'b1, 1'b1, 1'b1, gen + 1);
    manual_pairs(a, a + 4);
    wait_manual(2000, what);
    p = planted_block(a + 2, 4'h1, 0, 0, 8);
    blk_expect[p] = 4'h1;
    send(p);
    wait_state(p, LOADED, 2000, what);
    wait_cycles(100);

    old_row     = window_beat(slot_gen[1], a + 5, 0);
    clear_setup = -1;
    clear_done  = -1;
    if (!old_while_valid) begin
      fw_slot(1, 200, 1'b0, 1'b1, 1'b1, 0);
      clear_setup = apb_setup_cycle;
      clear_done  = cycle;
    end
    manual_beat(0, a + 5, 0, window_beat(slot_gen[0], a + 5, 0));
    manual_beat(1, a + 5, 0, old_row);
    wait_manual(200, {what, ": row 0 of column a + 5"});
    old_edge = win_last_taken;
    if (old_while_valid) begin
      fw_slot(1, 200, 1'b0, 1'b1, 1'b1, 0);
      clear_setup = apb_setup_cycle;
      clear_done  = cycle;
    end
    fw_slot(1, 201, 1'b1, 1'b1, 1'b1, gen + 2);
    set_setup = apb_setup_cycle;
    set_done  = cycle;

    // steps as planned
    if (!old_while_valid && !(old_edge > clear_done && old_edge < set_setup))
      fail($sformatf("%s: old beat taken at cycle %0d, not between the clear's end (%0d) and the new frame's write (%0d)",
                     what, old_edge, clear_done, set_setup));
    if (old_while_valid && old_edge >= clear_setup)
      fail($sformatf("%s: old beat taken at cycle %0d, not before the clear's setup phase at %0d", what, old_edge,
                     clear_setup));
    if (win_ready_high != old_edge)
      fail($sformatf("%s: win_ready high at cycle %0d after the old beat at %0d, so it may have left the input buffer before the new frame's write ended at %0d",
                     what, win_ready_high, old_edge, set_done));
    if (blk_present_cycle[p] >= 0)
      fail($sformatf("%s: block P's result came at cycle %0d, before the new frame's write ended at %0d", what,
                     blk_present_cycle[p], set_done));

    manual_column(0, a + 5, 1, 47, slot_gen[0]);
    for (int c = a + 5; c <= a + 9; c++)
      manual_column(1, c, 0, 47, slot_gen[1]);
    q = new_block(a + 7, 4'h2, -32, -16, 0);
    plant(q, slot_gen[1], -32, -16, 0);
    blk_expect[q] = 4'h2;
    send(q);
    wait_result(p, 8000, {what, ", block P"});
    wait_result(q, 20000, {what, ", block Q"});
    dx = {{25{blk_result[q][16]}}, blk_result[q][16:10]};
    dy = {{26{blk_result[q][22]}}, blk_result[q][22:17]};
    if (blk_result[q][56:41] != 0 || $signed(dx) != -32 || $signed(dy) != -16)
      fail($sformatf("%s: block Q, a copy of slot 1's new frame at dx -32 dy -16, returned SAD %0d at dx %0d dy %0d",
                     what, blk_result[q][56:41], $signed(dx), $signed(dy)));
    wait_manual(2000, what);
    check_errors(0, 0, 0, what);
  endtask

  task automatic run_stale_beat();
    cur_run = 1'b1;
    stale_case(80, 1'b0, 351);
    core_reset(40, 1'b0);
    wait_core_ready("core reset between the stale beat forms");
    stale_case(250, 1'b1, 361);
  endtask

  // ----------------------------------------------------------------
  // Run: reset entry and release at the port edges
  // ----------------------------------------------------------------

  // Edges are counted from the last change of the reset pin, the first edge after it being 1.
  bit    entry_watch      = 1'b0;
  int    entry_edges      = 0;
  int    entry_fault_edge = -1;
  string entry_fault      = "";
  int    entry_transfers  = 0;
  int    release_edges    = 0;
  int    win_rise_edge    = -1;
  int    cur_rise_edge    = -1;
  bit    win_rise_taken   = 1'b0;
  bit    cur_rise_taken   = 1'b0;

  always @(posedge clk) begin
    if (entry_watch && !rst_n) begin
      entry_edges++;
      if (entry_edges <= 2 && ((win_valid && win_ready) || (cur_valid && cur_ready) || (res_valid && res_ready)))
        entry_transfers++;
      if (entry_edges >= 3 && entry_fault_edge < 0 && (win_ready || cur_ready || res_valid)) begin
        entry_fault_edge = entry_edges;
        entry_fault      = $sformatf("win_ready %b cur_ready %b res_valid %b (res_ready %b)", win_ready, cur_ready,
                                     res_valid, res_ready);
      end
    end else if (entry_watch && entry_edges > 0) begin
      release_edges++;
      if (win_rise_edge < 0 && win_ready) begin
        win_rise_edge  = release_edges - 1;
        win_rise_taken = win_valid;
      end
      if (cur_rise_edge < 0 && cur_ready) begin
        cur_rise_edge  = release_edges - 1;
        cur_rise_taken = cur_valid;
      end
    end
  end

  bit apb_entry_watch = 1'b0;
  int apb_entry_edges = 0;
  int apb_entry_fault = -1;
  bit apb_entry_early = 1'b0;
  bit apb_fault_ready = 1'b0;
  bit apb_fault_error = 1'b0;

  // The copies taken at the falling edge are what each rising edge samples.
  always @(posedge apb_clk) begin
    if (apb_entry_watch && !apb_rst_n) begin
      apb_entry_edges++;
      if (apb_entry_edges <= 2 && apb_ready_seen)
        apb_entry_early = 1'b1;
      if (apb_entry_edges >= 3 && apb_entry_fault < 0 && (apb_ready_seen || apb_error_seen)) begin
        apb_entry_fault = apb_entry_edges;
        apb_fault_ready = apb_ready_seen;
        apb_fault_error = apb_error_seen;
      end
    end
  end

  // One core reset: a result waits at the port, both input streams offer a
  // beat at every edge, and rst_n falls and rises at the given phases after
  // a clk edge. res_ready rises for the third edge after the fall, so a port
  // still live there would transfer the result. Returns the rows taken after
  // the release, which CUR_ERRORS counts as stray.
  task automatic entry_trial(real fall_phase, real rise_phase, int low_edges, output int rows_after);
    int    id;
    int    rows_before;
    int    start;
    int    rise_limit;
    string what;
    what = $sformatf("core reset, rst_n fell %0.3f ns and rose %0.3f ns after a clk edge", fall_phase, rise_phase);
    res_mode = 2;
    id = new_block(40, 4'h0, 0, 0, 0);
    blk_expect[id] = 0;
    send(id);
    wait_presented(id, 2000, what);
    flood_slot   = 0;
    flood_slots  = 1;
    flood_column = 0;
    flood_step   = 1;
    flood_row    = 0;
    flood_index  = 0;
    flood_count  = 160;
    send_queue.push_back(-160);
    wait_cycles(20);

    // fall
    @(posedge clk);
    #(fall_phase);
    rst_n            = 1'b0;
    core_reset_fall  = cycle;
    core_reset_rise  = -1;
    entry_edges      = 0;
    entry_fault_edge = -1;
    entry_transfers  = 0;
    release_edges    = 0;
    win_rise_edge    = -1;
    cur_rise_edge    = -1;
    entry_watch      = 1'b1;
    ready_from       = cycle + 1;
    res_mode         = 4;
    if (!(win_valid && win_ready && cur_valid && cur_ready && res_valid))
      fail($sformatf("%s: ports not all live at the fall (win %b%b cur %b%b res_valid %b), so the trial shows nothing",
                     what, win_valid, win_ready, cur_valid, cur_ready, res_valid));
    repeat (low_edges) @(posedge clk);

    // rise
    #(rise_phase);
    rst_n           = 1'b1;
    core_reset_rise = cycle;
    rows_before     = cur_taken_count;
    for (int i = 0; i < board.size(); i++)
      blk_state[board[i]] = DROPPED;
    board.delete();
    loaded_pending = 0;
    cur_loading    = -1;
    centre_known   = 1'b0;
    start = cycle;
    while (win_rise_edge < 0 || cur_rise_edge < 0) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: win_ready and cur_ready not back within 200 edges of the rise", what));
        finish_run();
      end
    end
    entry_watch = 1'b0;
    res_mode    = 0;

    if (entry_fault_edge >= 0)
      fail($sformatf("%s: %s at edge %0d after the fall, and no port may be live from the third edge on", what,
                     entry_fault, entry_fault_edge));

    // A rise within 30 ps of the next edge may be seen one edge later.
    rise_limit = (period_ns - rise_phase < 0.030) ? 36 : 35;
    if (win_rise_edge < 35 || win_rise_edge > rise_limit || cur_rise_edge != win_rise_edge)
      fail($sformatf("%s: win_ready rose at edge %0d and cur_ready at edge %0d after the rise, expected %s", what,
                     win_rise_edge, cur_rise_edge, (rise_limit == 35) ? "35" : "35 or 36"));
    if (!win_rise_taken || !cur_rise_taken)
      fail($sformatf("%s: the beats offered did not transfer at the first edge with ready (window %b, block %b)", what,
                     win_rise_taken, cur_rise_taken));
    $display("%s: transfers at %0d of the first two edges, readies rose at edge %0d", what, entry_transfers,
             win_rise_edge);

    while (flood_index < flood_count || win_valid || cur_busy || cur_valid)
      @(posedge clk);
    flood_count = 0;
    flood_index = 0;
    rows_after  = cur_taken_count - rows_before;
    wait_core_ready("reset entry trial");
  endtask

  // One APB reset whose fall lies offset ns after the setup edge of an ID
  // read. Every trial ends with a read in the first apb_clk cycle after the rise.
  task automatic apb_entry_trial(real offset, inout int early, inout int cut);
    logic [31:0] data;
    int          status;
    apb_entry_edges = 0;
    apb_entry_fault = -1;
    apb_entry_early = 1'b0;

    // Both branches must wait for the same edge, and a wait that starts at an
    // edge may or may not see that edge, depending on the simulator.
    @(negedge apb_clk);
    fork
      apb_access(1'b0, ADDR_ID, '0, data, status);
      begin
        @(posedge apb_clk);
        #(offset);
        apb_rst_n       = 1'b0;
        apb_entry_watch = 1'b1;
        repeat (6) @(posedge apb_clk);
        #(1.7);
        apb_rst_n       = 1'b1;
        apb_entry_watch = 1'b0;
      end
    join
    if (status == 2)
      cut++;
    if (apb_entry_early)
      early++;
    if (apb_entry_fault >= 0)
      fail($sformatf("APB reset, apb_rst_n fell %0.2f ns after the setup edge of a read: apb_pready %b apb_pslverr %b at apb_clk edge %0d after the fall",
                     offset, apb_fault_ready, apb_fault_error, apb_entry_fault));
    apb_access(1'b0, ADDR_ID, '0, data, status);
    if (status != 0 || data != ID_VALUE)
      fail($sformatf("APB reset, fall %0.2f ns after the setup edge: first read after the rise ended with status %0d data 0x%08h",
                     offset, status, data));
  endtask

  task automatic run_reset_edge();
    real fall_phase [5];
    real rise_phase [5];
    int  rows;
    int  early;
    int  cut;
    fall_phase[0] = 0.050;
    fall_phase[1] = 0.200;
    fall_phase[2] = 0.440;
    fall_phase[3] = 0.610;
    fall_phase[4] = 0.830;
    rise_phase[0] = 0.130;
    rise_phase[1] = 0.310;
    rise_phase[2] = 0.520;
    rise_phase[3] = 0.700;
    rise_phase[4] = 0.870;
    cur_run         = 1'b1;
    cur_gap_percent = 0;
    rows            = 0;
    for (int t = 0; t < 5; t++)
      entry_trial(fall_phase[t], rise_phase[t], 8 + 3 * t, rows);
    check_errors(0, 0, rows, "after the last core reset");

    // APB: the fall swept across the read in steps that are not a multiple of either clock period
    early = 0;
    cut   = 0;
    for (int t = 0; t < 60; t++)
      apb_entry_trial(0.37 + 0.85 * t, early, cut);
    $display("reset edge: 60 APB trials, %0d cut by the reset, %0d with a response at the first or second edge",
             cut, early);
    if (early == 0)
      fail("APB reset sweep never met a response at the first or second edge after the fall");
  endtask

  // ----------------------------------------------------------------
  // Run: ring place held by a result waiting at the port
  // ----------------------------------------------------------------

  // Y (centre a + 2, slots 0 and 1) waits at the port with res_ready low, so
  // slot 0's column a + 10 waits for the place of a, and slot 1's columns a + 10
  // and a + 11, which X (centre a + 9, slot 1) needs, stand behind it. X must
  // wait for them and be searched once Y transfers, not leave slot 1 out.
  task automatic earlier_block_case(int a, int gen);
    int    y;
    int    x;
    int    taken;
    int    start;
    bit    arrived;
    string what;
    what     = $sformatf("earlier block, column %0d", a & 255);
    res_mode = 2;
    fw_slot(0, 100, 1'b1, 1'b1, 1'b1, gen);
    fw_slot(1, 200, 1'b1, 1'b1, 1'b1, gen + 1);
    y = planted_block(a + 2, 4'h3, 0, 0, 8);
    x = planted_block(a + 9, 4'h2, 1, 0, 8);
    blk_expect[y] = 4'h3;
    blk_expect[x] = 4'h2;
    send(y);
    send(x);
    wait_state(x, LOADED, 2000, what);
    apb_expect(ADDR_STATUS, 32'h0000_0023, 32'h0000_007F, {what, ": Y and X queued"});

    // lockstep columns, slot 0 first
    taken = win_taken;
    for (int c = a; c <= a + 14; c++) begin
      manual_column(0, c, 0, 47, slot_gen[0]);
      manual_column(1, c, 0, 47, slot_gen[1]);
    end

    start = cycle;
    while (blk_present_cycle[y] < 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: result of Y not presented within 20000 cycles, %0d window beats unsent", what,
                       win_manual.size()));
        win_manual.delete();
        return;
      end
    end
    ready_from = blk_present_cycle[y] + 3000;
    res_mode   = 4;

    // stream held at slot 0's column a + 10
    wait_cycles(1000);
    if (win_taken - taken != 10 * 96 + 2 || win_ready)
      fail($sformatf("%s: %0d beats taken while Y waits at the port (win_ready %b), expected columns %0d to %0d of both slots and two rows of column %0d",
                     what, win_taken - taken, win_ready, a & 255, (a + 9) & 255, (a + 10) & 255));
    apb_expect(ADDR_STATUS, 32'h0000_0123, 32'h0000_01FF, {what, ": Y at the port, X waiting for slot 1"});
    taken = win_taken;
    wait_cycles(ready_from - 20 - cycle);
    if (win_taken != taken || blk_state[y] == DONE || blk_present_cycle[x] >= 0)
      fail($sformatf("%s: before res_ready rose, %0d more beats were taken, Y state %0d, X presented at cycle %0d",
                     what, win_taken - taken, blk_state[y], blk_present_cycle[x]));

    result_within(x, 20000, {what, ", X after Y's transfer"}, arrived);
    if (!arrived) begin
      win_manual.delete();
      return;
    end
    if (blk_result[x][60:57] != 4'h2)
      fail($sformatf("%s: X gave searched %b no_reference %0d, expected searched 0010 once slot 1's columns %0d and %0d came in",
                     what, blk_result[x][60:57], blk_result[x][62], (a + 10) & 255, (a + 11) & 255));
    wait_manual(4000, what);
    check_errors(0, 0, 0, what);
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_01FF, {what, ": idle at the end"});
    res_mode = 0;
  endtask

  // A case that hangs leaves its beats to the core reset before the next one.
  task automatic run_earlier_block();
    cur_run = 1'b1;
    earlier_block_case(20, 401);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next column");
    earlier_block_case(120, 411);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next column");
    earlier_block_case(246, 421);
    core_reset(40, 1'b0);
    wait_core_ready("core reset before the next column");
    earlier_block_case(252, 431);
    res_mode = 0;
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    int unsigned seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < 6; i++)
      random_state[i] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (i * 32'h0101_0101);
    for (int s = 0; s < 4; s++) begin
      fw_frame[s]          = 0;
      slot_gen[s]          = 0;
      win_first_col[s]     = 0;
      slot_last_valid[s]   = -1;
      slot_change_cycle[s] = 0;
      win_col_next[s]      = 0;
      win_row_next[s]      = 0;
      win_stop_col[s]      = NO_STOP;
      win_stop_row[s]      = 0;
      win_jump_from[s]     = -1;
      win_jump_to[s]       = -1;
    end
    case (test_name)
      "workload":     cycle_limit = 600000;
      "edges":        cycle_limit = 1500000;
      "cases":        cycle_limit = 400000;
      default:        cycle_limit = 300000;
    endcase
    if (test_name == "edges" || test_name == "reset_edge") begin
      apb_skew = 0.1;
      skew_ps  = 100;
    end
    load_cases();
    reset_both();
    case (test_name)
      "workload":      run_workload();
      "cases":         run_cases();
      "idle_gap":      run_idle_gap();
      "backpressure":  run_backpressure();
      "lost_frame":    run_lost_frame();
      "withdraw":      run_withdraw();
      "core_reset":    run_core_reset();
      "apb_reset":     run_apb_reset();
      "malformed":     run_malformed();
      "random":        run_random();
      "edges":         run_edges();
      "window_gap":    run_window_gap();
      "new_slot":      run_new_slot();
      "stale_beat":    run_stale_beat();
      "reset_edge":    run_reset_edge();
      "earlier_block": run_earlier_block();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (board.size() != 0)
      fail($sformatf("%0d blocks without a result at the end", board.size()));
    finish_run();
  end

endmodule
