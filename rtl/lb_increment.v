// Increment by one with the carry looked ahead over groups of four bits.
// Mapped for area, a plain "+ 1" of the parameter write address became a ripple of 27 gates, 8.8 ns
// from clock to the top bit on the synthesized netlist at the slow corner (R3's netlist, no wires)
// and 4.7 ns of logic at global route (run R3c). The group terms are kept, so that the mapper keeps
// the lookahead: 4.2 ns on the same netlist. scripts/increment_check.sh proves the module equal to
// "+ 1" at the widths that the design uses.
module lb_increment #(
  parameter WIDTH = 28
) (
  input  [WIDTH-1:0] value,
  output [WIDTH-1:0] value_plus_one
);

  localparam GROUPS = (WIDTH + 3) / 4;

  wire [4*GROUPS-1:0] padded = {{(4*GROUPS-WIDTH){1'b0}}, value};
  (* keep *) wire [GROUPS-1:0] group_ones;
  (* keep *) wire [GROUPS-1:0] group_carry;
  reg  [4*GROUPS-1:0] sum;
  integer             position;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : lookahead
      assign group_ones[group] = &padded[4*group +: 4];
      if (group == 0) begin : first
        assign group_carry[group] = 1'b1;
      end else begin : later
        assign group_carry[group] = &group_ones[group-1:0];
      end
    end
  endgenerate

  // a bit toggles when its group has a carry in and every lower bit of its group is one
  always @(*) begin
    for (position = 0; position < 4*GROUPS; position = position + 1) begin
      sum[position] = padded[position] ^ (group_carry[position / 4] & ((position % 4 == 0) ? 1'b1
          : &(padded[(position / 4) * 4 +: 4] | ~(4'hf >> (4 - position % 4)))));
    end
  end

  assign value_plus_one = sum[WIDTH-1:0];

endmodule
