// One flit matcher with a compare tree per direction.
// The bank registers the beats of both directions next to the matchers (cycle T+1). Each beat is
// compared against pattern and mask in two stages: 16-bit partial mismatches are registered, then
// reduced, qualified by the beat select and accumulated over the flit, so the flit hit of a last
// beat in the descrambler register in cycle T is visible in cycle T+3.
module d2d_matcher (
  input  logic                clk,
  input  logic                rst_n,
  input  d2d_pkg::beat_t      beat_a,
  input  d2d_pkg::beat_t      beat_b,
  input  d2d_pkg::match_cfg_t cfg,
  output logic                hit_a,
  output logic                hit_b,
  output logic                active
);

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = 256 / GROUPS;

  // Stage 1: partial mismatches
  logic [GROUPS-1:0] miss_a;
  logic [GROUPS-1:0] miss_b;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      miss_a[g] = |((beat_a.data[g*GROUP_BITS +: GROUP_BITS] ^ cfg.pattern[g*GROUP_BITS +: GROUP_BITS]) & cfg.mask[g*GROUP_BITS +: GROUP_BITS]);
      miss_b[g] = |((beat_b.data[g*GROUP_BITS +: GROUP_BITS] ^ cfg.pattern[g*GROUP_BITS +: GROUP_BITS]) & cfg.mask[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  logic [GROUPS-1:0] miss_a_q;
  logic [GROUPS-1:0] miss_b_q;
  logic              valid_a_q;
  logic              valid_b_q;
  logic              first_a_q;
  logic              first_b_q;
  logic              last_a_q;
  logic              last_b_q;
  logic              abort_a_q;
  logic              abort_b_q;
  logic              sync_a_q;
  logic              sync_b_q;
  logic [2:0]        index_a_q;
  logic [2:0]        index_b_q;

  always_ff @(posedge clk) begin
    miss_a_q <= miss_a;
    miss_b_q <= miss_b;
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

  // Stage 2: flit start and control copy
  // The control is copied at a first beat, and also while no flit is in progress, so that an
  // idle direction does not keep a cleared enable active.
  logic       in_flit_a_q;
  logic       in_flit_b_q;
  logic       active_a_q;
  logic       active_b_q;
  logic [7:0] select_a_q;
  logic [7:0] select_b_q;
  logic       start_a;
  logic       start_b;
  logic       take_a;
  logic       take_b;
  logic [7:0] select_a;
  logic [7:0] select_b;

  assign start_a = valid_a_q & first_a_q;
  assign start_b = valid_b_q & first_b_q;
  assign take_a = start_a | ~in_flit_a_q;
  assign take_b = start_b | ~in_flit_b_q;
  assign select_a = take_a ? cfg.beat_select : select_a_q;
  assign select_b = take_b ? cfg.beat_select : select_b_q;

  // Beat hits
  logic beat_hit_a;
  logic beat_hit_b;

  assign beat_hit_a = valid_a_q & sync_a_q & ~|miss_a_q & select_a[index_a_q];
  assign beat_hit_b = valid_b_q & sync_b_q & ~|miss_b_q & select_b[index_b_q];

  // Flit accumulation
  logic any_a_q;
  logic any_b_q;
  logic end_a;
  logic end_b;

  assign end_a = valid_a_q & last_a_q & ~first_a_q & in_flit_a_q;
  assign end_b = valid_b_q & last_b_q & ~first_b_q & in_flit_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit_a_q <= 1'b0;
      any_a_q <= 1'b0;
      active_a_q <= 1'b0;
      select_a_q <= '0;
      hit_a <= 1'b0;
    end else begin
      if (start_a) begin
        in_flit_a_q <= 1'b1;
      end else if (abort_a_q) begin
        in_flit_a_q <= 1'b0;
      end else if (end_a) begin
        in_flit_a_q <= 1'b0;
      end
      if (start_a) begin
        any_a_q <= beat_hit_a;
      end else if (valid_a_q) begin
        any_a_q <= any_a_q | beat_hit_a;
      end
      if (take_a) begin
        active_a_q <= cfg.enable & cfg.dir_enable[0];
        select_a_q <= cfg.beat_select;
      end
      hit_a <= end_a & active_a_q & (any_a_q | beat_hit_a);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit_b_q <= 1'b0;
      any_b_q <= 1'b0;
      active_b_q <= 1'b0;
      select_b_q <= '0;
      hit_b <= 1'b0;
    end else begin
      if (start_b) begin
        in_flit_b_q <= 1'b1;
      end else if (abort_b_q) begin
        in_flit_b_q <= 1'b0;
      end else if (end_b) begin
        in_flit_b_q <= 1'b0;
      end
      if (start_b) begin
        any_b_q <= beat_hit_b;
      end else if (valid_b_q) begin
        any_b_q <= any_b_q | beat_hit_b;
      end
      if (take_b) begin
        active_b_q <= cfg.enable & cfg.dir_enable[1];
        select_b_q <= cfg.beat_select;
      end
      hit_b <= end_b & active_b_q & (any_b_q | beat_hit_b);
    end
  end

  assign active = active_a_q | active_b_q;

endmodule
