// APB3 bridge
module ddp_top_apb_bridge (
  input         pclk,
  input         rst_n,
  input         core_active,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        request,
  output [11:0] request_addr,
  output        request_write,
  output [31:0] request_wdata,
  input         ack,
  input  [31:0] response_rdata,
  input         response_error
);

  reg        pending;
  reg        ready;
  reg        error;
  reg [31:0] rdata;
  reg [11:0] addr;
  reg        write;
  reg [31:0] wdata;

  wire ack_synced;
  wire start;
  wire refuse;
  wire finish;

  ddp_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_synced)
  );

  // A new request waits for the acknowledge of the previous one to fall,
  // which also covers a request cut short by presetn.
  assign start = apb_psel & ~ready & ~pending & core_active & ~ack_synced;

  // End an access at once with an error while the clk domain is seen in
  // reset. A request already made waits for the acknowledge, which tells
  // whether the clk side performed or refused it.
  assign refuse = apb_psel & ~ready & ~pending & ~core_active;
  assign finish = pending & ack_synced;

  always @(posedge pclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= 32'd0;
    end else begin
      pending <= start | (pending & ~finish);
      ready <= refuse | finish;
      error <= refuse | (finish & response_error);
      if (refuse | finish)
        rdata <= finish ? response_rdata : 32'd0;
    end
  end

  // Hold the access for the clk side. These flops have no reset, so that a
  // presetn in the middle of a request cannot change what the clk side reads.
  always @(posedge pclk) begin
    if (start) begin
      addr <= apb_paddr;
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

  assign apb_prdata = rdata;
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign request = pending;
  assign request_addr = addr;
  assign request_write = write;
  assign request_wdata = wdata;

  // The access phase needs no decode, since pready is only raised after psel
  wire unused_enable = apb_penable;

endmodule
