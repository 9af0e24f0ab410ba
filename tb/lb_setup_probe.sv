module lb_setup_probe (
  input        stage_two,
  input        stage_three,
  input        valid,
  input  [2:0] carry_negative,
  input  [2:0] carry_negative_next,
  output [2:0] carry_negative_read,
  output [2:0] carry_negative_stale
);

  assign carry_negative_read = (stage_three | valid) ? carry_negative : 3'd0;
  assign carry_negative_stale = ((stage_three | valid) & ~stage_two) ? carry_negative ^ carry_negative_next : 3'd0;

endmodule

bind lb_setup lb_setup_probe u_probe (
  .stage_two            (stage_two),
  .stage_three          (stage_three),
  .valid                (valid),
  .carry_negative       (carry_negative),
  .carry_negative_next  (),
  .carry_negative_read  (),
  .carry_negative_stale ()
);
