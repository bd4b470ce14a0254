// ------------------------------------------------------------------
// scan_shift_tb.sv  Random streams through every scan chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 12;
  localparam int      CYCLES = 2300;
  localparam realtime HALF   = 5.0;

  // ------------------------------------------------------------------
  // Netlist
  // ------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [127:0] win_data = '0;
  logic [1:0]   win_slot = '0;
  logic [7:0]   win_col = '0;
  logic [5:0]   win_row = '0;
  logic         cur_valid = 1'b0;
  logic         cur_ready;
  logic [127:0] cur_data = '0;
  logic         cur_desc = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  balsa_me dut (.*);

  // ------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------

  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic string bit_text(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      1'bz:    return "z";
      default: return "x";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Shift with one clock running
  // ------------------------------------------------------------------

  // Each chain gets its own stream on scan_in while only one clock runs. scan_out is sampled just before
  // each rising edge, so a chain of N flip-flops returns the bit of cycle t in cycle t + N.
  task automatic shift(string clock_name, int seed);
    string in_text  [CHAINS];
    string out_text [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = 32'h9E37_79B9 * (chain + 1) + 32'(seed);
      in_text[chain]  = "";
      out_text[chain] = "";
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]  = next_bit(chain);
        in_text[chain]  = {in_text[chain], bit_text(scan_in[chain])};
      end
      #(HALF);
      for (int chain = 0; chain < CHAINS; chain++)
        out_text[chain] = {out_text[chain], bit_text(scan_out[chain])};
      if (clock_name == "clk") clk = 1'b1;
      else apb_clk = 1'b1;
      #(HALF);
      clk     = 1'b0;
      apb_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift clock %s chain %0d in %s", clock_name, chain, in_text[chain]);
      $display("scan-shift clock %s chain %0d out %s", clock_name, chain, out_text[chain]);
    end
  endtask

  initial begin
    #(HALF);
    shift("clk", 1);
    shift("apb_clk", 2);
    $display("scan-shift end");
    $finish;
  end

endmodule
