// Lane FIFO storage: five two-clock 64x64 register files side by side
module d2d_fifo_ram (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [319:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [319:0] rdata
);

  fakeregfile_64x64 u_ram0 (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata[63:0]),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[63:0])
  );

  fakeregfile_64x64 u_ram1 (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata[127:64]),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[127:64])
  );

  fakeregfile_64x64 u_ram2 (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata[191:128]),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[191:128])
  );

  fakeregfile_64x64 u_ram3 (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata[255:192]),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[255:192])
  );

  fakeregfile_64x64 u_ram4 (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata[319:256]),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[319:256])
  );

endmodule
