module vred_sched_ready (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_en,
  input  logic [2:0]      push,
  input  logic [2:0][6:0] push_tag,
  input  logic            pop,
  output logic            head_valid,
  output logic [6:0]      head_tag
);

  logic [6:0] tags [128];
  logic [6:0] write_index;
  logic [6:0] read_index;
  logic [7:0] count;

  // compact the pushes of one cycle
  logic [1:0] push_count;
  logic [6:0] ordered_tag [3];

  always_comb begin
    push_count = 2'd0;
    ordered_tag[0] = push_tag[0];
    ordered_tag[1] = push_tag[1];
    ordered_tag[2] = push_tag[2];
    for (int port = 0; port < 3; port++) begin
      if (push[port]) begin
        ordered_tag[push_count] = push_tag[port];
        push_count = push_count + 2'd1;
      end
    end
  end

  // storage, each entry on its own gated clock
  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic       clk_entry;
    logic [1:0] offset;
    logic       written;
    logic [6:0] tag;

    assign offset = 2'(7'(i) - write_index);
    assign written = 7'(7'(i) - write_index) < 7'(push_count);

    vred_clock_gate u_cg_entry (
      .clk         (clk_core),
      .enable      (written),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      tag <= ordered_tag[offset];
    end

    assign tags[i] = tag;
  end

  // pointers
  logic [7:0] count_after_pop;

  assign count_after_pop = count - {7'd0, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_index <= 7'd0;
      read_index <= 7'd0;
      count <= 8'd0;
    end else begin
      write_index <= write_index + {5'd0, push_count};
      read_index <= read_index + {6'd0, pop};
      count <= count_after_pop + {6'd0, push_count};
    end
  end

  // registered head
  logic [6:0] second_tag;

  assign second_tag = tags[read_index + 7'd1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      head_tag <= 7'd0;
    end else begin
      head_valid <= (count_after_pop + {6'd0, push_count}) != 8'd0;
      if (count_after_pop == 8'd0) begin
        head_tag <= ordered_tag[0];
      end else if (pop) begin
        head_tag <= second_tag;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!pop || head_valid) else $error("ready list popped while empty");
      assert (count_after_pop + {6'd0, push_count} <= 8'd128) else $error("ready list overflow");
    end
  end

endmodule
