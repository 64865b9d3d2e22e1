// Register port, register clock side

module trig_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  // host handshake
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // Bits 31:16 of the write data are left unread because no register is
  // wider than 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // from the main clock domain
  input  logic        main_rst_n_sync,
  input  logic        main_in_reset,
  input  logic        main_ack,
  input  logic [31:0] main_rdata,

  // to the main clock domain
  output logic        port_in_reset,
  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [15:0] command_data
);

  logic rst_n_sync;
  logic main_release_seen;
  logic main_reset_seen;
  logic ack_seen;
  logic acknowledged;
  logic link_down;
  logic start;
  logic finish;

  lamego_reset_sync u_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // register the reset state for the main domain
  always_ff @(posedge reg_clk) begin
    port_in_reset <= ~rst_n_sync;
  end

  // Synchronize the main domain's reset state and acknowledge. The main
  // reset synchronizer's output clears at once when rst_n falls, so it
  // brings the news a clock edge sooner than the in-reset register, which
  // then holds it through the flush.
  lamego_sync #(.WIDTH(3)) u_main_sync (
    .clk (reg_clk),
    .d   ({main_rst_n_sync, main_in_reset, main_ack}),
    .q   ({main_release_seen, main_reset_seen, ack_seen})
  );

  assign link_down = ~rst_n_sync | ~main_release_seen | main_reset_seen;

  // Mark a request as acknowledged until reg_req is seen low. Neither reset
  // clears the mark, so that a request acknowledged before a reset, whose
  // acknowledge the reset drops, is not taken for a new one while the host
  // still holds reg_req.
  always_ff @(posedge reg_clk) begin
    acknowledged <= reg_req & (acknowledged | reg_ack);
  end

  // Start only for a request not yet acknowledged, and only once the main
  // side has dropped its acknowledge, so that an access left open by a
  // reset is never answered twice.
  assign start = ~request & ~reg_ack & reg_req & ~acknowledged & ~ack_seen;
  assign finish = request & ack_seen;

  // run the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (link_down) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= reg_req;
    end else if (finish) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // hold the command for the main domain
  always_ff @(posedge reg_clk) begin
    if (start) begin
      command_write <= reg_write;
      command_address <= reg_addr;
      command_data <= reg_wdata[15:0];
    end
  end

  // take the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= main_rdata;
    end
  end

endmodule
