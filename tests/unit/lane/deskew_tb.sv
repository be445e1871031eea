// Deskew: every select from 0 to 31 on random words, then override commits
`timescale 1ps/1ps
module deskew_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid;
  logic [287:0] in_word;
  logic         in_marker;
  logic         in_restart;
  logic [179:0] cfg_skew;
  logic         ovr_enable;
  logic [179:0] ovr_skew;
  logic         ovr_commit;
  logic         out_valid;
  logic [287:0] out_word;
  logic         out_marker;
  logic         out_restart;
  logic         ovr_applied;
  logic         ovr_active;

  d2d_deskew dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_word    (in_word),
    .in_marker  (in_marker),
    .in_restart (in_restart),
    .cfg_skew   (cfg_skew),
    .ovr_enable (ovr_enable),
    .ovr_skew   (ovr_skew),
    .ovr_commit (ovr_commit),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_marker (out_marker),
    .out_restart(out_restart),
    .ovr_applied(ovr_applied),
    .ovr_active (ovr_active)
  );

  always #370 clk = !clk;

  initial begin
    #20000000;
    $fatal(1, "watchdog: deskew_tb did not finish");
  end

  // Reference: every word sent, and the selects each word is deskewed with
  logic [287:0] sent [$];
  logic [179:0] used_selects [$];
  logic         used_applied [$];
  logic         used_marker [$];
  int           errors = 0;
  int           checked = 0;

  function automatic int effective(input logic [4:0] value);
    return (value > 5'd16) ? 16 : int'(value);
  endfunction

  function automatic logic [287:0] model_word(input int n, input logic [179:0] selects);
    logic [287:0] result;
    logic [23:0]  window;
    for (int l = 0; l < 36; l++) begin
      window = {sent[n][8*l +: 8], sent[n - 1][8*l +: 8], sent[n - 2][8*l +: 8]};
      for (int k = 0; k < 8; k++) begin
        result[8*l + k] = window[k + effective(selects[5*l +: 5])];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] model_valid_lane(input int n, input logic [179:0] selects);
    logic [287:0] word;
    word = model_word(n, selects);
    return word[279:272];
  endfunction

  // Output checker: words leave in order, two cycles after they enter
  int out_count = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && out_valid) begin
      if (out_count >= 2) begin
        checked++;
        if (out_word !== model_word(out_count, used_selects[out_count])) begin
          errors++;
          if (errors < 5) begin
            $error("word %0d: got %h expected %h", out_count, out_word, model_word(out_count, used_selects[out_count]));
          end
        end
        if (ovr_applied !== used_applied[out_count]) begin
          errors++;
          $error("word %0d: ovr_applied %b expected %b", out_count, ovr_applied, used_applied[out_count]);
        end
      end
      if (out_marker !== used_marker[out_count]) begin
        errors++;
        $error("word %0d: marker %b expected %b", out_count, out_marker, used_marker[out_count]);
      end
      out_count++;
    end else if (rst_n && (ovr_applied || out_marker)) begin
      errors++;
      $error("ovr_applied or marker without a word");
    end
  end

  // Stimulus state
  logic [179:0] model_selects;
  logic [179:0] model_override;
  logic         model_active = 1'b0;
  logic         model_pending = 1'b0;
  logic         model_pending_enable;
  logic [179:0] model_pending_skew;
  int           model_pending_words;
  int           commits_applied = 0;

  function automatic logic [179:0] current_selects();
    return model_active ? model_override : cfg_skew;
  endfunction

  task automatic send_word(input logic [287:0] word, input logic marker);
    logic applied;
    in_valid = 1'b1;
    in_word = word;
    in_marker = marker;
    sent.push_back(word);
    applied = 1'b0;
    if (model_pending) begin
      if ((sent.size() >= 3 && model_valid_lane(sent.size() - 1, current_selects()) == 8'h0F) || model_pending_words == 16) begin
        applied = 1'b1;
        commits_applied++;
        model_pending = 1'b0;
        model_active = model_pending_enable;
        model_override = model_pending_skew;
      end else begin
        model_pending_words++;
      end
    end
    used_selects.push_back(current_selects());
    used_applied.push_back(applied);
    used_marker.push_back(marker);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_marker = 1'b0;
  endtask

  task automatic idle_cycle();
    in_valid = 1'b0;
    in_marker = $urandom % 2;
    in_word = {9{$urandom}};
    @(posedge clk);
    #1;
  endtask

  task automatic commit(input logic enable, input logic [179:0] skew);
    ovr_enable = enable;
    ovr_skew = skew;
    ovr_commit = 1'b1;
    model_pending = 1'b1;
    model_pending_enable = enable;
    model_pending_skew = skew;
    model_pending_words = 0;
    @(posedge clk);
    #1;
    ovr_commit = 1'b0;
    ovr_skew = {6{$urandom}};
  endtask

  function automatic logic [287:0] random_word(input logic [7:0] valid_lane);
    logic [287:0] word;
    for (int w = 0; w < 9; w++) begin
      word[32*w +: 32] = $urandom;
    end
    word[279:272] = valid_lane;
    return word;
  endfunction

  // Valid lane pattern of one flit: first-word code, then data codes
  function automatic logic [7:0] flit_code(input int n);
    return (n % 8 == 0) ? 8'h0F : 8'hFF;
  endfunction

  logic [179:0] skew_value;
  int           applied_seen;
  int           words_before;

  initial begin
    in_valid = 1'b0;
    in_word = '0;
    in_marker = 1'b0;
    in_restart = 1'b0;
    ovr_enable = 1'b0;
    ovr_skew = '0;
    ovr_commit = 1'b0;

    // Lane l takes select (l + offset) mod 32, so every value 0 to 31 is used on some lane
    for (int offset = 0; offset < 32; offset += 4) begin
      for (int l = 0; l < 36; l++) begin
        cfg_skew[5*l +: 5] = 5'((l + offset) % 32);
      end
      rst_n = 1'b0;
      sent.delete();
      used_selects.delete();
      used_applied.delete();
      used_marker.delete();
      out_count = 0;
      model_active = 1'b0;
      model_pending = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b1;
      for (int n = 0; n < 60; n++) begin
        send_word(random_word(8'($urandom)), ($urandom % 7) == 0);
        if ($urandom % 3 == 0) begin
          idle_cycle();
        end
      end
      repeat (4) idle_cycle();
    end

    // Override commits: the first word whose valid lane reads 0F with the old selects applies them
    for (int l = 0; l < 36; l++) begin
      cfg_skew[5*l +: 5] = 5'($urandom % 17);
    end
    rst_n = 1'b0;
    sent.delete();
    used_selects.delete();
    used_applied.delete();
    used_marker.delete();
    out_count = 0;
    model_active = 1'b0;
    model_pending = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int n = 0; n < 400; n++) begin
      if (n % 50 == 20) begin
        for (int l = 0; l < 36; l++) begin
          skew_value[5*l +: 5] = 5'($urandom);
        end
        commit((n % 200) != 170, skew_value);
      end
      // Words carry flit framing on the physical valid lane; the deskewed code decides
      send_word(random_word(flit_code(n)), 1'b0);
      if ($urandom % 4 == 0) begin
        idle_cycle();
      end
    end

    // A commit right after reset: the window holds no two words yet, so the first words cannot
    // apply it even when the newest word reads as a first word
    for (int l = 0; l < 36; l++) begin
      cfg_skew[5*l +: 5] = 5'd16;
    end
    rst_n = 1'b0;
    sent.delete();
    used_selects.delete();
    used_applied.delete();
    used_marker.delete();
    out_count = 0;
    model_active = 1'b0;
    model_pending = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    commit(1'b1, {36{5'd9}});
    for (int n = 0; n < 6; n++) begin
      send_word(random_word(8'h0F), 1'b0);
    end
    repeat (4) idle_cycle();
    if (!used_applied[2] || used_applied[0] || used_applied[1]) begin
      errors++;
      $error("commit after reset applied at the wrong word");
    end

    // No first-word code after a commit: the 17th word applies it
    words_before = sent.size();
    commit(1'b1, {36{5'd3}});
    for (int n = 0; n < 30; n++) begin
      send_word(random_word(8'h00), 1'b0);
    end
    repeat (4) idle_cycle();
    applied_seen = 0;
    for (int n = words_before; n < sent.size(); n++) begin
      if (used_applied[n]) begin
        applied_seen++;
        if (n != words_before + 16) begin
          errors++;
          $error("time-out commit applied at word %0d, expected %0d", n - words_before, 16);
        end
      end
    end
    if (applied_seen != 1 || !ovr_active) begin
      errors++;
      $error("time-out commit: %0d applications, ovr_active %b", applied_seen, ovr_active);
    end

    // Restart passes with a two-cycle delay
    in_restart = 1'b1;
    @(posedge clk);
    #1;
    in_restart = 1'b0;
    @(posedge clk);
    #1;
    if (!out_restart) begin
      errors++;
      $error("restart did not pass");
    end
    repeat (4) idle_cycle();

    if (errors != 0 || checked < 850 || commits_applied < 10) begin
      $fatal(1, "deskew_tb: %0d errors, %0d words checked, %0d commits applied", errors, checked, commits_applied);
    end
    $display("deskew_tb: PASS, %0d words checked, %0d commits applied", checked, commits_applied);
    $finish;
  end

endmodule
