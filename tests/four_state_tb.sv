// ------------------------------------------------------------------
// four_state_tb.sv  Unknown control outputs after reset, from X
// ------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF   = 0.4445;
  localparam realtime APB_HALF    = 2.5;
  localparam int      TIMEOUT     = 8000;
  localparam int      BEAT_WAIT   = 200;
  localparam int      SHOWN       = 5;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n;
  logic         apb_rst_n;
  logic         win_valid;
  logic         win_ready;
  logic [127:0] win_data;
  logic [1:0]   win_slot;
  logic [7:0]   win_col;
  logic [5:0]   win_row;
  logic         cur_valid;
  logic         cur_ready;
  logic [127:0] cur_data;
  logic         cur_desc;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  balsa_me dut (.*);

  always #(CORE_HALF) clk = !clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  // ------------------------------------------------------------------
  // Reset reach
  // ------------------------------------------------------------------

  // A domain takes its reset at the second rising edge after its pin falls and shows reset values from the
  // third, so each domain is judged from its third edge with the pin low.
  int  core_edges_low = 0;
  int  apb_edges_low  = 0;
  bit  core_armed     = 1'b0;
  bit  apb_armed      = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges_low <= core_edges_low + 1;
      if (core_edges_low + 1 >= 3) core_armed <= 1'b1;
    end else begin
      core_edges_low <= 0;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0) begin
      apb_edges_low <= apb_edges_low + 1;
      if (apb_edges_low + 1 >= 3) apb_armed <= 1'b1;
    end else begin
      apb_edges_low <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Output records
  // ------------------------------------------------------------------

  typedef struct {
    string kind;
    string clock;
    int    cycles;
    int    unknown;
  } record_t;

  record_t records[string];

  function automatic void note_output(string name, string kind, string clock, bit unknown, string value);
    if (!records.exists(name)) records[name] = '{kind, clock, 0, 0};
    records[name].cycles++;
    if (unknown) begin
      records[name].unknown++;
      if (records[name].unknown <= SHOWN)
        $display("four-state unknown %s at %0.3f ns value %s", name, $realtime, value);
    end
  endfunction

  // Sampled mid-cycle, after every output has settled from the rising edge.
  always @(negedge clk) begin
    if (core_armed) begin
      note_output("win_ready", "control", "clk", $isunknown(win_ready), $sformatf("%b", win_ready));
      note_output("cur_ready", "control", "clk", $isunknown(cur_ready), $sformatf("%b", cur_ready));
      note_output("res_valid", "control", "clk", $isunknown(res_valid), $sformatf("%b", res_valid));
      note_output("res_data",  "data",    "clk", $isunknown(res_data),  $sformatf("%h", res_data));
      note_output("scan_out",  "data",    "clk", $isunknown(scan_out),  $sformatf("%h", scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      note_output("apb_pready",  "control", "apb_clk", $isunknown(apb_pready),  $sformatf("%b", apb_pready));
      note_output("apb_pslverr", "control", "apb_clk", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      note_output("apb_prdata",  "data",    "apb_clk", $isunknown(apb_prdata),  $sformatf("%h", apb_prdata));
    end
  end

  // ------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------

  // After the first time-out the sequence runs on without stimulus, so that a stuck design ends quickly.
  bit stalled = 1'b0;

  function automatic bit timed_out(bit seen, string what);
    if (seen) return 1'b0;
    $display("four-state timeout %s", what);
    stalled = 1'b1;
    return 1'b1;
  endfunction

  task automatic step(string name);
    $display("four-state step %s at %0.3f ns", name, $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    if (stalled) return;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT);
    if (!timed_out(apb_pready === 1'b1, $sformatf("apb access 0x%h", address)))
      $display("four-state note apb %s 0x%h data 0x%h error %b", write ? "write" : "read", address,
               write ? data : apb_prdata, apb_pslverr);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic window_beat(int slot, int column, int row);
    int waited = 0;
    if (stalled) return;
    win_valid <= 1'b1;
    win_slot  <= 2'(slot);
    win_col   <= 8'(column);
    win_row   <= 6'(row);
    win_data  <= {16{8'(column * 48 + row)}};
    do begin
      @(posedge clk);
      waited++;
    end while (win_ready !== 1'b1 && waited < BEAT_WAIT);
    void'(timed_out(win_ready === 1'b1, $sformatf("window beat column %0d row %0d", column, row)));
    win_valid <= 1'b0;
  endtask

  task automatic block_beat(bit descriptor, logic [127:0] data);
    int waited = 0;
    if (stalled) return;
    cur_valid <= 1'b1;
    cur_desc  <= descriptor;
    cur_data  <= data;
    do begin
      @(posedge clk);
      waited++;
    end while (cur_ready !== 1'b1 && waited < BEAT_WAIT);
    void'(timed_out(cur_ready === 1'b1, "block beat"));
    cur_valid <= 1'b0;
  endtask

  task automatic take_result();
    int waited = 0;
    if (stalled) return;
    while (res_valid !== 1'b1 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (timed_out(res_valid === 1'b1, "result")) return;
    core_cycles(3);
    res_ready <= 1'b1;
    @(posedge clk);
    $display("four-state note result 0x%h", res_data);
    res_ready <= 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    // Every input is unknown until reset, as at power-up.
    core_cycles(2);

    rst_n       <= $test$plusargs("plant=core_reset") ? 1'b1 : 1'b0;
    apb_rst_n   <= 1'b0;
    win_valid   <= 1'b0;
    win_data    <= '0;
    win_slot    <= '0;
    win_col     <= '0;
    win_row     <= '0;
    cur_valid   <= 1'b0;
    cur_data    <= '0;
    cur_desc    <= 1'b0;
    res_ready   <= 1'b0;
    apb_paddr   <= '0;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_pwdata  <= '0;
    scan_en     <= 1'b0;
    scan_in     <= '0;
    step("reset");

    // The planted fault leaves the core reset off and judges the core domain from the same edge.
    if ($test$plusargs("plant=core_reset")) begin
      core_cycles(3);
      core_armed = 1'b1;
    end

    repeat (4) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_access(1'b0, 12'h000, '0);
    rst_n <= 1'b1;
    core_cycles(40);
    step("released");

    // Slot 0 valid, long-term and acknowledged, frame 1
    apb_access(1'b1, 12'h010, 32'h0007_0001);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h024, '0);
    step("registers");

    // Five complete columns around centre 2
    @(posedge clk);
    for (int column = 0; column < 5; column++)
      for (int row = 0; row < 48; row++)
        window_beat(0, column, row);
    step("window");

    // Tag 0x5A, centre 2, slot 0, predictor 0, lambda 4
    block_beat(1'b1, 128'h0000_0000_0000_0000_0004_0000_0001_025A);
    for (int row = 0; row < 16; row++)
      block_beat(1'b0, {16{8'(row * 3)}});
    step("block");

    take_result();
    apb_access(1'b0, 12'h028, '0);
    step("result");

    // Core reset alone, with an access waiting
    fork
      apb_access(1'b0, 12'h000, '0);
      begin
        core_cycles(2);
        rst_n <= 1'b0;
        core_cycles(6);
        rst_n <= 1'b1;
      end
    join
    core_cycles(40);
    apb_access(1'b0, 12'h000, '0);
    step("core_reset");

    // APB reset alone
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_access(1'b0, 12'h024, '0);
    core_cycles(20);
    step("apb_reset");

    foreach (records[name])
      $display("four-state %s %s %s cycles %0d unknown %0d", records[name].kind, name, records[name].clock,
               records[name].cycles, records[name].unknown);
    $display("four-state end");
    $finish;
  end

endmodule
