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

  // Select clamp: values above 16 read as 16
  function automatic logic [4:0] clamp_select(input logic [4:0] value);
    clamp_select = (value[4] && (value[3:0] != 4'd0)) ? 5'd16 : value;
  endfunction

  // One bit of a lane's window, counted from the oldest word
  function automatic logic lane_window(input logic [7:0] newest, input logic [7:0] middle, input logic [7:0] oldest, input logic [4:0] position);
    logic [23:0] window;
    window = {newest, middle, oldest};
    lane_window = window[position];
  endfunction

  // Override commit
  logic         pending;
  logic         pending_enable;
  logic [179:0] pending_skew;
  logic [4:0]   pending_words;
  logic [179:0] override_skew;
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
    if (apply) begin
      override_skew <= pending_skew;
    end
  end

  // Window
  logic [287:0] newest_q;
  logic [287:0] middle_q;
  logic [287:0] oldest_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newest_q <= in_word;
      middle_q <= newest_q;
      oldest_q <= middle_q;
    end
  end

  // First-word check on the incoming word with the selects in use
  // The valid lane is deskewed once more here from the window as it will be after this word,
  // so that the word found is the first one to use the committed selects.
  (* keep *) logic [4:0] valid_select_q;
  logic [23:0] valid_window_next;
  logic [7:0]  valid_code_next;

  assign valid_window_next = {in_word[8*VALID_LANE +: 8], newest_q[8*VALID_LANE +: 8], middle_q[8*VALID_LANE +: 8]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      valid_code_next[k] = valid_window_next[5'(k) + valid_select_q];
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

  assign first_code_next = (window_fill == 2'd2) && (valid_code_next == d2d_pkg::VALID_FIRST);
  assign apply = pending && !ovr_commit && in_valid && (first_code_next || (pending_words == 5'd16));

  // Selects, one register per lane, loaded with the window
  (* keep *) logic [LANES-1:0][4:0] select_q;
  logic [LANES-1:0][4:0] select_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (apply && pending_enable) begin
        select_next[l] = clamp_select(pending_skew[5*l +: 5]);
      end else if (apply || !override_active) begin
        select_next[l] = clamp_select(cfg_skew[5*l +: 5]);
      end else begin
        select_next[l] = clamp_select(override_skew[5*l +: 5]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      select_q <= select_next;
      valid_select_q <= select_next[VALID_LANE];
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

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        deskewed[8*l + k] = lane_window(newest_q[8*l +: 8], middle_q[8*l +: 8], oldest_q[8*l +: 8], 5'(k) + select_q[l]);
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
