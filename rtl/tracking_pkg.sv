package tracking_pkg;

  localparam int LINES = 8;
  localparam int OFFSETS = 64;
  localparam int NODE_DELAY = 6;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        host;
    logic [3:0]  head;
    logic [9:0]  index;
    logic [31:0] data;
  } chain_request_t;

  typedef struct packed {
    logic        valid;
    logic        host;
    logic        error;
    logic [31:0] data;
  } chain_reply_t;

  // head region, word index = byte offset [11:2]
  localparam logic [9:0] LINE_STATE_BASE = 10'h200;
  localparam logic [9:0] LINE_ENABLE_INDEX = 10'h280;
  localparam logic [9:0] OFFSET_LAST_INDEX = 10'h281;
  localparam logic [9:0] OFFSET_START_INDEX = 10'h282;
  localparam logic [9:0] OFFSET_STEP_INDEX = 10'h283;
  localparam logic [9:0] HEAD_STATUS_INDEX = 10'h284;
  localparam logic [9:0] HEAD_FLAGS_INDEX = 10'h285;
  localparam logic [9:0] SWEEP_COUNT_INDEX = 10'h286;
  localparam logic [9:0] BIN_COUNT_INDEX = 10'h287;
  localparam logic [9:0] IGNORED_BINS_INDEX = 10'h288;
  localparam logic [9:0] UPDATE_DONE_INDEX = 10'h289;

  // line state, word within a line's 16-word group
  localparam logic [3:0] NOMINAL_WORD = 4'h0;
  localparam logic [3:0] WORKING_WORD = 4'h1;
  localparam logic [3:0] NEXT_WORD = 4'h2;
  localparam logic [3:0] INTEGRATOR_WORD = 4'h3;
  localparam logic [3:0] SUM0_WORD = 4'h4;
  localparam logic [3:0] SUM1_WORD = 4'h8;
  localparam logic [3:0] FINISHED_SLOPE_WORD = 4'hC;

  // engine region, byte address [15:12] = 4'hF
  localparam logic [7:0] ENGINE_INFO_INDEX = 8'h00;
  localparam logic [7:0] RUN_INDEX = 8'h01;
  localparam logic [7:0] ENGINE_STATUS_INDEX = 8'h02;
  localparam logic [7:0] COMMAND_INDEX = 8'h03;
  localparam logic [7:0] SERVO_KP_INDEX = 8'h04;
  localparam logic [7:0] SERVO_KI_INDEX = 8'h05;
  localparam logic [7:0] RECORDS_SKIPPED_INDEX = 8'h06;
  localparam logic [7:0] RECORDS_SENT_INDEX = 8'h07;
  localparam logic [7:0] HEAD_RUNNING_INDEX = 8'h08;
  localparam logic [7:0] HEAD_PENDING_INDEX = 8'h09;

  localparam logic [15:0] ENGINE_ID = 16'h4D54;
  localparam logic [7:0] ENGINE_VERSION = 8'h01;

  // table regions, byte address [15:12] = 4'hC, table number in [11:10]
  localparam logic [3:0] TABLE_REGION = 4'hC;
  localparam logic [3:0] ENGINE_REGION = 4'hF;
  localparam logic [31:0] UPDATE_DONE_VALUE = 32'h0000_0001;

endpackage
