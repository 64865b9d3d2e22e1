// Lane tile ports of the glitch replay

`ifndef GLITCH_PORTS_SVH
`define GLITCH_PORTS_SVH

`define GLITCH_INPUT_W 1340
`define GLITCH_OUTPUT_W 1999

// Every input but clk, in one word
`define GLITCH_INPUTS(t) {t.cfg_apply_in, t.cfg_valid_in, t.rst, t.scan_en, t.test_mode, t.cfg_addr_in, \
  t.cfg_data_in, t.chain1_in, t.chain2_in, t.chain4_in, t.chain8_in, t.lane_id, t.pair_in, t.pair_wrap_in, \
  t.result_in, t.sample, t.scan_in, t.wrap1_in, t.wrap2_in, t.wrap4_in, t.wrap8_in}

// Every output, in one word, with scan_out above the wrap outputs
`define GLITCH_SCAN_OUT_LSB 480
`define GLITCH_OUTPUTS(t) {t.cfg_apply_out, t.cfg_valid_out, t.cfg_addr_out, t.cfg_data_out, t.chain1_out, \
  t.chain2_out, t.chain4_out, t.chain8_out, t.hold1_out, t.hold2_out, t.hold4_out, t.hold8_out, t.pair_hold_out, \
  t.pair_out, t.pair_wrap_out, t.result_hold_out, t.result_out, t.scan_out, t.wrap1_out, t.wrap2_out, t.wrap4_out, \
  t.wrap8_out}

`endif
