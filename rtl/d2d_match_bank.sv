// Flit matchers of both directions.
// The descrambled beats of A and B are registered once next to the matchers (cycle T+1) and fan
// out to every matcher. The bank keeps its own copy of the flit framing so that it gives one
// hit_valid pulse per completed flit, aligned with the matcher hits in cycle T+3.
module d2d_match_bank #(
  parameter int N_MATCH = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  d2d_pkg::beat_t                    beat_a,
  input  d2d_pkg::beat_t                    beat_b,
  input  d2d_pkg::match_cfg_t [N_MATCH-1:0] cfg,
  output logic                              hit_valid_a,
  output logic [15:0]                       hits_a,
  output logic                              hit_valid_b,
  output logic [15:0]                       hits_b,
  output logic [N_MATCH-1:0]                active
);

  // Beat registers at the matchers
  d2d_pkg::beat_t beat_a_q;
  d2d_pkg::beat_t beat_b_q;
  logic [255:0]   data_a_q;
  logic [255:0]   data_b_q;
  logic [2:0]     index_a_q;
  logic [2:0]     index_b_q;
  logic           sync_a_q;
  logic           sync_b_q;
  logic           valid_a_q;
  logic           valid_b_q;
  logic           first_a_q;
  logic           first_b_q;
  logic           last_a_q;
  logic           last_b_q;
  logic           abort_a_q;
  logic           abort_b_q;

  always_ff @(posedge clk) begin
    data_a_q <= beat_a.data;
    data_b_q <= beat_b.data;
    index_a_q <= beat_a.index;
    index_b_q <= beat_b.index;
    sync_a_q <= beat_a.sync;
    sync_b_q <= beat_b.sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      first_a_q <= 1'b0;
      first_b_q <= 1'b0;
      last_a_q <= 1'b0;
      last_b_q <= 1'b0;
      abort_a_q <= 1'b0;
      abort_b_q <= 1'b0;
    end else begin
      valid_a_q <= beat_a.valid;
      valid_b_q <= beat_b.valid;
      first_a_q <= beat_a.first;
      first_b_q <= beat_b.first;
      last_a_q <= beat_a.last;
      last_b_q <= beat_b.last;
      abort_a_q <= beat_a.abort;
      abort_b_q <= beat_b.abort;
    end
  end

  always_comb begin
    beat_a_q = '0;
    beat_a_q.valid = valid_a_q;
    beat_a_q.first = first_a_q;
    beat_a_q.last = last_a_q;
    beat_a_q.index = index_a_q;
    beat_a_q.sync = sync_a_q;
    beat_a_q.abort = abort_a_q;
    beat_a_q.data = data_a_q;
  end

  always_comb begin
    beat_b_q = '0;
    beat_b_q.valid = valid_b_q;
    beat_b_q.first = first_b_q;
    beat_b_q.last = last_b_q;
    beat_b_q.index = index_b_q;
    beat_b_q.sync = sync_b_q;
    beat_b_q.abort = abort_b_q;
    beat_b_q.data = data_b_q;
  end

  // Matchers
  logic [N_MATCH-1:0] hit_a;
  logic [N_MATCH-1:0] hit_b;

  for (genvar k = 0; k < N_MATCH; k++) begin : g_match
    d2d_matcher u_matcher (
      .clk    (clk),
      .rst_n  (rst_n),
      .beat_a (beat_a_q),
      .beat_b (beat_b_q),
      .cfg    (cfg[k]),
      .hit_a  (hit_a[k]),
      .hit_b  (hit_b[k]),
      .active (active[k])
    );
  end

  // Flit framing for hit_valid, the same rule as in each matcher
  logic valid_a_2q;
  logic valid_b_2q;
  logic first_a_2q;
  logic first_b_2q;
  logic last_a_2q;
  logic last_b_2q;
  logic abort_a_2q;
  logic abort_b_2q;
  logic in_flit_a_q;
  logic in_flit_b_q;
  logic end_a;
  logic end_b;

  assign end_a = valid_a_2q & last_a_2q & ~first_a_2q & in_flit_a_q;
  assign end_b = valid_b_2q & last_b_2q & ~first_b_2q & in_flit_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a_2q <= 1'b0;
      valid_b_2q <= 1'b0;
      first_a_2q <= 1'b0;
      first_b_2q <= 1'b0;
      last_a_2q <= 1'b0;
      last_b_2q <= 1'b0;
      abort_a_2q <= 1'b0;
      abort_b_2q <= 1'b0;
      in_flit_a_q <= 1'b0;
      in_flit_b_q <= 1'b0;
      hit_valid_a <= 1'b0;
      hit_valid_b <= 1'b0;
    end else begin
      valid_a_2q <= valid_a_q;
      valid_b_2q <= valid_b_q;
      first_a_2q <= first_a_q;
      first_b_2q <= first_b_q;
      last_a_2q <= last_a_q;
      last_b_2q <= last_b_q;
      abort_a_2q <= abort_a_q;
      abort_b_2q <= abort_b_q;
      if (valid_a_2q & first_a_2q) begin
        in_flit_a_q <= 1'b1;
      end else if (abort_a_2q) begin
        in_flit_a_q <= 1'b0;
      end else if (end_a) begin
        in_flit_a_q <= 1'b0;
      end
      if (valid_b_2q & first_b_2q) begin
        in_flit_b_q <= 1'b1;
      end else if (abort_b_2q) begin
        in_flit_b_q <= 1'b0;
      end else if (end_b) begin
        in_flit_b_q <= 1'b0;
      end
      hit_valid_a <= end_a;
      hit_valid_b <= end_b;
    end
  end

  // Hit vectors, unused matcher positions at 0
  always_comb begin
    hits_a = '0;
    hits_b = '0;
    hits_a[N_MATCH-1:0] = hit_a;
    hits_b[N_MATCH-1:0] = hit_b;
  end

endmodule
