module vred_apb (
  input  logic        pclk,
  input  logic        rst_apb_sync_n,
  input  logic        rst_apb_port_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  input  logic        ev_beat,
  input  logic        ev_result,
  input  logic        ev_park,
  input  logic        ev_error,
  input  logic [2:0]  ev_error_code,
  input  logic [6:0]  ev_error_tag
);

  localparam logic [31:0] IdValue = 32'h5652_0100;
  localparam logic [2:0] IndexErr = 3'd2;
  localparam logic [2:0] IndexErrTag = 3'd3;
  localparam logic [2:0] IndexBeats = 3'd4;
  localparam logic [2:0] IndexResults = 3'd5;
  localparam logic [2:0] IndexParks = 3'd6;

  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;
  logic        ctrl_enable;
  logic        core_pending;
  logic        core_down_seen;
  logic        reg_req;
  logic [2:0]  request_index;
  logic        request_write;
  logic [5:0]  request_clear;
  logic        cfg_req;
  logic        cfg_pending;
  logic        cfg_data;

  logic        reg_req_sync;
  logic        reg_busy;
  logic        reg_ack;
  logic [2:0]  command_index;
  logic        command_write;
  logic [5:0]  command_clear;
  logic        command_in_reset;
  logic [31:0] reply_data;
  logic        reply_error;
  logic        cfg_req_sync;
  logic        cfg_ack;
  logic        cfg_missing;

  logic [5:0]  err;
  logic [6:0]  err_tag;
  logic [2:0]  err_code;
  logic [31:0] beats;
  logic [31:0] results;
  logic [31:0] parks;

  logic        reg_ack_sync;
  logic        cfg_ack_sync;
  logic        core_alive;
  logic        cfg_wanted;

  // synchronizers
  // None of them is reset, so each output already holds the other domain's state on the first
  // cycle after either reset is released.
  vred_sync u_sync_reg_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (reg_ack),
    .q     (reg_ack_sync)
  );

  vred_sync u_sync_cfg_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  vred_sync u_sync_core_alive (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_core_sync_n),
    .q     (core_alive)
  );

  vred_sync u_sync_cfg_missing (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_missing),
    .q     (cfg_wanted)
  );

  vred_sync u_sync_reg_req (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (reg_req),
    .q     (reg_req_sync)
  );

  vred_sync u_sync_cfg_req (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // apb decode
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_core;
  logic       start;
  logic       local_access;
  logic       core_refused;
  logic       core_access;

  assign word = apb_paddr[11:2];
  assign is_id = word == 10'd0;
  assign is_ctrl = word == 10'd1;
  assign is_core = word >= 10'(IndexErr) && word <= 10'(IndexParks);
  // An access is taken up in its setup phase, or in its access phase if the setup phase fell
  // in the three cycles in which the synchronized reset still lags the released port.
  assign start = apb_psel && !ready && !core_pending;
  assign local_access = start && !is_core;
  assign core_refused = start && is_core && !core_alive;
  assign core_access = start && is_core && core_alive;

  // register handshake, pclk side
  logic core_waiting;
  logic reg_start;
  logic reg_finish;
  logic reg_failed;

  assign core_waiting = core_access || core_pending;
  assign reg_start = core_waiting && !reg_req && !reg_ack_sync;
  assign reg_finish = reg_req && reg_ack_sync;
  assign reg_failed = reply_error || core_down_seen || !core_alive;

  // ctrl copy, pclk side
  logic ctrl_write;
  logic ctrl_next;
  logic cfg_start;

  assign ctrl_write = apb_psel && apb_penable && ready && apb_pwrite && is_ctrl;
  assign ctrl_next = ctrl_write ? apb_pwdata[0] : ctrl_enable;
  assign cfg_start = !cfg_req && !cfg_ack_sync && (cfg_pending || ctrl_write || cfg_wanted);

  // response
  logic [31:0] local_data;
  logic [31:0] response_data;
  logic        response_error;

  always_comb begin
    local_data = 32'd0;
    if (is_id) begin
      local_data = IdValue;
    end else if (is_ctrl) begin
      local_data = {31'd0, ctrl_enable};
    end
  end

  always_comb begin
    response_data = 32'd0;
    response_error = 1'b0;
    if (local_access) begin
      response_error = !is_id && !is_ctrl;
      response_data = local_data;
    end else if (core_refused) begin
      response_error = 1'b1;
    end else if (reg_finish) begin
      response_error = reg_failed;
      response_data = reg_failed ? 32'd0 : reply_data;
    end
    if (apb_pwrite) begin
      response_data = 32'd0;
    end
  end

  // response registers
  always_ff @(posedge pclk) begin
    if (!rst_apb_port_n) begin
      ready <= 1'b0;
      slave_error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ready <= local_access || core_refused || reg_finish;
      slave_error <= response_error;
      read_data <= response_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_apb_sync_n) begin
      ctrl_enable <= 1'b1;
      core_pending <= 1'b0;
      core_down_seen <= 1'b0;
      reg_req <= 1'b0;
      cfg_req <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_next;
      core_pending <= core_waiting && !reg_finish;
      core_down_seen <= core_pending && !reg_finish && (core_down_seen || !core_alive);
      reg_req <= reg_start || (reg_req && !reg_ack_sync);
      cfg_req <= cfg_start || (cfg_req && !cfg_ack_sync);
      cfg_pending <= (cfg_pending || ctrl_write) && !cfg_start;
    end
  end

  // held while the matching request is up
  always_ff @(posedge pclk) begin
    if (reg_start) begin
      request_index <= apb_paddr[4:2];
      request_write <= apb_pwrite;
      request_clear <= apb_pwdata[5:0];
    end
    if (cfg_start) begin
      cfg_data <= ctrl_next;
    end
  end

  assign apb_pready = ready;
  assign apb_pslverr = slave_error;
  assign apb_prdata = read_data;

  // register handshake, core side
  // The handshake flops are not reset by the core reset, so an access in flight still gets its
  // acknowledge. An access seen while the core is in reset returns an error instead of data.
  logic reg_strobe;

  assign reg_strobe = reg_req_sync && !reg_ack && !reg_busy;

  always_ff @(posedge clk_core) begin
    reg_busy <= reg_strobe;
    reg_ack <= reg_req_sync && (reg_ack || reg_busy);
  end

  always_ff @(posedge clk_core) begin
    if (reg_strobe) begin
      command_index <= request_index;
      command_write <= request_write;
      command_clear <= request_clear;
      command_in_reset <= !rst_core_sync_n;
    end
  end

  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    case (command_index)
      IndexErr:     register_data = {26'd0, err};
      IndexErrTag:  register_data = (|err) ? {1'b1, 20'd0, err_code, 1'b0, err_tag} : 32'd0;
      IndexBeats:   register_data = beats;
      IndexResults: register_data = results;
      IndexParks:   register_data = parks;
      default:      register_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (reg_busy) begin
      reply_data <= register_data;
      reply_error <= command_in_reset || !rst_core_sync_n;
    end
  end

  // core registers
  logic [5:0] err_clear;
  logic [5:0] err_set;
  logic [5:0] err_kept;

  assign err_clear = (reg_busy && command_write && !command_in_reset && command_index == IndexErr) ? command_clear : 6'd0;
  assign err_set = ev_error ? 6'(7'd1 << ev_error_code) : 6'd0;
  assign err_kept = err & ~err_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      err <= 6'd0;
      err_tag <= 7'd0;
      err_code <= 3'd0;
      beats <= 32'd0;
      results <= 32'd0;
      parks <= 32'd0;
    end else begin
      err <= err_kept | err_set;
      if (ev_error && err_kept == 6'd0) begin
        err_tag <= ev_error_tag;
        err_code <= ev_error_code;
      end
      beats <= beats + 32'(ev_beat);
      results <= results + 32'(ev_result);
      parks <= parks + 32'(ev_park);
    end
  end

  // ctrl copy, core side
  // The copy is taken only out of reset, so a push that meets a core reset waits and lands on the
  // first cycle after release. A push that was acknowledged just before the reset is taken again,
  // because its data stays held until the acknowledge has fallen.
  logic cfg_strobe;

  assign cfg_strobe = cfg_req_sync && rst_core_sync_n && (!cfg_ack || cfg_missing);

  always_ff @(posedge clk_core) begin
    cfg_ack <= cfg_req_sync && (cfg_ack || cfg_strobe);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      cfg_missing <= 1'b1;
      cfg_enable <= 1'b0;
    end else if (cfg_strobe) begin
      cfg_missing <= 1'b0;
      cfg_enable <= cfg_data;
    end
  end

  assign cfg_valid = !cfg_missing;

endmodule
