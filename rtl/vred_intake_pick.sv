module vred_intake_pick (
  input  logic [127:0] candidates,
  output logic         found,
  output logic [6:0]   index
);

  // two-level search: lowest group of eight, then lowest bit in it
  logic [15:0]       group_any;
  logic [15:0][2:0]  group_index;
  logic [3:0]        group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |candidates[8*g +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g+b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {group, group_index[group]};

endmodule
