// Lamego-TRIG top level

module lamego_trig
  import lamego_pkg::*;
(
  // main clock domain, bottom edge
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES*SAMPLE_W-1:0]   sample_data,

  // events, right edge
  output logic                        event_valid,
  output logic [63:0]                 event_data,
  output logic                        event_trigger,
  input  logic                        event_ready,

  // register port, top edge
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [CHAINS:0]             scan_in,
  output logic [CHAINS:0]             scan_out
);

endmodule
