// Shared types and constants of d2dcap
package d2d_pkg;

  localparam int LANES = 36;
  localparam int LANE_BITS = 288;
  localparam int BEAT_BITS = 256;
  localparam int MAX_MATCH = 16;
  localparam int TRACE_DEPTH = 1536;
  localparam int TS_BITS = 48;

  // Valid lane codes
  localparam logic [7:0] VALID_FIRST = 8'h0F;
  localparam logic [7:0] VALID_DATA = 8'hFF;
  localparam logic [7:0] VALID_IDLE = 8'h00;

  // Sideband message codes
  localparam logic [7:0] SB_MAP_UPDATE = 8'hA1;
  localparam logic [7:0] SB_RETRAIN_EXIT = 8'hA3;

  // Replay status
  localparam logic [1:0] REPLAY_NONE = 2'd0;
  localparam logic [1:0] REPLAY_MATCH = 2'd1;
  localparam logic [1:0] REPLAY_MISMATCH = 2'd2;
  localparam logic [1:0] REPLAY_NOT_SEEN = 2'd3;

  // Lane map: width code and one repair per half
  typedef struct packed {
    logic [1:0]  width;
    logic [11:0] repair;
  } lane_map_t;

  // One beat between units of a direction
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic [2:0]   index;
    logic         sync;
    logic         ovr;
    logic         abort;
    logic [255:0] data;
  } beat_t;

  // Per-flit results of the flit assembler, valid for one cycle
  typedef struct packed {
    logic        valid;
    logic        sync;
    logic        ovr;
    logic [7:0]  seq;
    logic [7:0]  ack_seq;
    logic [7:0]  flags;
    logic        crc0_bad;
    logic        crc1_bad;
    logic [47:0] timestamp;
    lane_map_t   map;
  } flit_status_t;

  // Per-flit results of replay matching, valid for one cycle
  typedef struct packed {
    logic       valid;
    logic [1:0] status;
  } replay_status_t;

  // Configuration of one direction
  typedef struct packed {
    logic         keep_all;
    logic [15:0]  keep_mask;
    logic         ovr_enable;
    logic         ovr_commit;
    logic [179:0] ovr_skew;
  } dir_cfg_t;

  // Configuration of one matcher
  typedef struct packed {
    logic         enable;
    logic [1:0]   dir_enable;
    logic [7:0]   beat_select;
    logic [255:0] pattern;
    logic [255:0] mask;
  } match_cfg_t;

  // Configuration of the trigger sequencer
  typedef struct packed {
    logic         enable;
    logic         rearm;
    logic [1:0]   last_stage;
    logic [3:0]   out_mask;
    logic [3:0][15:0] stage_match_mask;
    logic [3:0][3:0]  stage_xtrig_mask;
    logic [3:0][15:0] stage_count;
  } trig_cfg_t;

  // Event pulses of one direction, counted in d2d_csr
  typedef struct packed {
    logic flit;
    logic crc_error;
    logic kept;
    logic dropped_full;
    logic lost;
    logic replay_match;
    logic replay_mismatch;
    logic replay_not_seen;
    logic nak;
    logic framing_error;
    logic sb_message;
    logic sb_unknown;
  } dir_events_t;

  // Status of one direction, read in d2d_csr
  typedef struct packed {
    logic      sync;
    logic      word_in_reset;
    logic      ovr_active;
    lane_map_t map;
  } dir_status_t;

endpackage
