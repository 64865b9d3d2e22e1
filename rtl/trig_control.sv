// Control region

module trig_control
  import lamego_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // tiles
  input  logic [LANES*RESULT_W-1:0] result_bus,
  output logic [LANES-1:0]          tile_rst,
  output logic                      cfg_valid,
  output logic [CFG_ADDR_W-1:0]     cfg_addr,
  output logic [CFG_DATA_W-1:0]     cfg_data,
  output logic                      cfg_apply,

  // event port
  output logic                      event_valid,
  output logic [63:0]               event_data,
  output logic                      event_trigger,
  input  logic                      event_ready,

  // register port
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata
);

  // pipeline stages of the settings, counted from the sample's cycle
  localparam int GATE_STAGE = 20;
  localparam int SCAN_STAGE = 22;
  localparam int SELECT_STAGE = 23;

  logic                         main_rst_n_sync;
  logic                         in_reset;
  logic                         reset;

  logic                         port_in_reset;
  logic                         request;
  logic                         command_write;
  logic [15:0]                  command_address;
  logic [15:0]                  command_data;
  logic                         main_ack;
  logic [31:0]                  main_rdata;

  logic [31:0]                  drop_count;
  logic [4:0]                   fifo_level;
  logic                         drop_clear;

  logic [5:0]                   sequence_stage;
  logic                         trigger_enable;
  logic [11:0]                  holdoff_cycles;
  logic [11:0]                  holdoff_wrap_cycles;
  logic [LANES-1:0]             holdoff_lanes;
  logic                         source_b_active;

  logic [SOURCES*LANES-1:0]     arm;
  logic [SOURCES*LANES-1:0]     fire;
  logic [SOURCES*LANES*Q_W-1:0] q;
  logic [SOURCES*LANES-1:0]     trigger;

  logic                         select_valid;
  logic                         select_source;
  logic [LANES-1:0]             select_lane;

  logic                         event_push;
  logic [63:0]                  event_word;

  // resets
  trig_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (main_rst_n_sync),
    .in_reset   (in_reset),
    .reset      (reset),
    .tile_rst   (tile_rst)
  );

  // register port
  trig_port u_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .main_rst_n_sync (main_rst_n_sync),
    .main_in_reset   (in_reset),
    .main_ack        (main_ack),
    .main_rdata      (main_rdata),
    .port_in_reset   (port_in_reset),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data)
  );

  trig_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .port_in_reset   (port_in_reset),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .ack             (main_ack),
    .read_data       (main_rdata),
    .drop_count      (drop_count),
    .fifo_level      (fifo_level),
    .drop_clear      (drop_clear),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_apply       (cfg_apply),
    .sequence_stage  (sequence_stage),
    .trigger_enable  (trigger_enable),
    .holdoff_cycles      (holdoff_cycles),
    .holdoff_wrap_cycles (holdoff_wrap_cycles),
    .holdoff_lanes       (holdoff_lanes)
  );

  // results from tile 15
  assign source_b_active = |sequence_stage;

  trig_results u_results (
    .clk             (clk),
    .scan_en         (scan_en),
    .source_b_active (source_b_active),
    .result_bus      (result_bus),
    .arm             (arm),
    .fire            (fire),
    .q               (q)
  );

  // hysteresis scan per source
  for (genvar s = 0; s < SOURCES; s++) begin : source
    logic valid;

    if (s == 0) begin : always_valid
      assign valid = 1'b1;
    end else begin : by_setting
      assign valid = sequence_stage[SCAN_STAGE-GATE_STAGE];
    end

    trig_scan u_scan (
      .clk     (clk),
      .reset   (reset),
      .valid   (valid),
      .enable  (trigger_enable),
      .arm     (arm[s*LANES +: LANES]),
      .fire    (fire[s*LANES +: LANES]),
      .trigger (trigger[s*LANES +: LANES])
    );
  end

  // holdoff, sequencing and select
  trig_select u_select (
    .clk             (clk),
    .reset           (reset),
    .sequence_enable (sequence_stage[SELECT_STAGE-GATE_STAGE]),
    .holdoff_cycles      (holdoff_cycles),
    .holdoff_wrap_cycles (holdoff_wrap_cycles),
    .holdoff_lanes       (holdoff_lanes),
    .trigger         (trigger),
    .event_valid     (select_valid),
    .event_source    (select_source),
    .event_lane      (select_lane)
  );

  // event word
  trig_event u_event (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid),
    .select_source (select_source),
    .select_lane   (select_lane),
    .q             (q),
    .event_push    (event_push),
    .event_word    (event_word)
  );

  // event FIFO
  trig_fifo u_fifo (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (event_push),
    .push_word     (event_word),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_trigger (event_trigger),
    .event_ready   (event_ready),
    .drop_clear    (drop_clear),
    .level         (fifo_level),
    .drop_count    (drop_count)
  );

endmodule
