// ------------------------------------------------------------------
// apb_bridge.sv  APB3 slave with request and acknowledge handshake
// ------------------------------------------------------------------
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_port_reset,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  output logic        core_access,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // APB side states
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] DRAIN   = 2'd1;
  localparam logic [1:0] WAIT    = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  logic [1:0]  state;
  logic        pready;
  logic        pslverr;
  logic        request;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        core_reset;
  logic        core_reset_seen;
  logic        acknowledge_seen;

  logic        request_seen;
  logic        armed;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        hold_clk;
  logic        read_data_clk;
  logic        capture_clk;
  logic        response_clk;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  // The core reset is decoded from two registers, so a registered copy feeds
  // the synchronizer, which must see one flip-flop and no glitch.
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // These run through either reset, so each side sees the other's true level
  // on the first cycle after its own reset ends.
  sync_bit u_core_reset_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bit u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // ------------------------------------------------------------------
  // APB side
  // ------------------------------------------------------------------
  // Access held stable while the request is high
  clock_gate u_hold_gate (
    .clk        (apb_clk),
    .enable     (state == IDLE && apb_psel),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr  <= apb_paddr;
    hold_wdata <= apb_pwdata;
    hold_write <= apb_pwrite;
  end

  // Handshake and response
  // The response is held until the access phase, where the transfer ends.
  // An acknowledge left over from an access cut off by an APB reset must fall
  // before a new request rises, which the drain state waits for.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state       <= IDLE;
      request     <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (core_reset_seen) begin
              pready      <= 1'b1;
              pslverr     <= 1'b1;
              state       <= RESPOND;
            end else if (acknowledge_seen) begin
              state <= DRAIN;
            end else begin
              request <= 1'b1;
              state   <= WAIT;
            end
          end
        end
        DRAIN: begin
          if (core_reset_seen) begin
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            state       <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_seen) begin
            request     <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            state       <= RESPOND;
          end else if (acknowledge_seen) begin
            request     <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= response_error;
            state       <= RESPOND;
          end
        end
        default: begin
          if (apb_penable) begin
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // The response registers hold through the cycle in which the reset is first
  // asserted, so the reset closes the port itself.
  assign apb_pready  = pready && !apb_port_reset;
  assign apb_pslverr = pslverr && !apb_port_reset;

  // Read data, loaded with the response and cleared when the transfer ends
  clock_gate u_read_data_gate (
    .clk        (apb_clk),
    .enable     (apb_rst || state == WAIT || state == RESPOND),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (apb_rst) begin
      apb_prdata <= '0;
    end else if (state == WAIT && !core_reset_seen && acknowledge_seen) begin
      apb_prdata <= response_data;
    end else if (state == RESPOND && apb_penable) begin
      apb_prdata <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------
  // After a core reset the request must be seen low once before it is served,
  // so a request raised before or during the reset is never acted on.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      core_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      core_access <= armed && request_seen && !acknowledge && !core_access;
      if (core_access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access captured from the held APB registers
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (armed && request_seen && !acknowledge && !core_access),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_addr  <= hold_addr;
    core_wdata <= hold_wdata;
    core_write <= hold_write;
  end

  // Response held while the acknowledge is high
  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (core_access),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= core_rdata;
    response_error <= core_error;
  end

endmodule
