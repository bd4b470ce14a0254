// ------------------------------------------------------------------
// win_bank.sv  Even and odd window bank of one slot
// ------------------------------------------------------------------

module win_bank #(
  parameter logic [1:0] SLOT = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [1:0]   write_slot,
  input  logic         write_odd,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic         read_even,
  input  logic         read_odd,
  input  logic [3:0]   read_row,
  input  logic [3:0]   read_even_high,
  input  logic [3:0]   read_odd_high,

  output logic [127:0] even_data,
  output logic [127:0] odd_data
);

  logic         write_hit;
  logic         read_hit;
  logic         even_enable;
  logic         odd_enable;
  logic         even_write;
  logic         odd_write;
  logic [3:0]   row_addr;
  logic [3:0]   even_high;
  logic [3:0]   odd_high;
  logic [127:0] data_q;
  logic         data_clk;
  logic         pair_clk;

  assign write_hit = write_valid && (write_slot == SLOT);
  assign read_hit  = read_valid && (read_slot == SLOT);

  // Address and enable registers beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      even_enable <= 1'b0;
      odd_enable  <= 1'b0;
      even_write  <= 1'b0;
      odd_write   <= 1'b0;
    end else begin
      even_enable <= (write_hit && !write_odd) || (read_hit && read_even);
      odd_enable  <= (write_hit && write_odd) || (read_hit && read_odd);
      even_write  <= write_hit && !write_odd;
      odd_write   <= write_hit && write_odd;
    end
  end

  // Places start on multiples of 16 words, so both banks share the low bits.
  always_ff @(posedge clk) begin
    if (write_hit) begin
      row_addr  <= write_addr[3:0];
      even_high <= write_addr[7:4];
      odd_high  <= write_addr[7:4];
    end else begin
      row_addr  <= read_row;
      even_high <= read_even_high;
      odd_high  <= read_odd_high;
    end
  end

  // Write data register
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write_hit),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // Macro pair
  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (even_enable || odd_enable),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  sram_sp_256x128 u_even (
    .clk         (pair_clk),
    .chip_enable (even_enable),
    .write_enable(even_write),
    .address     ({even_high, row_addr}),
    .write_data  (data_q),
    .read_data   (even_data)
  );

  sram_sp_256x128 u_odd (
    .clk         (pair_clk),
    .chip_enable (odd_enable),
    .write_enable(odd_write),
    .address     ({odd_high, row_addr}),
    .write_data  (data_q),
    .read_data   (odd_data)
  );

  // The search holds the pair for itself, so a write never meets a read.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_hit && read_hit));
    end
  end

endmodule
