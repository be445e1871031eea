// Lane deskew of one direction: per lane, a window of the current and two previous words and a
// select of 0 to 16 UI. The first register stage holds the window and the selects, the second
// the deskewed word. A committed override changes the selects at the next word whose valid lane,
// deskewed with the old selects, carries the first-word code, or at the 17th word after the commit.
module d2d_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [287:0] in_word,
  input  logic         in_marker,
  input  logic         in_restart,
  input  logic [179:0] cfg_skew,
  input  logic         ovr_enable,
  input  logic [179:0] ovr_skew,
  input  logic         ovr_commit,
  output logic         out_valid,
  output logic [287:0] out_word,
  output logic         out_marker,
  output logic         out_restart,
  output logic         ovr_applied,
  output logic         ovr_active
);

  localparam int LANES = 36;
  localparam int VALID_LANE = 34;

  // Bit k of a deskewed lane: W[k + s], where any select of 16 and above reads as 16
  function automatic logic lane_bit(input logic [23:0] window, input int k, input logic [4:0] select);
    if (select[4]) begin
      lane_bit = window[k + 16];
    end else begin
      lane_bit = window[5'(k) + {1'b0, select[3:0]}];
    end
  endfunction

  // Override commit
  logic         pending;
  logic         pending_enable;
  logic [179:0] pending_skew;
  logic [4:0]   pending_words;
  logic         override_active;
  logic         apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_enable <= 1'b0;
      pending_words <= '0;
      override_active <= 1'b0;
    end else if (ovr_commit) begin
      pending <= 1'b1;
      pending_enable <= ovr_enable;
      pending_words <= '0;
    end else if (apply) begin
      pending <= 1'b0;
      override_active <= pending_enable;
    end else if (pending && in_valid) begin
      pending_words <= pending_words + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ovr_commit) begin
      pending_skew <= ovr_skew;
    end
  end

  // Window
  logic [287:0] newest_q;
  logic [287:0] middle_q;
  logic [287:0] oldest_q;

  // A reset or a restart clears the valid lane's bytes, so that the two words deskewed before the
  // window has filled again read idle. From a random power-up state, or from the words before a
  // lock loss, they counted as framing errors or started a flit. The other lanes' bytes only
  // shift, as before the restart term was added.
  always_ff @(posedge clk) begin
    if (!rst_n || in_restart) begin
      newest_q[8*VALID_LANE +: 8] <= '0;
      middle_q[8*VALID_LANE +: 8] <= '0;
      oldest_q[8*VALID_LANE +: 8] <= '0;
    end else if (in_valid) begin
      newest_q[8*VALID_LANE +: 8] <= in_word[8*VALID_LANE +: 8];
      middle_q[8*VALID_LANE +: 8] <= newest_q[8*VALID_LANE +: 8];
      oldest_q[8*VALID_LANE +: 8] <= middle_q[8*VALID_LANE +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      newest_q[287:8*VALID_LANE+8] <= in_word[287:8*VALID_LANE+8];
      middle_q[287:8*VALID_LANE+8] <= newest_q[287:8*VALID_LANE+8];
      oldest_q[287:8*VALID_LANE+8] <= middle_q[287:8*VALID_LANE+8];
      newest_q[8*VALID_LANE-1:0] <= in_word[8*VALID_LANE-1:0];
      middle_q[8*VALID_LANE-1:0] <= newest_q[8*VALID_LANE-1:0];
      oldest_q[8*VALID_LANE-1:0] <= middle_q[8*VALID_LANE-1:0];
    end
  end

  // First-word check on the incoming word with the selects in use
  // The valid lane is deskewed once more here from the window as it will be after this word,
  // so that the word found is the first one to use the committed selects. Its select is kept
  // one-hot, and the code is compared at every offset beforehand, to keep this path short.
  (* keep *) logic [16:0] valid_onehot_q;
  logic [23:0] valid_window_next;
  logic [16:0] code_match;

  function automatic logic [16:0] select_onehot(input logic [4:0] select);
    select_onehot = '0;
    if (select[4]) begin
      select_onehot[16] = 1'b1;
    end else begin
      select_onehot[{1'b0, select[3:0]}] = 1'b1;
    end
  endfunction

  assign valid_window_next = {in_word[8*VALID_LANE +: 8], newest_q[8*VALID_LANE +: 8], middle_q[8*VALID_LANE +: 8]};

  always_comb begin
    for (int offset = 0; offset < 17; offset++) begin
      code_match[offset] = (valid_window_next[offset +: 8] == d2d_pkg::VALID_FIRST);
    end
  end

  // The code is read only once two words have filled the window since the reset, so that an
  // unwritten window never decides a commit.
  logic [1:0] window_fill;
  logic       first_code_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_fill <= '0;
    end else if (in_valid && (window_fill != 2'd2)) begin
      window_fill <= window_fill + 2'd1;
    end
  end

  assign first_code_next = (window_fill == 2'd2) && ((code_match & valid_onehot_q) != 17'd0);
  assign apply = pending && !ovr_commit && in_valid && (first_code_next || (pending_words == 5'd16));

  // Selects, two copies per lane (one for each half of its bits), loaded with the window
  // They follow the PHY's selects, take the committed ones when a commit applies, and hold
  // while the override is in effect.
  (* keep *) logic [LANES-1:0][4:0] select_low_q;
  (* keep *) logic [LANES-1:0][4:0] select_high_q;
  logic [179:0] select_next;
  logic         select_load;

  assign select_next = (apply && pending_enable) ? pending_skew : cfg_skew;
  assign select_load = in_valid && (apply || !override_active);

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_low_q <= select_next;
      select_high_q <= select_next;
      valid_onehot_q <= select_onehot(select_next[5*VALID_LANE +: 5]);
    end
  end

  // Stage 2 controls
  logic window_valid;
  logic window_marker;
  logic window_restart;
  logic window_applied;
  logic window_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_marker <= 1'b0;
      window_restart <= 1'b0;
      window_applied <= 1'b0;
      window_active <= 1'b0;
    end else begin
      window_valid <= in_valid;
      window_marker <= in_valid && in_marker;
      window_restart <= in_restart;
      window_applied <= apply;
      if (apply) begin
        window_active <= pending_enable;
      end
    end
  end

  // Deskew multiplexers
  logic [287:0] deskewed;
  logic [23:0]  lane_window;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_window = {newest_q[8*l +: 8], middle_q[8*l +: 8], oldest_q[8*l +: 8]};
      for (int k = 0; k < 4; k++) begin
        deskewed[8*l + k] = lane_bit(lane_window, k, select_low_q[l]);
      end
      for (int k = 4; k < 8; k++) begin
        deskewed[8*l + k] = lane_bit(lane_window, k, select_high_q[l]);
      end
    end
  end

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_restart <= 1'b0;
      ovr_applied <= 1'b0;
      ovr_active <= 1'b0;
    end else begin
      out_valid <= window_valid;
      out_marker <= window_marker;
      out_restart <= window_restart;
      ovr_applied <= window_applied;
      ovr_active <= window_active;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= deskewed;
  end

endmodule
