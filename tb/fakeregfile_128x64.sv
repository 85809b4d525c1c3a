module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // write under mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // read, held while ren_in is low
  // Both clocks come from one net in the design, so the write port seen here is the one of the same edge.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in) !== 1'bx && (wen_in === 1'b0 || (waddr_in != raddr_in) === 1'b1)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
