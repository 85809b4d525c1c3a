module vred_result #(
  parameter int DEPTH = 9
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_port_n,

  input  logic        result_push,
  input  logic [6:0]  result_tag,
  input  logic [63:0] result_data,
  input  logic [4:0]  result_flags,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [4:0]  res_flags,
  output logic [6:0]  res_tag,

  output logic        release_valid,
  output logic [6:0]  release_tag
);

  // the port register is the head of the FIFO, so res_* come from flops
  localparam int QUEUE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(QUEUE + 1);

  logic [QUEUE-1:0][75:0]  queue;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;
  logic                    load_port;
  logic                    queue_empty;
  logic                    direct;
  logic                    dequeue;
  logic                    advance;

  // every push is written at the tail, also one that goes straight to the port register, so
  // res_ready stays out of the tail and the write enables
  assign pop         = res_valid && res_ready;
  assign load_port   = !res_valid || pop;
  assign queue_empty = (count == '0);
  assign direct      = result_push && queue_empty && load_port;
  assign dequeue     = !queue_empty && load_port;
  assign advance     = direct || dequeue;

  // queue
  always_ff @(posedge clk_core) begin
    if (result_push) begin
      queue[tail] <= {result_tag, result_flags, result_data};
    end
    if (!rst_core_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + POINTER_BITS'(advance);
      tail  <= tail + POINTER_BITS'(result_push);
      count <= count + COUNT_BITS'(result_push) - COUNT_BITS'(advance);
    end
  end

  // port register
  always_ff @(posedge clk_core) begin
    if (direct) begin
      {res_tag, res_flags, res_data} <= {result_tag, result_flags, result_data};
    end else if (dequeue) begin
      {res_tag, res_flags, res_data} <= queue[head];
    end
    if (!rst_port_n) begin
      res_valid <= 1'b0;
    end else if (load_port) begin
      res_valid <= advance;
    end
  end

  // tag release
  always_ff @(posedge clk_core) begin
    release_tag <= res_tag;
    if (!rst_core_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && result_push) begin
      assert (count != COUNT_BITS'(QUEUE) || dequeue) else $error("vred_result: push into a full FIFO");
    end
  end

endmodule
