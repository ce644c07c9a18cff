package aim_pkg;

  // completion fields
  localparam int CPL_QUEUE_LSB = 0;
  localparam int CPL_BYTES_LSB = 16;
  localparam int CPL_ERROR_BIT = 48;
  localparam int CPL_SOLICITED_BIT = 49;

  // doorbell fields
  localparam int DB_QUEUE_LSB = 0;
  localparam int DB_OP_LSB = 11;
  localparam int DB_CONSUMED_LSB = 16;
  localparam logic [1:0] DB_OP_ARM = 2'd0;
  localparam logic [1:0] DB_OP_DISARM = 2'd1;

  // fire request fields and causes
  localparam int FIRE_VECTOR_LSB = 0;
  localparam int FIRE_COUNT_LSB = 10;
  localparam int FIRE_CAUSE_LSB = 26;
  localparam logic [1:0] CAUSE_COUNT = 2'd0;
  localparam logic [1:0] CAUSE_TIME = 2'd1;
  localparam logic [1:0] CAUSE_ERROR = 2'd2;
  localparam logic [1:0] CAUSE_SOLICITED = 2'd3;

  // queue context
  localparam int CTX_ENABLE_BIT = 0;
  localparam int CTX_ARM_BIT = 1;
  localparam int CTX_NOTIFY_BIT = 2;
  localparam int CTX_VECTOR_LSB = 3;
  localparam int CTX_PENDING_LSB = 16;
  localparam int CTX_BYTES_LSB = 32;

  // vector row
  localparam int ROW_WIN_EVENTS_LSB = 0;
  localparam int ROW_WIN_BYTES_LSB = 16;
  localparam int ROW_EVENT_AVG_LSB = 40;
  localparam int ROW_BYTE_AVG_LSB = 56;
  localparam int ROW_BAND_LSB = 72;
  localparam int ROW_PROFILE_LSB = 75;
  localparam int ROW_COUNT_THR_LSB = 78;
  localparam int ROW_TIME_THR_LSB = 86;
  localparam int ROW_PENDING_LSB = 96;
  localparam int ROW_DEADLINE_LSB = 112;
  localparam int ROW_IN_HEAP_BIT = 127;

  // time
  localparam int TICK_CYCLES_LOG2 = 9;
  localparam int TICK_BITS = 15;
  localparam int DEADLINE_AHEAD_MAX = 1023;
  localparam int TIME_THR_MIN = 32;
  localparam int WINDOW_MIN = 16;

  // sizes
  localparam int QUEUES = 2048;
  localparam int VECTORS = 1024;
  localparam int BANKS = 4;
  localparam int INIT_ROWS = 256;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DROPPED = 12'h010;
  localparam logic [11:0] REG_OVERRUNS = 12'h014;
  localparam logic [11:0] REG_OWED = 12'h018;
  localparam logic [11:0] REG_IND_TARGET = 12'h020;
  localparam logic [11:0] REG_IND_CMD = 12'h024;
  localparam logic [11:0] REG_IND_DATA0 = 12'h028;
  localparam logic [11:0] REG_PROFILE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h41494D01;

endpackage
