// Lane tile

module lane_tile
  import lamego_pkg::*;
(
  // bottom edge
  input  logic                         clk,
  input  logic                         rst,
  input  logic [3:0]                   lane_id,
  input  logic [SAMPLE_W-1:0]          sample,
  input  logic                         scan_en,
  input  logic                         test_mode,

  // left edge
  input  logic [SOURCES*1*VALUE_W-1:0] chain1_in,
  input  logic [SOURCES*2*VALUE_W-1:0] chain2_in,
  input  logic [SOURCES*4*VALUE_W-1:0] chain4_in,
  input  logic [SOURCES*8*VALUE_W-1:0] chain8_in,
  output logic [SOURCES*1*VALUE_W-1:0] wrap1_out,
  output logic [SOURCES*2*VALUE_W-1:0] wrap2_out,
  output logic [SOURCES*4*VALUE_W-1:0] wrap4_out,
  output logic [SOURCES*8*VALUE_W-1:0] wrap8_out,
  input  logic [SOURCES*VALUE_W-1:0]   pair_in,
  output logic [SOURCES*VALUE_W-1:0]   pair_wrap_out,
  input  logic [(LANES-1)*RESULT_W-1:0] result_in,
  output logic                         cfg_valid_out,
  output logic [CFG_ADDR_W-1:0]        cfg_addr_out,
  output logic [CFG_DATA_W-1:0]        cfg_data_out,
  output logic                         cfg_apply_out,
  input  logic [CHAINS-1:0]            scan_in,

  // right edge
  output logic [SOURCES*1*VALUE_W-1:0] chain1_out,
  output logic [SOURCES*2*VALUE_W-1:0] chain2_out,
  output logic [SOURCES*4*VALUE_W-1:0] chain4_out,
  output logic [SOURCES*8*VALUE_W-1:0] chain8_out,
  input  logic [SOURCES*1*VALUE_W-1:0] wrap1_in,
  input  logic [SOURCES*2*VALUE_W-1:0] wrap2_in,
  input  logic [SOURCES*4*VALUE_W-1:0] wrap4_in,
  input  logic [SOURCES*8*VALUE_W-1:0] wrap8_in,
  output logic [SOURCES*VALUE_W-1:0]   pair_out,
  input  logic [SOURCES*VALUE_W-1:0]   pair_wrap_in,
  output logic [LANES*RESULT_W-1:0]    result_out,
  input  logic                         cfg_valid_in,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr_in,
  input  logic [CFG_DATA_W-1:0]        cfg_data_in,
  input  logic                         cfg_apply_in,
  output logic [CHAINS-1:0]            scan_out
);

endmodule
