module vred_seed (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_port_n,
  input  logic        cfg_valid,
  input  logic        cfg_enable,

  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic [63:0] seed_data,
  input  logic [6:0]  seed_tag,

  output logic        seed_out_valid,
  output logic [6:0]  seed_out_tag,
  output logic [63:0] seed_out_value,
  input  logic        seed_hold,

  input  logic        release_valid,
  input  logic [6:0]  release_tag,

  input  logic        intake_error_valid,
  input  logic [2:0]  intake_error_code,
  input  logic [6:0]  intake_error_tag,

  output logic        ev_error,
  output logic [2:0]  ev_error_code,
  output logic [6:0]  ev_error_tag
);

  localparam logic [2:0] ERR_SEED_BUSY = 3'd0;

  // seed register
  logic        s1_valid;
  logic [6:0]  s1_tag;
  logic [63:0] s1_data;

  always_ff @(posedge clk_core) begin
    s1_tag  <= seed_tag;
    s1_data <= seed_data;
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= seed_valid && seed_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      seed_ready <= 1'b0;
    end else begin
      seed_ready <= cfg_valid && cfg_enable && !seed_hold;
    end
  end

  // busy check
  logic [127:0] seeded;
  logic         busy;

  assign busy = seeded[s1_tag];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seeded <= '0;
    end else begin
      if (s1_valid && !busy) begin
        seeded[s1_tag] <= 1'b1;
      end
      if (release_valid) begin
        seeded[release_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    seed_out_tag   <= s1_tag;
    seed_out_value <= s1_data;
    if (!rst_core_n) begin
      seed_out_valid <= 1'b0;
    end else begin
      seed_out_valid <= s1_valid && !busy;
    end
  end

  // error merge
  // intake errors go first, and a busy seed that finds the pending register full is not
  // reported, since the pending one sets the same error bit
  logic       seed_error;
  logic       pending_valid;
  logic [6:0] pending_tag;

  assign seed_error = s1_valid && busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
      pending_tag   <= '0;
      ev_error      <= 1'b0;
      ev_error_code <= '0;
      ev_error_tag  <= '0;
    end else if (intake_error_valid) begin
      ev_error      <= 1'b1;
      ev_error_code <= intake_error_code;
      ev_error_tag  <= intake_error_tag;
      if (seed_error && !pending_valid) begin
        pending_valid <= 1'b1;
        pending_tag   <= s1_tag;
      end
    end else if (pending_valid) begin
      ev_error      <= 1'b1;
      ev_error_code <= ERR_SEED_BUSY;
      ev_error_tag  <= pending_tag;
      pending_valid <= seed_error;
      pending_tag   <= s1_tag;
    end else begin
      ev_error      <= seed_error;
      ev_error_code <= ERR_SEED_BUSY;
      ev_error_tag  <= s1_tag;
    end
  end

endmodule
