// Late 2:1 select

module trig_late_select (
  input  logic select,
  input  logic when_high,
  input  logic when_low,
  output logic out
);

  logic select_n;

  INVx1_ASAP7_75t_L invert (
    .A (select),
    .Y (select_n)
  );

  // The third product keeps an unknown select off the output while both
  // inputs agree, as a behavioural select would in simulation
  AO222x2_ASAP7_75t_L pick (
    .A1 (select),
    .A2 (when_high),
    .B1 (select_n),
    .B2 (when_low),
    .C1 (when_high),
    .C2 (when_low),
    .Y  (out)
  );

endmodule
