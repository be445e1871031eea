// Stimulus shared between the testbench and the PHY tap model
package d2d_bench_pkg;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_SIDEBAND = 4096;
  localparam int SIDEBAND_END = 32'hFFFF_FFFF;

  // Lane words, one array per direction (0 = A, 1 = B)
  logic [287:0] lane_a [MAX_WORDS];
  logic [287:0] lane_b [MAX_WORDS];
  int words_a = 0;
  int words_b = 0;

  // Sideband events: {word cycle index, sideband word}, in index order
  logic [95:0] sideband_a [MAX_SIDEBAND];
  logic [95:0] sideband_b [MAX_SIDEBAND];
  int sideband_count_a = 0;
  int sideband_count_b = 0;

  // Static configuration outputs
  logic [179:0] cfg_a_skew = '0;
  logic [1:0] cfg_a_width = '0;
  logic [11:0] cfg_a_repair = '0;
  logic [179:0] cfg_b_skew = '0;
  logic [1:0] cfg_b_width = '0;
  logic [11:0] cfg_b_repair = '0;

  // Lock levels
  logic lock_a_level = 1'b0;
  logic lock_b_level = 1'b0;

  // Word clocks
  realtime wclk_a_period = 1000.0;
  realtime wclk_b_period = 1000.0;
  realtime wclk_a_phase = 130.0;
  realtime wclk_b_phase = 610.0;
  logic wclk_a_stop = 1'b0;
  logic wclk_b_stop = 1'b0;

  // Seed of the words shown while a direction is unlocked
  int unsigned noise_seed = 32'h5EED_0001;

  // A restart request plays the stream again from its first word at the next word cycle
  // with lock high, as a retrain of the link does
  logic restart_a = 1'b0;
  logic restart_b = 1'b0;

  // While held, a direction sends idle words and no sideband; a restart requested
  // during the hold takes effect when it ends
  logic hold_a = 1'b0;
  logic hold_b = 1'b0;

  // Drops the stream's retrain-exit messages, so its flits stay unsynchronized
  logic drop_retrain_a = 1'b0;
  logic drop_retrain_b = 1'b0;

  // Sideband words sent at a set time whether lock is high or low, as the PHY may do while it
  // trains; each goes out at the first clk edge at or after its time, ahead of the stream's
  localparam int MAX_TRAINING_SIDEBAND = 4;
  logic [63:0] training_sideband_a [MAX_TRAINING_SIDEBAND];
  logic [63:0] training_sideband_b [MAX_TRAINING_SIDEBAND];
  realtime training_sideband_time_a [MAX_TRAINING_SIDEBAND];
  realtime training_sideband_time_b [MAX_TRAINING_SIDEBAND];
  int training_sideband_count_a = 0;
  int training_sideband_count_b = 0;

  // Configuration that the PHY trains to: when set, the static outputs change to it at the first
  // clk edge `training_cfg_x_delay` after lock falls, and the package's cfg_x_* follow
  logic training_cfg_a_valid = 1'b0;
  logic training_cfg_b_valid = 1'b0;
  logic [179:0] training_cfg_a_skew = '0;
  logic [1:0] training_cfg_a_width = '0;
  logic [11:0] training_cfg_a_repair = '0;
  logic [179:0] training_cfg_b_skew = '0;
  logic [1:0] training_cfg_b_width = '0;
  logic [11:0] training_cfg_b_repair = '0;
  realtime training_cfg_a_delay = 0.0;
  realtime training_cfg_b_delay = 0.0;

  // Published by the PHY model: index of the current word cycle (-1 before the first lock),
  // the word cycle at which the stream last started, and the number of restarts
  int word_cycle_a = -1;
  int word_cycle_b = -1;
  int stream_start_a = 0;
  int stream_start_b = 0;
  int restarts_a = 0;
  int restarts_b = 0;

  // The bench's core clock, against which the PHY model checks its clk pin, and the faults
  // that the model saw at its pins
  logic core_clock = 1'b0;
  int model_errors = 0;

endpackage
