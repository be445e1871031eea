// Framing-error count of d2d_lane_map against the reference model, word by word. The words and
// the model's running count come from tests/cases/framing_unit/words.hex (model/gen_framing.py).
`timescale 1ps/1ps
module framing_tb;

  localparam int VALID_LANE = 34;
  localparam int MAX_WORDS = 1024;
  localparam int SCENARIOS = 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic [287:0]       in_word = '0;
  logic               ovr_applied = 1'b0;
  logic               ovr_active = 1'b0;
  d2d_pkg::beat_t     beat;
  logic               lfsr_reset;
  d2d_pkg::lane_map_t active_map;
  logic               sync;
  logic               ev_framing_error;
  logic               ev_lost;

  d2d_lane_map dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_word         (in_word),
    .in_marker       (1'b0),
    .in_restart      (1'b0),
    .ovr_applied     (ovr_applied),
    .ovr_active      (ovr_active),
    .cfg_map         ('0),
    .msg_map         ('0),
    .msg_is_retrain  (1'b0),
    .beat            (beat),
    .lfsr_reset      (lfsr_reset),
    .active_map      (active_map),
    .sync            (sync),
    .ev_framing_error(ev_framing_error),
    .ev_lost         (ev_lost)
  );

  always #500 clk = ~clk;

  // code, override flag, scenario, model count after the word
  logic [35:0] words [MAX_WORDS];
  int          word_count;

  initial begin
    for (int i = 0; i < MAX_WORDS; i++) words[i] = 'x;
    $readmemh("tests/cases/framing_unit/words.hex", words);
    word_count = 0;
    while (word_count < MAX_WORDS && !$isunknown(words[word_count])) word_count++;
  end

  int rtl_count = 0;
  int model_count [SCENARIOS];
  int rtl_in_scenario [SCENARIOS];
  int errors = 0;
  int scenarios_read = 0;

  initial begin
    #(64'd100_000_000);
    $fatal(1, "watchdog: framing_tb did not finish");
  end

  // Word i is presented in the cycle before edge i and its framing error is registered at that
  // edge, so the count read just after the edge includes word i.
  initial begin
    int previous_model;
    for (int s = 0; s < SCENARIOS; s++) begin
      model_count[s] = 0;
      rtl_in_scenario[s] = 0;
    end
    if (word_count == 0) begin
      $fatal(1, "framing_tb: no words read from tests/cases/framing_unit/words.hex");
    end
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    previous_model = 0;
    for (int i = 0; i < word_count; i++) begin
      int number;
      int expected;
      #100;
      in_valid = 1'b1;
      in_word = '0;
      in_word[8*VALID_LANE +: 8] = words[i][35:28];
      ovr_applied = words[i][24];
      if (words[i][24]) ovr_active = 1'b1;
      @(posedge clk);
      #100;
      number = int'(words[i][23:16]);
      expected = int'(words[i][15:0]);
      if (ev_framing_error === 1'b1) begin
        rtl_count++;
        rtl_in_scenario[number]++;
      end
      model_count[number] += expected - previous_model;
      previous_model = expected;
      if (number + 1 > scenarios_read) scenarios_read = number + 1;
    end
    in_valid = 1'b0;
    ovr_applied = 1'b0;

    // Each scenario ends in idle words, so its count is complete at its last word
    for (int s = 0; s < scenarios_read; s++) begin
      if (rtl_in_scenario[s] != model_count[s]) begin
        errors++;
        $error("framing_tb: scenario %0d: RTL %0d framing errors, model %0d", s, rtl_in_scenario[s], model_count[s]);
      end else begin
        $display("framing_tb: scenario %0d: RTL %0d framing errors, model %0d", s, rtl_in_scenario[s], model_count[s]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "framing_tb: %0d of %0d scenarios differ from the model", errors, scenarios_read);
    end
    $display("framing_tb: PASS, %0d words compared, %0d framing errors", word_count, rtl_count);
    $finish;
  end

endmodule
