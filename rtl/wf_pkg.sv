// Shared widths, register addresses and command codes of the write formatter.
package wf_pkg;

  // SIZES
  localparam int TRACKS = 16;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_TRACKS = 4;
  localparam int FIFO_DEPTH = 256;           // words of 32 bits per track
  localparam int FIFO_ADDRESS_BITS = 8;
  localparam int RATIO_BITS = 20;            // unsigned 4.16, write-clock cycles per bit cell
  localparam int POSITION_BITS = 6;          // sixty-fourths of a write-clock cycle
  localparam int OFFSET_BITS = 5;            // signed precompensation offset
  localparam int TRIM_BITS = 5;              // output aligner delay in bit cells
  localparam int SLOT_BITS = 7;              // {valid, position}
  localparam int PARTITION_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // RATIO CODES
  localparam logic [RATIO_BITS-1:0] RATIO_HALF = 20'h08000;
  localparam logic [RATIO_BITS-1:0] RATIO_PHASE_RESET = 20'h00000;  // grid idle, phase back to 16/64
  localparam logic [RATIO_BITS-1:0] PHASE_START = 20'h04000;

  // CONFIGURATION BEAT FIELDS
  localparam int CFG_WRITE_BIT = 63;
  localparam int CFG_GLOBAL_BIT = 40;
  localparam int CFG_ADDRESS_LSB = 32;

  // TRACK REGISTERS
  localparam logic [7:0] TRACK_TABLE_A = 8'h00;  // 0x00 to 0x3f
  localparam logic [7:0] TRACK_TABLE_B = 8'h40;  // 0x40 to 0x7f
  localparam logic [7:0] TRACK_TRIM = 8'h80;

  // GLOBAL REGISTERS
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_CHANGE_TARGET = 8'h02;
  localparam logic [7:0] REG_CHANGE_STEP = 8'h03;
  localparam logic [7:0] REG_CHANGE_INTERVAL = 8'h04;
  localparam logic [7:0] REG_CHANGE_SWITCH = 8'h05;
  localparam logic [7:0] REG_CHANGE_FIRST = 8'h06;
  localparam logic [7:0] REG_CHANGE_BAND = 8'h07;

  // COMMANDS
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_STOP = 2'd2;
  localparam logic [1:0] COMMAND_CHANGE = 2'd3;

endpackage
