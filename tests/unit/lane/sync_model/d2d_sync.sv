// Simulation model of d2d_sync for crossing tests. A bit that changed less than 60 ps before the
`timescale 1ps/1fs
// edge may be taken one cycle late, at random, as a flop that went metastable and settled to the
// old value would take it.
// With +sync_bus_lag=N, a crossing wider than one bit arrives N cycles later than a one-bit
// crossing, as a longer routed bus would within its maximum delay.
module d2d_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] late_q;
  logic [WIDTH-1:0] lag_q [4];
  int               lag = 0;
  realtime          changed_at [WIDTH];

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = $realtime;
    end
  end

  initial begin
    if (WIDTH > 1 && !$value$plusargs("sync_bus_lag=%d", lag)) begin
      lag = 0;
    end
    if (WIDTH == 1 || lag > 4) begin
      lag = (WIDTH == 1) ? 0 : 4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      late_q <= '0;
      for (int i = 0; i < 4; i++) begin
        lag_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== stage1_q[i] && !late_q[i] && ($realtime - changed_at[i] < 60.0) && ($urandom % 2 == 0)) begin
          late_q[i] <= 1'b1;
        end else begin
          stage1_q[i] <= d[i];
          late_q[i] <= 1'b0;
        end
      end
      lag_q[0] <= stage1_q;
      for (int i = 1; i < 4; i++) begin
        lag_q[i] <= lag_q[i - 1];
      end
      stage2_q <= (lag == 0) ? stage1_q : lag_q[lag - 1];
    end
  end

  assign q = stage2_q;

endmodule
