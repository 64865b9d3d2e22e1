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
  // scan_in[8] is read only once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS:0]             scan_out
);


  localparam int CHAIN1_W = SOURCES * 1 * VALUE_W;
  localparam int CHAIN2_W = SOURCES * 2 * VALUE_W;
  localparam int CHAIN4_W = SOURCES * 4 * VALUE_W;
  localparam int CHAIN8_W = SOURCES * 8 * VALUE_W;
  localparam int PAIR_W = SOURCES * VALUE_W;
  localparam int RESULT_IN_W = (LANES - 1) * RESULT_W;
  localparam int HOLD_W = LANES / 2 * RESULT_W;

  // Tile outputs, by tile. The outputs that leave the row ends and the last
  // results slot of tiles 0 to 14 are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][CHAIN1_W-1:0]         chain1_out;
  logic [LANES-1:0][CHAIN2_W-1:0]         chain2_out;
  logic [LANES-1:0][CHAIN4_W-1:0]         chain4_out;
  logic [LANES-1:0][CHAIN8_W-1:0]         chain8_out;
  logic [LANES-1:0][CHAIN1_W-1:0]         wrap1_out;
  logic [LANES-1:0][CHAIN2_W-1:0]         wrap2_out;
  logic [LANES-1:0][CHAIN4_W-1:0]         wrap4_out;
  logic [LANES-1:0][CHAIN8_W-1:0]         wrap8_out;
  logic [LANES-1:0][PAIR_W-1:0]           pair_out;
  logic [LANES-1:0][PAIR_W-1:0]           pair_wrap_out;
  logic [LANES-1:0][LANES*RESULT_W-1:0]   result_out;
  logic [LANES-1:0][CHAIN1_W-1:0]         hold1_out;
  logic [LANES-1:0][CHAIN2_W-1:0]         hold2_out;
  logic [LANES-1:0][CHAIN4_W-1:0]         hold4_out;
  logic [LANES-1:0][CHAIN8_W-1:0]         hold8_out;
  logic [LANES-1:0][PAIR_W-1:0]           pair_hold_out;
  logic [LANES-1:0][HOLD_W-1:0]           result_hold_out;
  logic [LANES-1:0]                       cfg_valid_out;
  logic [LANES-1:0][CFG_ADDR_W-1:0]       cfg_addr_out;
  logic [LANES-1:0][CFG_DATA_W-1:0]       cfg_data_out;
  logic [LANES-1:0]                       cfg_apply_out;
  logic [LANES-1:0][CHAINS-1:0]           chain_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // What each tile sends to its neighbours
  logic [LANES-1:0][CHAIN1_W-1:0]         wrap1_left;
  logic [LANES-1:0][CHAIN2_W-1:0]         wrap2_left;
  logic [LANES-1:0][CHAIN4_W-1:0]         wrap4_left;
  logic [LANES-1:0][CHAIN8_W-1:0]         wrap8_left;
  logic [LANES-1:0][PAIR_W-1:0]           pair_wrap_left;
  logic [LANES-1:0][RESULT_IN_W-1:0]      result_right;

  // control region outputs
  logic [LANES-1:0]                       tile_rst;
  logic                                   cfg_valid;
  logic [CFG_ADDR_W-1:0]                  cfg_addr;
  logic [CFG_DATA_W-1:0]                  cfg_data;
  logic                                   cfg_apply;

  // Join the tiles' outputs by wires alone, so that no gate stands on a slot that passes
  // through a tile. Lane 8 sends its hold registers both ways. A source lane of a wrap stage
  // (lanes 16 - d to 15) sends its own value, which its hold port carries in the last slot.
  for (genvar k = 0; k < LANES; k++) begin : neighbour
    if (k == 8) begin : lane8
      assign wrap1_left[k] = hold1_out[k];
      assign wrap2_left[k] = hold2_out[k];
      assign wrap4_left[k] = hold4_out[k];
      assign wrap8_left[k] = hold8_out[k];
      assign pair_wrap_left[k] = pair_hold_out[k];
      assign result_right[k] = {result_out[k][RESULT_IN_W-1:9*RESULT_W], result_hold_out[k],
                                result_out[k][RESULT_W-1:0]};
    end else begin : pass
      for (genvar s = 0; s < SOURCES; s++) begin : gen_source
        localparam int B1 = s * VALUE_W;
        localparam int B2 = s * 2 * VALUE_W;
        localparam int B4 = s * 4 * VALUE_W;
        localparam int B8 = s * 8 * VALUE_W;

        // last slot
        assign wrap1_left[k][B1 +: VALUE_W] =
          k >= LANES - 1 ? hold1_out[k][B1 +: VALUE_W] : wrap1_out[k][B1 +: VALUE_W];
        assign wrap2_left[k][B2 + VALUE_W +: VALUE_W] =
          k >= LANES - 2 ? hold2_out[k][B2 + VALUE_W +: VALUE_W] : wrap2_out[k][B2 + VALUE_W +: VALUE_W];
        assign wrap4_left[k][B4 + 3 * VALUE_W +: VALUE_W] =
          k >= LANES - 4 ? hold4_out[k][B4 + 3 * VALUE_W +: VALUE_W] : wrap4_out[k][B4 + 3 * VALUE_W +: VALUE_W];
        assign wrap8_left[k][B8 + 7 * VALUE_W +: VALUE_W] =
          k >= LANES - 8 ? hold8_out[k][B8 + 7 * VALUE_W +: VALUE_W] : wrap8_out[k][B8 + 7 * VALUE_W +: VALUE_W];

        // other slots
        assign wrap2_left[k][B2 +: VALUE_W] = wrap2_out[k][B2 +: VALUE_W];
        assign wrap4_left[k][B4 +: 3 * VALUE_W] = wrap4_out[k][B4 +: 3 * VALUE_W];
        assign wrap8_left[k][B8 +: 7 * VALUE_W] = wrap8_out[k][B8 +: 7 * VALUE_W];
      end

      assign pair_wrap_left[k] = k == LANES - 1 ? pair_hold_out[k] : pair_wrap_out[k];
      assign result_right[k] = result_out[k][RESULT_IN_W-1:0];
    end
  end

  // tile row, lane 0 on the left
  for (genvar k = 0; k < LANES; k++) begin : tile
    logic [3:0]             lane_id;
    logic [CHAIN1_W-1:0]    chain1_in;
    logic [CHAIN2_W-1:0]    chain2_in;
    logic [CHAIN4_W-1:0]    chain4_in;
    logic [CHAIN8_W-1:0]    chain8_in;
    logic [CHAIN1_W-1:0]    wrap1_in;
    logic [CHAIN2_W-1:0]    wrap2_in;
    logic [CHAIN4_W-1:0]    wrap4_in;
    logic [CHAIN8_W-1:0]    wrap8_in;
    logic [PAIR_W-1:0]      pair_in;
    logic [PAIR_W-1:0]      pair_wrap_in;
    logic [RESULT_IN_W-1:0] result_in;
    logic                   cfg_valid_in;
    logic [CFG_ADDR_W-1:0]  cfg_addr_in;
    logic [CFG_DATA_W-1:0]  cfg_data_in;
    logic                   cfg_apply_in;
    logic [CHAINS-1:0]      scan_chain_in;

    // strap the lane number
    lamego_tie #(.WIDTH(4), .VALUE(4'(k))) u_lane_id (
      .value (lane_id)
    );

    // tie the left inputs of tile 0, else join the left neighbour
    if (k == 0) begin : left_end
      lamego_tie #(.WIDTH(CHAIN1_W)) u_chain1 (.value(chain1_in));
      lamego_tie #(.WIDTH(CHAIN2_W)) u_chain2 (.value(chain2_in));
      lamego_tie #(.WIDTH(CHAIN4_W)) u_chain4 (.value(chain4_in));
      lamego_tie #(.WIDTH(CHAIN8_W)) u_chain8 (.value(chain8_in));
      lamego_tie #(.WIDTH(PAIR_W)) u_pair (.value(pair_in));
      lamego_tie #(.WIDTH(RESULT_IN_W)) u_result (.value(result_in));

      assign scan_chain_in = scan_in[CHAINS-1:0];
    end else begin : left_join
      assign chain1_in = chain1_out[k-1];
      assign chain2_in = chain2_out[k-1];
      assign chain4_in = chain4_out[k-1];
      assign chain8_in = chain8_out[k-1];
      assign pair_in = pair_out[k-1];
      assign result_in = result_right[k-1];
      assign scan_chain_in = chain_scan_out[k-1];
    end

    // tie the right inputs of tile 15, else join the right neighbour
    if (k == LANES - 1) begin : right_end
      lamego_tie #(.WIDTH(CHAIN1_W)) u_wrap1 (.value(wrap1_in));
      lamego_tie #(.WIDTH(CHAIN2_W)) u_wrap2 (.value(wrap2_in));
      lamego_tie #(.WIDTH(CHAIN4_W)) u_wrap4 (.value(wrap4_in));
      lamego_tie #(.WIDTH(CHAIN8_W)) u_wrap8 (.value(wrap8_in));
      lamego_tie #(.WIDTH(PAIR_W)) u_pair_wrap (.value(pair_wrap_in));

      assign cfg_valid_in = cfg_valid;
      assign cfg_addr_in = cfg_addr;
      assign cfg_data_in = cfg_data;
      assign cfg_apply_in = cfg_apply;
    end else begin : right_join
      assign wrap1_in = wrap1_left[k+1];
      assign wrap2_in = wrap2_left[k+1];
      assign wrap4_in = wrap4_left[k+1];
      assign wrap8_in = wrap8_left[k+1];
      assign pair_wrap_in = pair_wrap_left[k+1];
      assign cfg_valid_in = cfg_valid_out[k+1];
      assign cfg_addr_in = cfg_addr_out[k+1];
      assign cfg_data_in = cfg_data_out[k+1];
      assign cfg_apply_in = cfg_apply_out[k+1];
    end

    lane_tile u_tile (
      .clk           (clk),
      .rst           (tile_rst[k]),
      .lane_id       (lane_id),
      .sample        (sample_data[k*SAMPLE_W +: SAMPLE_W]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .chain1_in     (chain1_in),
      .chain2_in     (chain2_in),
      .chain4_in     (chain4_in),
      .chain8_in     (chain8_in),
      .wrap1_out     (wrap1_out[k]),
      .wrap2_out     (wrap2_out[k]),
      .wrap4_out     (wrap4_out[k]),
      .wrap8_out     (wrap8_out[k]),
      .hold1_out     (hold1_out[k]),
      .hold2_out     (hold2_out[k]),
      .hold4_out     (hold4_out[k]),
      .hold8_out     (hold8_out[k]),
      .pair_in       (pair_in),
      .pair_wrap_out (pair_wrap_out[k]),
      .pair_hold_out (pair_hold_out[k]),
      .result_in     (result_in),
      .cfg_valid_out (cfg_valid_out[k]),
      .cfg_addr_out  (cfg_addr_out[k]),
      .cfg_data_out  (cfg_data_out[k]),
      .cfg_apply_out (cfg_apply_out[k]),
      .scan_in       (scan_chain_in),
      .chain1_out    (chain1_out[k]),
      .chain2_out    (chain2_out[k]),
      .chain4_out    (chain4_out[k]),
      .chain8_out    (chain8_out[k]),
      .wrap1_in      (wrap1_in),
      .wrap2_in      (wrap2_in),
      .wrap4_in      (wrap4_in),
      .wrap8_in      (wrap8_in),
      .pair_out      (pair_out[k]),
      .pair_wrap_in  (pair_wrap_in),
      .result_out    (result_out[k]),
      .result_hold_out (result_hold_out[k]),
      .cfg_valid_in  (cfg_valid_in),
      .cfg_addr_in   (cfg_addr_in),
      .cfg_data_in   (cfg_data_in),
      .cfg_apply_in  (cfg_apply_in),
      .scan_out      (chain_scan_out[k])
    );
  end

  // control region at the right end
  trig_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .result_bus    (result_out[LANES-1]),
    .tile_rst      (tile_rst),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_apply     (cfg_apply),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_trigger (event_trigger),
    .event_ready   (event_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Tie the scan outputs low. The chains are stitched in the layout.
  lamego_tie #(.WIDTH(CHAINS + 1)) u_scan_out (
    .value (scan_out)
  );

endmodule
