package top_pkg;

  // packet opcodes, also the commands of the host bus
  localparam logic [3:0] OP_NOP       = 4'h0;
  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_READ_REG  = 4'h2;
  localparam logic [3:0] OP_WRITE_MEM = 4'h3;
  localparam logic [3:0] OP_READ_MEM  = 4'h4;
  localparam logic [3:0] OP_START     = 4'h5;
  localparam logic [3:0] OP_STOP      = 4'h6;

  // response status
  localparam logic [7:0] STATUS_OK           = 8'h00;
  localparam logic [7:0] STATUS_BAD_OPCODE   = 8'h01;
  localparam logic [7:0] STATUS_BAD_TARGET   = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'h03;
  localparam logic [7:0] STATUS_READ_ONLY    = 8'h04;
  localparam logic [7:0] STATUS_BUSY         = 8'h05;
  localparam logic [7:0] STATUS_BAD_VALUE    = 8'h06;
  localparam logic [7:0] STATUS_BAD_LENGTH   = 8'h07;
  localparam logic [7:0] STATUS_DROPPED      = 8'h08;
  localparam logic [7:0] STATUS_BAD_COUNT    = 8'h10;
  localparam logic [7:0] STATUS_BAD_ENTRY    = 8'h11;
  localparam logic [7:0] STATUS_OVER_BUDGET  = 8'h12;
  localparam logic [7:0] STATUS_LOG_OVERFLOW = 8'h13;

  // memory targets
  localparam logic [3:0] TARGET_SCHEDULE = 4'd8;
  localparam logic [3:0] TARGET_RESULT   = 4'd9;

  // register addresses
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_BUDGET          = 8'h02;
  localparam logic [7:0] REG_SCHEDULE_COUNT  = 8'h03;
  localparam logic [7:0] REG_ACK_TIMEOUT     = 8'h04;
  localparam logic [7:0] REG_RESULT_COUNT    = 8'h05;
  localparam logic [7:0] REG_MONITOR_CONTROL = 8'h06;
  localparam logic [7:0] REG_MONITOR_STATUS  = 8'h07;
  localparam logic [7:0] REG_CHAIN_LENGTH0   = 8'h10;
  localparam logic [7:0] REG_CHAIN_LENGTH1   = 8'h11;
  localparam logic [7:0] REG_CHAIN_LENGTH2   = 8'h12;
  localparam logic [7:0] REG_CHAIN_LENGTH3   = 8'h13;

  // ID: block code, base layout release, then the revision that the metal layers set
  localparam logic [15:0] ID_BLOCK    = 16'h4C42;
  localparam logic [7:0]  ID_RELEASE  = 8'h05;
  localparam logic [7:0]  ID_REVISION = 8'h00;

  // record layout: 24 records of 20 words in each record SRAM
  localparam int RECORD_WORDS     = 20;
  localparam int RECORDS_PER_SRAM = 24;
  localparam int MAX_RECORDS      = 48;
  localparam int MAX_ENTRIES      = 128;
  localparam int LOG_WORDS        = 256;

endpackage
