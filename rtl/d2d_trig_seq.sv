// Four-stage trigger sequencer.
// Each stage counts events: a cycle with a matcher hit of either direction in the stage's matcher
// mask, or a rising edge of xtrig_in in its input mask. Completing the last stage in use fires:
// the trigger flit is marked one cycle after its hit_valid, and xtrig_out carries the output mask
// for 8 cycles from the following cycle on. Without rearm the sequencer then stops until its
// enable is cleared and set again.
module d2d_trig_seq (
  input  logic               clk,
  input  logic               rst_n,
  input  d2d_pkg::trig_cfg_t cfg,
  input  logic               hit_valid_a,
  input  logic [15:0]        hits_a,
  input  logic               hit_valid_b,
  input  logic [15:0]        hits_b,
  input  logic [3:0]         xtrig_in,
  output logic [3:0]         xtrig_out,
  output logic               fire_a,
  output logic               fire_b,
  output logic               fired,
  output logic [1:0]         stage
);

  // Cross-trigger input edges
  logic [3:0] xtrig_in_q;
  logic [3:0] xtrig_in_2q;
  logic [3:0] xtrig_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtrig_in_q <= '0;
      xtrig_in_2q <= '0;
    end else begin
      xtrig_in_q <= xtrig_in;
      xtrig_in_2q <= xtrig_in_q;
    end
  end

  assign xtrig_rise = xtrig_in_q & ~xtrig_in_2q;

  // Events of the current stage
  logic [1:0]  stage_q;
  logic [15:0] ordinal_q;
  logic        halted_q;
  logic [15:0] match_mask;
  logic [3:0]  xtrig_mask;
  logic [15:0] target;
  logic        event_a;
  logic        event_b;
  logic        event_x;
  logic        event_any;
  logic        armed;
  logic        reach;
  logic        complete;
  logic        fire_now;

  assign match_mask = cfg.stage_match_mask[stage_q];
  assign xtrig_mask = cfg.stage_xtrig_mask[stage_q];
  assign target = cfg.stage_count[stage_q];
  assign event_a = hit_valid_a & |(hits_a & match_mask);
  assign event_b = hit_valid_b & |(hits_b & match_mask);
  assign event_x = |(xtrig_rise & xtrig_mask);
  assign event_any = event_a | event_b | event_x;
  assign armed = cfg.enable & ~halted_q;

  // ordinal_q is the number of the next event in this stage, counted from 1, so a count of 0
  // completes on the first event like a count of 1.
  assign reach = ordinal_q >= target;
  assign complete = armed & event_any & reach;
  assign fire_now = complete & (stage_q >= cfg.last_stage);

  // Stage and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= 2'd0;
      ordinal_q <= 16'd1;
      halted_q <= 1'b0;
    end else if (!cfg.enable) begin
      stage_q <= 2'd0;
      ordinal_q <= 16'd1;
      halted_q <= 1'b0;
    end else if (complete) begin
      ordinal_q <= 16'd1;
      if (fire_now) begin
        stage_q <= 2'd0;
        halted_q <= ~cfg.rearm;
      end else begin
        stage_q <= stage_q + 2'd1;
      end
    end else if (armed & event_any) begin
      ordinal_q <= ordinal_q + 16'd1;
    end
  end

  assign stage = stage_q;

  // Trigger point and fire pulses
  logic fire_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_a <= 1'b0;
      fire_b <= 1'b0;
      fire_q <= 1'b0;
      fired <= 1'b0;
    end else begin
      fire_a <= fire_now & event_a;
      fire_b <= fire_now & event_b & ~event_a;
      fire_q <= fire_now;
      fired <= fire_now & ~cfg.rearm;
    end
  end

  // Cross-trigger output, 8 cycles from the cycle after the fire pulse
  logic [2:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtrig_out <= '0;
      hold_q <= '0;
    end else if (fire_q) begin
      xtrig_out <= cfg.out_mask;
      hold_q <= 3'd7;
    end else if (hold_q != 3'd0) begin
      hold_q <= hold_q - 3'd1;
    end else begin
      xtrig_out <= '0;
    end
  end

endmodule
