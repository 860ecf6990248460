// Ingress cluster shared constants

package igr_pkg;

  // Partition geometry
  localparam int LANES = 4;
  localparam int SUBPORTS = 4;
  localparam int VLS = 9;
  localparam int VL15_INDEX = 8;
  localparam int BLOCKS = 256;
  localparam int BANKS = 4;
  localparam int WORDS_PER_BLOCK = 4;
  localparam int MAX_PACKET_BYTES = 4224;
  localparam int MIN_PACKET_BYTES = 10;
  localparam int VL15_RESERVE = 3;
  localparam int READ_CREDITS = 12;
  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int DESC_QUEUE_DEPTH = 32;

  // Port modes
  localparam logic [1:0] MODE_4X = 2'd0;
  localparam logic [1:0] MODE_2X = 2'd1;
  localparam logic [1:0] MODE_1X = 2'd2;

  // Lane sync headers
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  // Control block types
  localparam logic [7:0] BLOCK_IDLE = 8'h1E;
  localparam logic [7:0] BLOCK_AM = 8'h4B;
  localparam logic [7:0] BLOCK_SDP = 8'h78;
  localparam logic [7:0] BLOCK_SLP = 8'h55;
  localparam logic [7:0] BLOCK_EOP = 8'hE1;
  localparam logic [7:0] BLOCK_EBP = 8'hFE;
  localparam logic [47:0] AM_PATTERN = 48'h5A5A_C3C3_0F0F;

  // VCRC and LPCRC
  localparam logic [15:0] CRC_REFLECTED_POLY = 16'hD008;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Credits needed by one packet of each MTU code
  function automatic logic [6:0] mtu_credits(input logic [2:0] mtu);
    case (mtu)
      3'd1: mtu_credits = 7'd6;
      3'd2: mtu_credits = 7'd10;
      3'd3: mtu_credits = 7'd18;
      3'd4: mtu_credits = 7'd34;
      3'd5: mtu_credits = 7'd66;
      default: mtu_credits = 7'd0;
    endcase
  endfunction

  // Subports in each mode
  function automatic logic [2:0] mode_subports(input logic [1:0] mode);
    case (mode)
      MODE_2X: mode_subports = 3'd2;
      MODE_1X: mode_subports = 3'd4;
      default: mode_subports = 3'd1;
    endcase
  endfunction

endpackage
