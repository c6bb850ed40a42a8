// Register port on reg_clk and its crossing into the core registers. The two
// sides run a four-phase handshake on a request level and an acknowledge level.
// Only those levels are reset, while the access held on the register side and
// the read data held on the core side change only when a new access starts, so
// a reset on either side never lets an access complete with mixed contents.
module register_bridge (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic reg_rst_hs,
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic irq,
  output logic idle,

  output logic core_req,
  output logic core_write,
  output logic [7:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata,
  input  logic core_irq,
  input  logic core_idle
);

  localparam int RESET_STRETCH_CYCLES = 24;

  // Levels and data that cross between the domains
  logic request;
  logic acknowledge;
  logic [31:0] core_result;
  logic idle_core;

  // Pin registers
  logic pin_req;
  logic pin_write;
  logic [7:0] pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge reg_clk) begin
    pin_req <= reg_req;
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // Handshake synchronisers
  logic acknowledge_seen;
  logic request_seen;

  sync_cell u_sync_ack (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell u_sync_req (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Access control
  // While reg_ack is high and in the cycle after, the pin register still
  // holds the request of the access just finished, so no access starts then.
  // A core reset can cut the acknowledge short enough that acknowledge_seen
  // no longer blocks that stale request, and taking it would repeat the access.
  logic ack_last;
  logic start;
  logic finish;

  assign start = pin_req & ~reg_ack & ~ack_last & ~request & ~acknowledge_seen & ~reg_rst_hs & ~reg_rst;
  assign finish = request & acknowledge_seen & ~reg_rst_hs & ~reg_rst;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      ack_last <= 1'b0;
    end
    else begin
      if (start) begin
        request <= 1'b1;
      end
      else if (finish) begin
        request <= 1'b0;
      end
      ack_last <= reg_ack;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_hs | reg_rst) begin
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= finish;
    end
  end

  // Access held for the core
  // These registers have no reset and their gate is not forced open in reset,
  // because they must keep the access through a reset of either side. The
  // gates open on test_mode so that the registers shift in scan.
  logic hold_clk;

  clock_gate u_gate_hold (
    .clk     (reg_clk),
    .enable  (start),
    .scan_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_write <= pin_write;
    core_addr <= pin_addr;
    core_wdata <= pin_wdata;
  end

  // Read data
  always_ff @(posedge reg_clk) begin
    if (finish & ~core_write) begin
      reg_rdata <= core_result;
    end
    else begin
      reg_rdata <= '0;
    end
  end

  // Sideband
  logic irq_seen;
  logic idle_seen;

  sync_cell u_sync_irq (
    .clk (reg_clk),
    .d   (core_irq),
    .q   (irq_seen)
  );

  sync_cell u_sync_idle (
    .clk (reg_clk),
    .d   (idle_core),
    .q   (idle_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst_hs | reg_rst) begin
      irq <= 1'b0;
      idle <= 1'b0;
    end
    else begin
      irq <= irq_seen;
      idle <= idle_seen;
    end
  end

  // Core-side reset stretch
  // The core side stays in reset for RESET_STRETCH_CYCLES after rst falls. A
  // register side that caught the acknowledge just before the reset has then
  // dropped its request, so the core side cannot serve the access twice.
  logic [4:0] stretch_count;
  logic core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      stretch_count <= '0;
    end
    else if (stretch_count != 5'(RESET_STRETCH_CYCLES)) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  assign core_rst = rst | (stretch_count != 5'(RESET_STRETCH_CYCLES));

  // Core-side request, capture and acknowledge
  logic capture;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_req <= 1'b0;
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      core_req <= request_seen & ~core_req & ~capture & ~acknowledge;
      capture <= core_req;
      if (capture) begin
        acknowledge <= 1'b1;
      end
      else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  logic result_clk;

  clock_gate u_gate_result (
    .clk     (clk),
    .enable  (capture),
    .scan_en (test_mode),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_result <= core_rdata;
  end

  // Idle is registered in the core domain first because core_idle is a wide
  // OR of stage flags and would glitch into the synchroniser.
  always_ff @(posedge clk) begin
    idle_core <= core_idle;
  end

endmodule
