// AHB-Lite slave on hclk in front of the core register file. An accepted transfer is held in
// wait states while it crosses to d2d_csr by a four-phase request and acknowledge handshake,
// and is answered with the core's read data and response. Size and alignment errors, and
// transfers while the core is not ready, get an ERROR response without a request.
module d2d_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_ready
);

  // Core-domain levels
  logic ack_sync;
  logic core_ready_sync;

  d2d_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  d2d_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Reset guard
  // A request withdrawn by a fabric reset can still be acknowledged by the core, and that
  // acknowledge ends at most 6 core cycles after req falls. No request is raised in the first 15
  // cycles after the reset, so that the acknowledge has left the synchronizer before a new
  // request can take it for its own. This holds for core clock periods up to twice hclk's.
  logic [3:0] guard_count;
  logic       guard_done;

  assign guard_done = &guard_count;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 4'd1;
    end
  end

  // Address phase
  logic transfer;
  logic legal;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & hresetn;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // Transfer state
  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   hreadyout_q;
  logic   hresp_q;
  logic   accept;
  logic   raise;
  logic   take;

  assign accept = ((state == IDLE) | ~rst_n) & transfer;
  assign raise = rst_n & (state == START) & guard_done & core_ready_sync & ~ack_sync;
  assign take = (state == REQUEST) & ack_sync;

  // Transfers seen in reset
  // The reset synchronizer releases this slave up to two cycles after hresetn rises, while a
  // master can present its first transfer in the first cycle. A transfer seen while rst_n is still
  // low but hresetn is high is such a first transfer: it is taken as in IDLE, and the reset leaves
  // the state alone in the next cycle so that the transfer is not lost. The raw hresetn masks the
  // transfer, so that nothing is taken while hresetn itself is low; AHB-Lite releases hresetn
  // after a rising hclk edge, and it is timed as an AHB input. taken_q has no reset, and the
  // reset branch reads it only while hresetn is high, so that an hclk edge with both resets low
  // clears the state and the response registers, also the first edge after power-up.
  logic taken_q;
  logic first_taken;

  always_ff @(posedge hclk) begin
    taken_q <= ~rst_n & transfer;
  end

  assign first_taken = taken_q & hresetn;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      if (transfer) begin
        hreadyout_q <= 1'b0;
        if (!legal) begin
          state <= ERROR;
          hresp_q <= 1'b1;
        end else begin
          state <= START;
          hresp_q <= 1'b0;
        end
      end else if (first_taken && state == ERROR) begin
        state <= IDLE;
        hreadyout_q <= 1'b1;
      end else if (!first_taken) begin
        state <= IDLE;
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          hresp_q <= 1'b0;
          if (transfer) begin
            hreadyout_q <= 1'b0;
            if (!legal || (guard_done && !core_ready_sync)) begin
              state <= ERROR;
              hresp_q <= 1'b1;
            end else begin
              state <= START;
            end
          end
        end
        START: begin
          if (guard_done && !core_ready_sync) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (raise) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            if (ack_err) begin
              state <= ERROR;
              hresp_q <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout_q <= 1'b1;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Response outputs
  // hresetn drives HREADYOUT high with OKAY from its fall, before any hclk edge, as AHB-Lite asks
  // of a slave in reset. The two registers take the same values at the hclk edges of the reset,
  // so the release of hresetn, after a rising hclk edge, leaves the outputs unchanged.
  assign ahb_hreadyout = hreadyout_q | ~hresetn;
  assign ahb_hresp = hresp_q & hresetn;

  // Request fields
  // Address and data are not reset. They change only when a request is raised, so a request
  // withdrawn by a fabric reset keeps stable fields while the core may still be taking it.
  logic [11:0] pending_addr;
  logic        pending_write;

  always_ff @(posedge hclk) begin
    if (accept) begin
      pending_addr <= ahb_haddr;
      pending_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise) begin
      req_addr <= pending_addr;
      req_write <= pending_write;
      req_wdata <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (take && !ack_err && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
