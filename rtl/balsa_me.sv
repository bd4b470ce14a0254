// ------------------------------------------------------------------
// balsa_me.sv  Motion search engine top level
// ------------------------------------------------------------------

module balsa_me (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,
  input  logic [1:0]   win_slot,
  input  logic [7:0]   win_col,
  input  logic [5:0]   win_row,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  input  logic         cur_desc,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int COLUMNS = 16;
  localparam int GROUPS  = COLUMNS / 4;

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst;
  logic port_reset;
  logic apb_rst;
  logic apb_port_reset;

  reset_sync #(
    .HOLD_CYCLES(32)
  ) u_core_reset (
    .clk        (clk),
    .reset_n_raw(rst_n),
    .reset      (rst),
    .port_reset (port_reset)
  );

  reset_sync #(
    .HOLD_CYCLES(2)
  ) u_apb_reset (
    .clk        (apb_clk),
    .reset_n_raw(apb_rst_n),
    .reset      (apb_rst),
    .port_reset (apb_port_reset)
  );

  // ------------------------------------------------------------------
  // Input streams
  // ------------------------------------------------------------------

  logic         window_beat_valid;
  logic         window_beat_ready;
  logic [144:0] window_beat;
  logic         window_stale;
  logic [3:0]   slot_valid;
  logic         inval_event;
  logic [3:0]   inval_mask;
  logic         block_beat_valid;
  logic         block_beat_ready;
  logic [128:0] block_beat;

  // A beat that arrives for an invalid slot, or whose slot is invalidated
  // while it waits here, carries a mark and is discarded at the ring.
  assign window_stale = !slot_valid[win_slot];

  skid_buffer #(
    .WIDTH  (145),
    .MARKS  (1'b1),
    .KEY_LSB(128)
  ) u_win_skid (
    .clk       (clk),
    .rst       (rst),
    .port_reset(port_reset),
    .scan_en   (scan_en),
    .in_valid  (win_valid),
    .in_ready  (win_ready),
    .in_data   ({window_stale, win_row, win_col, win_slot, win_data}),
    .mark_keys (inval_mask & {4{inval_event}}),
    .out_valid (window_beat_valid),
    .out_ready (window_beat_ready),
    .out_data  (window_beat)
  );

  skid_buffer #(
    .WIDTH(129)
  ) u_cur_skid (
    .clk       (clk),
    .rst       (rst),
    .port_reset(port_reset),
    .scan_en   (scan_en),
    .in_valid  (cur_valid),
    .in_ready  (cur_ready),
    .in_data   ({cur_desc, cur_data}),
    .mark_keys (4'd0),
    .out_valid (block_beat_valid),
    .out_ready (block_beat_ready),
    .out_data  (block_beat)
  );

  // ------------------------------------------------------------------
  // Registers and slot table
  // ------------------------------------------------------------------

  logic        core_access;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        slot_write;
  logic [1:0]  slot_index;
  logic [18:0] slot_wdata;
  logic        lost_write;
  logic [15:0] lost_frame;
  logic [75:0] slot_state;
  logic [3:0]  slot_acknowledged;
  logic [3:0]  slot_long_term;
  logic [2:0]  entries_held;
  logic        search_running;
  logic        drop_pulse;
  logic        lost_pulse;
  logic        framing_pulse;

  apb_bridge u_apb_bridge (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_port_reset(apb_port_reset),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst           (rst),
    .core_access   (core_access),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_rdata    (core_rdata),
    .core_error    (core_error)
  );

  core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .access        (core_access),
    .write         (core_write),
    .addr          (core_addr),
    .wdata         (core_wdata),
    .rdata         (core_rdata),
    .error         (core_error),
    .slot_write    (slot_write),
    .slot_index    (slot_index),
    .slot_wdata    (slot_wdata),
    .lost_write    (lost_write),
    .lost_frame    (lost_frame),
    .slot_state    (slot_state),
    .entries_held  (entries_held),
    .search_running(search_running),
    .drop_pulse    (drop_pulse),
    .lost_pulse    (lost_pulse),
    .framing_pulse (framing_pulse)
  );

  slot_table u_slot_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .slot_write  (slot_write),
    .slot_index  (slot_index),
    .slot_wdata  (slot_wdata),
    .lost_write  (lost_write),
    .lost_frame  (lost_frame),
    .slot_state  (slot_state),
    .valid       (slot_valid),
    .acknowledged(slot_acknowledged),
    .long_term   (slot_long_term),
    .inval_event (inval_event),
    .inval_mask  (inval_mask)
  );

  // ------------------------------------------------------------------
  // Window write path and banks
  // ------------------------------------------------------------------

  logic         write_valid;
  logic [1:0]   write_slot;
  logic         write_odd;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [3:0]   search_busy;
  logic [1:0]   query_slot;
  logic [7:0]   query_centre;
  logic         supply_ready;
  logic         supply_never;
  logic [19:0]  supply_place;
  logic [3:0]   entry_live;
  logic [3:0]   entry_before;
  logic [3:0]   entry_loaded;
  logic [31:0]  entry_centre;
  logic         centre_known;
  logic [7:0]   newest_centre;

  win_writer u_win_writer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (window_beat_valid),
    .beat_ready   (window_beat_ready),
    .beat         (window_beat),
    .slot_valid   (slot_valid),
    .inval_event  (inval_event),
    .inval_mask   (inval_mask),
    .search_busy  (search_busy),
    .centre_known (centre_known),
    .newest_centre(newest_centre),
    .entry_live   (entry_live),
    .entry_before (entry_before),
    .entry_centre (entry_centre),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_odd    (write_odd),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .query_slot   (query_slot),
    .query_centre (query_centre),
    .supply_ready (supply_ready),
    .supply_never (supply_never),
    .supply_place (supply_place),
    .drop_pulse   (drop_pulse),
    .lost_pulse   (lost_pulse)
  );

  logic         read_valid;
  logic [1:0]   read_slot;
  logic         read_even;
  logic         read_odd;
  logic [3:0]   read_row;
  logic [3:0]   read_even_high;
  logic [3:0]   read_odd_high;
  logic [511:0] even_data;
  logic [511:0] odd_data;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    win_bank #(
      .SLOT(2'(s))
    ) u_win_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_slot    (write_slot),
      .write_odd     (write_odd),
      .write_addr    (write_addr),
      .write_data    (write_data),
      .read_valid    (read_valid),
      .read_slot     (read_slot),
      .read_even     (read_even),
      .read_odd      (read_odd),
      .read_row      (read_row),
      .read_even_high(read_even_high),
      .read_odd_high (read_odd_high),
      .even_data     (even_data[128*s +: 128]),
      .odd_data      (odd_data[128*s +: 128])
    );
  end

  // ------------------------------------------------------------------
  // Block queue and search control
  // ------------------------------------------------------------------

  logic [1:0]   head;
  logic [31:0]  entry_tag;
  logic [15:0]  entry_slots;
  logic [39:0]  entry_pred_x;
  logic [39:0]  entry_pred_y;
  logic [31:0]  entry_lambda;
  logic [3:0]   entry_requeued;
  logic         requeue;
  logic [3:0]   requeue_entries;
  logic [3:0]   requeue_slots;
  logic         transfer;
  logic [5:0]   queue_read_addr;
  logic         align_capture;
  logic [3:0]   align_select;
  logic         align_swap;
  logic [127:0] block_row;

  block_queue u_block_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (block_beat_valid),
    .beat_ready     (block_beat_ready),
    .beat           (block_beat),
    .framing_pulse  (framing_pulse),
    .entry_live     (entry_live),
    .entry_loaded   (entry_loaded),
    .head           (head),
    .entries_held   (entries_held),
    .entry_tag      (entry_tag),
    .entry_centre   (entry_centre),
    .entry_slots    (entry_slots),
    .entry_pred_x   (entry_pred_x),
    .entry_pred_y   (entry_pred_y),
    .entry_lambda   (entry_lambda),
    .entry_requeued (entry_requeued),
    .centre_known   (centre_known),
    .newest_centre  (newest_centre),
    .requeue        (requeue),
    .requeue_entries(requeue_entries),
    .requeue_slots  (requeue_slots),
    .release_head   (transfer),
    .read_valid     (read_valid),
    .read_addr      (queue_read_addr),
    .row_capture    (align_capture),
    .block_row      (block_row)
  );

  logic [GROUPS-1:0] group_enable_next;
  logic              accumulate_next;
  logic              first_row_next;
  logic              hold_load_next;
  logic              hold_shift_next;
  logic              block_start;
  logic [7:0]        start_tag;
  logic [9:0]        start_pred_x;
  logic [9:0]        start_pred_y;
  logic [7:0]        start_lambda;
  logic              start_requeued;
  logic              cand_valid;
  logic [6:0]        cand_dx;
  logic [5:0]        cand_dy;
  logic [1:0]        cand_slot;
  logic [2:0]        cand_generation;
  logic              cand_done;
  logic [3:0]        cand_searched;
  logic [2:0]        generation;
  logic              discard;
  logic              withdraw;
  logic              cost_busy;
  logic              result_load;

  search_ctl u_search_ctl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .entry_live       (entry_live),
    .entry_loaded     (entry_loaded),
    .head             (head),
    .entry_tag        (entry_tag),
    .entry_centre     (entry_centre),
    .entry_slots      (entry_slots),
    .entry_pred_x     (entry_pred_x),
    .entry_pred_y     (entry_pred_y),
    .entry_lambda     (entry_lambda),
    .entry_requeued   (entry_requeued),
    .entry_before     (entry_before),
    .requeue          (requeue),
    .requeue_entries  (requeue_entries),
    .requeue_slots    (requeue_slots),
    .slot_valid       (slot_valid),
    .slot_acknowledged(slot_acknowledged),
    .slot_long_term   (slot_long_term),
    .inval_event      (inval_event),
    .inval_mask       (inval_mask),
    .query_slot       (query_slot),
    .query_centre     (query_centre),
    .supply_ready     (supply_ready),
    .supply_never     (supply_never),
    .supply_place     (supply_place),
    .search_busy      (search_busy),
    .search_running   (search_running),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .read_row         (read_row),
    .read_even_high   (read_even_high),
    .read_odd_high    (read_odd_high),
    .queue_read_addr  (queue_read_addr),
    .align_capture    (align_capture),
    .align_select     (align_select),
    .align_swap       (align_swap),
    .group_enable_next(group_enable_next),
    .accumulate_next  (accumulate_next),
    .first_row_next   (first_row_next),
    .hold_load_next   (hold_load_next),
    .hold_shift_next  (hold_shift_next),
    .block_start      (block_start),
    .start_tag        (start_tag),
    .start_pred_x     (start_pred_x),
    .start_pred_y     (start_pred_y),
    .start_lambda     (start_lambda),
    .start_requeued   (start_requeued),
    .cand_valid       (cand_valid),
    .cand_dx          (cand_dx),
    .cand_dy          (cand_dy),
    .cand_slot        (cand_slot),
    .cand_generation  (cand_generation),
    .cand_done        (cand_done),
    .cand_searched    (cand_searched),
    .generation       (generation),
    .discard          (discard),
    .withdraw         (withdraw),
    .cost_busy        (cost_busy),
    .result_load      (result_load),
    .res_valid        (res_valid),
    .transfer         (transfer),
    .port_slot        (res_data[9:8]),
    .port_no_reference(res_data[62])
  );

  // ------------------------------------------------------------------
  // Alignment network and SAD array
  // ------------------------------------------------------------------

  logic [247:0] aligned_row;
  logic [15:0]  group_hold [0:GROUPS];

  align_net u_align_net (
    .clk        (clk),
    .scan_en    (scan_en),
    .capture    (align_capture),
    .slot_select(align_select),
    .swap       (align_swap),
    .even_data  (even_data),
    .odd_data   (odd_data),
    .aligned_row(aligned_row)
  );

  assign group_hold[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    sad_group u_sad_group (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .enable_next    (group_enable_next[g]),
      .window_pixels  (aligned_row[32*g +: 152]),
      .block_row      (block_row),
      .accumulate_next(accumulate_next),
      .first_row_next (first_row_next),
      .hold_load_next (hold_load_next),
      .hold_shift_next(hold_shift_next),
      .shift_in       (group_hold[g+1]),
      .shift_out      (group_hold[g])
    );
  end

  // ------------------------------------------------------------------
  // Cost, selection and result port
  // ------------------------------------------------------------------

  cost_select u_cost_select (
    .clk            (clk),
    .rst            (rst),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .start_tag      (start_tag),
    .start_pred_x   (start_pred_x),
    .start_pred_y   (start_pred_y),
    .start_lambda   (start_lambda),
    .start_requeued (start_requeued),
    .cand_valid     (cand_valid),
    .cand_sad       (group_hold[0]),
    .cand_dx        (cand_dx),
    .cand_dy        (cand_dy),
    .cand_slot      (cand_slot),
    .cand_generation(cand_generation),
    .cand_done      (cand_done),
    .cand_searched  (cand_searched),
    .generation     (generation),
    .discard        (discard),
    .withdraw       (withdraw),
    .busy           (cost_busy),
    .result_load    (result_load),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .transfer       (transfer)
  );

endmodule
