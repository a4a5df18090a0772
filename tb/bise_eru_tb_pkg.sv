// Frame layout, CRC-32 and shared helpers for the Bise-ERU testbench
package bise_eru_tb_pkg;

  typedef logic [767:0] frame_t;

  // Frame types
  localparam logic [3:0] TYPE_READ     = 4'd1;
  localparam logic [3:0] TYPE_WRITE    = 4'd2;
  localparam logic [3:0] TYPE_SYNC     = 4'd3;
  localparam logic [3:0] TYPE_RESP     = 4'd8;
  localparam logic [3:0] TYPE_SYNC_ACK = 4'd9;
  localparam logic [3:0] TYPE_NAK      = 4'd10;

  // Response slot kinds
  localparam logic [3:0] KIND_EMPTY = 4'd0;
  localparam logic [3:0] KIND_READ  = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;

  // DIMM credits
  localparam int COMMAND_CREDITS = 255;
  localparam int WRITE_CREDITS   = 128;

  // Register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONFIG       = 8'h04;
  localparam logic [7:0] REG_CONTROL      = 8'h08;
  localparam logic [7:0] REG_STATUS       = 8'h0C;
  localparam logic [7:0] REG_ERROR        = 8'h10;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h14;
  localparam logic [7:0] REG_RECOVERIES   = 8'h18;
  localparam logic [7:0] REG_TIMEOUT      = 8'h1C;
  localparam logic [7:0] REG_FAILED_WRITE = 8'h20;
  localparam logic [7:0] REG_CREDITS      = 8'h24;

  localparam logic [31:0] BLOCK_ID = 32'hB15E_0102;

  // CONTROL fields
  localparam logic [31:0] CONTROL_RETRAIN   = 32'h1;
  localparam logic [31:0] CONTROL_INJECT_TX = 32'h2;
  localparam logic [31:0] CONTROL_INJECT_RX = 32'h4;

  // ERROR bits
  localparam int ERR_CRC          = 0;
  localparam int ERR_PARITY       = 1;
  localparam int ERR_SEQUENCE     = 2;
  localparam int ERR_FRAMING      = 3;
  localparam int ERR_TAG          = 4;
  localparam int ERR_NAK          = 5;
  localparam int ERR_STATUS       = 6;
  localparam int ERR_TIMEOUT      = 7;
  localparam int ERR_TRAINED      = 8;
  localparam int ERR_READ_FAILED  = 9;
  localparam int ERR_WRITE_FAILED = 10;
  localparam int ERR_PHY_RESET    = 11;
  localparam int ERR_RESTART      = 12;

  // Sequencer states in STATUS
  localparam int STATE_DOWN    = 0;
  localparam int STATE_QUIESCE = 1;
  localparam int STATE_RETRAIN = 2;
  localparam int STATE_RESYNC  = 3;
  localparam int STATE_REPLAY  = 4;
  localparam int STATE_NORMAL  = 5;

  // Upstream frame faults the DIMM model can plant
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_PARITY,
    FAULT_SEQUENCE,
    FAULT_NO_START,
    FAULT_LATE_START,
    FAULT_TYPE_SYNC_ACK,
    FAULT_TYPE_UNKNOWN,
    FAULT_DUPLICATE_READ,
    FAULT_DUPLICATE_WRITE,
    FAULT_STATUS
  } fault_t;

  // Frame trace on the console, +trace
  bit trace = 0;

  // Check failures of the whole bench
  int failures = 0;
  int failure_limit = 30;
  string first_failure = "";

  int distinct_failures = 0;
  bit failure_seen [string];

  // Repeats of one message are counted but printed once
  function automatic void fail(input string message);
    if (failures == 0) first_failure = message;
    failures++;
    if (!failure_seen.exists(message)) begin
      failure_seen[message] = 1;
      distinct_failures++;
      if (distinct_failures <= failure_limit) $display("CHECK FAILED at %0t ps: %s", $time, message);
    end
  endfunction


  // Control port requests, served one at a time by the AXI master. A module task is copied into every
  // caller when the bench is built, so this class keeps the many register checks small.
  class control_port;
    static bit          request = 0;
    static bit          write_on = 0;
    static bit          read_on = 0;
    static logic [7:0]  write_address = '0;
    static logic [7:0]  read_address = '0;
    static logic [31:0] write_data = '0;
    static logic [3:0]  write_strobe = '0;
    static logic [31:0] read_data = '0;
    static int          served = 0;

    static task access(input bit do_write, input logic [7:0] waddress, input logic [31:0] wdata,
                       input logic [3:0] strobe, input bit do_read, input logic [7:0] raddress,
                       output logic [31:0] rdata);
      int ticket;
      wait (!request);
      write_on = do_write;
      read_on = do_read;
      write_address = waddress;
      read_address = raddress;
      write_data = wdata;
      write_strobe = strobe;
      ticket = served;
      request = 1;
      wait (served != ticket);
      rdata = read_data;
    endtask

    static task read(input logic [7:0] address, output logic [31:0] data);
      access(0, '0, '0, '0, 1, address, data);
    endtask

    static task write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] unused;
      access(1, address, data, strobe, 0, '0, unused);
    endtask

    static task expect_value(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    endtask

    // ERROR holds every bit of must and nothing outside must and may, and clears by W1C
    static task check_errors(input logic [31:0] must, input logic [31:0] may, input string what);
      logic [31:0] value;
      read(8'h10, value);
      if ((value & must) != must)
        fail($sformatf("%s: ERROR is %h, missing bits %h", what, value, must & ~value));
      if ((value & ~(must | may)) != 0)
        fail($sformatf("%s: ERROR is %h, unexpected bits %h", what, value, value & ~(must | may)));
      write(8'h10, value, 4'hF);
      expect_value(8'h10, 32'h0, 32'hFFFF_FFFF, {what, ", ERROR after clearing"});
    endtask

    static task recoveries(output int count);
      logic [31:0] value;
      read(8'h18, value);
      count = int'(value[15:0]);
    endtask

    static task expect_recoveries(input int prior, input int added, input string what);
      int count;
      recoveries(count);
      if (count != prior + added)
        fail($sformatf("%s: RECOVERIES went from %0d to %0d, expected %0d more", what, prior, count, added));
    endtask
  endclass

  // CRC-32, polynomial 0x04C11DB7, all-ones start, F[0] first, no output inversion
  function automatic logic [31:0] frame_crc(input frame_t frame);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 736; i++) begin
      feedback = crc[31] ^ frame[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  // Parity and CRC over a frame whose other fields are set
  function automatic frame_t seal(input frame_t frame);
    frame_t sealed;
    sealed = frame;
    sealed[31] = ^sealed[30:0];
    sealed[767:736] = frame_crc(sealed);
    return sealed;
  endfunction

  function automatic logic [3:0] frame_type(input frame_t frame);
    return frame[3:0];
  endfunction

  function automatic logic [7:0] frame_sequence(input frame_t frame);
    return frame[11:4];
  endfunction

  function automatic logic [63:0] frame_slot(input frame_t frame, input int slot);
    return frame[32 + 64 * slot +: 64];
  endfunction

  function automatic logic [511:0] frame_data(input frame_t frame);
    return frame[735:224];
  endfunction

  // Command word fields
  function automatic logic command_is_write(input logic [63:0] command);
    return command[1];
  endfunction

  function automatic logic [7:0] command_tag(input logic [63:0] command);
    return command[15:8];
  endfunction

  function automatic logic [45:0] command_line(input logic [63:0] command);
    return command[61:16];
  endfunction

  function automatic logic [63:0] make_command(input logic write, input logic [3:0] attributes,
                                               input logic [7:0] tag, input logic [45:0] line);
    return {2'b00, line, tag, attributes, write ? 4'd2 : 4'd1};
  endfunction

  function automatic logic [63:0] response_slot(input logic [3:0] kind, input logic [3:0] status,
                                                input logic [7:0] tag);
    return {48'h0, tag, status, kind};
  endfunction

  // Byte mask merge, as the DIMM applies a write
  function automatic logic [511:0] merge_bytes(input logic [511:0] old_data, input logic [511:0] new_data,
                                               input logic [63:0] mask);
    logic [511:0] result;
    result = old_data;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) result[8 * i +: 8] = new_data[8 * i +: 8];
    end
    return result;
  endfunction

  // Contents of a line never written, shared by the DIMM and the reference model
  function automatic logic [511:0] line_initial(input logic [45:0] line);
    logic [511:0] data;
    logic [63:0] word;
    word = {18'h2A5A5, line} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 8; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 7);
      word = word ^ (word << 17);
      data[64 * i +: 64] = word;
    end
    return data;
  endfunction

endpackage
