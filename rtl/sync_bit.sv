// ------------------------------------------------------------------
// sync_bit.sv  Two-flop synchronizer for one level signal
// ------------------------------------------------------------------
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
