// ------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with release hold
// ------------------------------------------------------------------
module reset_sync #(
  parameter int HOLD_CYCLES = 2
) (
  input  logic clk,
  input  logic reset_n_raw,
  output logic reset,
  output logic port_reset
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic                  first_stage;
  logic                  released;
  logic [COUNT_BITS-1:0] hold_count;

  // Raw reset pin into the synchronizer only
  always_ff @(posedge clk) begin
    first_stage <= reset_n_raw;
    released    <= first_stage;
  end

  // Hold after release
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= '0;
    end else if (hold_count != COUNT_BITS'(HOLD_CYCLES)) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // The domain enters reset at the second edge after the pin falls, when the second stage takes it, and the registers
  // clear at the next edge. The ports close on the second stage alone, which keeps them off the reset's fan-out tree.
  // It releases them first, while the registers that they gate are still clear.
  assign reset      = !released || (hold_count != COUNT_BITS'(HOLD_CYCLES));
  assign port_reset = !released;

endmodule
