// Frame layout, link states, error bits and the CRC-32 beat update
package bise_eru_pkg;

  // Frame and beat sizes
  localparam int BEAT_WIDTH = 256;
  localparam int DATA_WIDTH = 512;
  localparam int MASK_WIDTH = 64;
  localparam int SLOT_WIDTH = 64;
  localparam int ADDRESS_WIDTH = 46;
  localparam int TAG_WIDTH = 8;
  localparam int SEQUENCE_WIDTH = 10;
  localparam int CREDIT_WIDTH = 8;

  // Data slot bits carried by each beat
  localparam int DATA_IN_BEAT0 = 32;
  localparam int DATA_IN_BEAT1 = 256;
  localparam int DATA_IN_BEAT2 = 224;

  // Frame types
  typedef enum logic [3:0] {
    FRAME_READ     = 4'd1,
    FRAME_WRITE    = 4'd2,
    FRAME_SYNC     = 4'd3,
    FRAME_RESP     = 4'd8,
    FRAME_SYNC_ACK = 4'd9,
    FRAME_NAK      = 4'd10
  } frame_type_t;

  // Response slot kinds
  localparam logic [3:0] SLOT_EMPTY = 4'd0;
  localparam logic [3:0] SLOT_READ_RESPONSE = 4'd1;
  localparam logic [3:0] SLOT_WRITE_COMPLETION = 4'd2;

  // Link states, as reported in STATUS
  typedef enum logic [2:0] {
    LINK_DOWN    = 3'd0,
    LINK_QUIESCE = 3'd1,
    LINK_RETRAIN = 3'd2,
    LINK_RESYNC  = 3'd3,
    LINK_REPLAY  = 3'd4,
    LINK_NORMAL  = 3'd5
  } link_state_t;

  // ERROR register bits
  localparam int ERROR_COUNT = 13;
  localparam int ERROR_CRC = 0;
  localparam int ERROR_PARITY = 1;
  localparam int ERROR_SEQUENCE = 2;
  localparam int ERROR_FRAMING = 3;
  localparam int ERROR_TAG = 4;
  localparam int ERROR_NAK = 5;
  localparam int ERROR_STATUS = 6;
  localparam int ERROR_TIMEOUT = 7;
  localparam int ERROR_TRAINED = 8;
  localparam int ERROR_READ_FAILED = 9;
  localparam int ERROR_WRITE_FAILED = 10;
  localparam int ERROR_PHY_RESET = 11;
  localparam int ERROR_RESTART = 12;

  // Command word, as issued on sch_cmd and carried in a command slot. Bit 1
  // of the opcode tells a write from a read, and the reserved bits are zero
  // in every slot sent.
  typedef struct packed {
    logic [ADDRESS_WIDTH-1:0] address;
    logic [TAG_WIDTH-1:0]     tag;
    logic [7:0]               opcode;
  } command_body_t;

  typedef struct packed {
    logic [1:0]    reserved;
    command_body_t body;
  } command_t;

  // Log word: the tag is the log address, so the word keeps the issue
  // sequence number instead
  typedef struct packed {
    logic [SEQUENCE_WIDTH-1:0] sequence_number;
    logic [7:0]                opcode;
    logic [ADDRESS_WIDTH-1:0]  address;
  } log_word_t;

  // Frame header with even parity over its 32 bits
  function automatic logic [31:0] frame_header(input frame_type_t frame_type, input logic [7:0] sequence_number);
    logic [30:0] fields;
    fields = {3'b000, 16'h0000, sequence_number, frame_type};
    return {^fields, fields};
  endfunction

  // CRC-32, polynomial 0x04C11DB7, bit 0 of the beat first, no reflection
  // and no output inversion. The serial register is linear, so a beat update
  // is an XOR of selected state and data bits, one mask per result bit over
  // {state, beat}, worked out here symbolically.
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] CRC_START = 32'hFFFFFFFF;

  typedef logic [31:0][BEAT_WIDTH+31:0] crc_matrix_t;
  typedef logic [31:0][31:0] crc_square_t;

  function automatic crc_matrix_t crc_beat_matrix();
    crc_matrix_t state;
    logic [BEAT_WIDTH+31:0] feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][BEAT_WIDTH+k] = 1'b1;
    end
    for (int i = 0; i < BEAT_WIDTH; i++) begin
      feedback = state[31];
      feedback[i] = !feedback[i];
      for (int k = 31; k > 0; k--) begin
        state[k] = CRC_POLYNOMIAL[k] ? state[k-1] ^ feedback : state[k-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  // The last beat is run through the full update with its top 32 bits zero,
  // which shifts the remainder 32 steps too far. Stepping the register back
  // 32 times with zero input undoes that, and needs far fewer gates than a
  // second, 224-bit update.
  function automatic crc_square_t crc_unshift_matrix();
    crc_square_t state;
    logic [31:0] feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][k] = 1'b1;
    end
    for (int i = 0; i < 32; i++) begin
      feedback = state[0];
      for (int k = 0; k < 31; k++) begin
        state[k] = CRC_POLYNOMIAL[k+1] ? state[k+1] ^ feedback : state[k+1];
      end
      state[31] = feedback;
    end
    return state;
  endfunction

  localparam crc_matrix_t CRC_BEAT = crc_beat_matrix();
  localparam crc_square_t CRC_UNSHIFT = crc_unshift_matrix();

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [BEAT_WIDTH-1:0] beat);
    logic [31:0] result;
    for (int k = 0; k < 32; k++) begin
      result[k] = ^({crc, beat} & CRC_BEAT[k]);
    end
    return result;
  endfunction

  // Frame CRC from the remainder after the last beat, top 32 bits zeroed
  function automatic logic [31:0] crc_finish(input logic [31:0] remainder);
    logic [31:0] result;
    for (int k = 0; k < 32; k++) begin
      result[k] = ^(remainder & CRC_UNSHIFT[k]);
    end
    return result;
  endfunction

endpackage
