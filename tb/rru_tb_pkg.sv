`timescale 1ns/1ps

package rru_tb_pkg;

  localparam int CELL_BITS = 296;
  localparam int FIFO_DEPTH = 16;
  localparam int MAX_CELLS = 256;
  localparam int LOCAL_SOURCES = 32;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h0008;
  localparam logic [15:0] REG_RESERVE = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_ERROR = 16'h0014;
  localparam logic [15:0] REG_DROP_CRC = 16'h0020;
  localparam logic [15:0] REG_DROP_SOURCE = 16'h0024;
  localparam logic [15:0] REG_DROP_FORMAT = 16'h0028;
  localparam logic [15:0] REG_DROP_LONG = 16'h002C;
  localparam logic [15:0] REG_DROP_NOSLOT = 16'h0030;
  localparam logic [15:0] REG_DROP_RESYNC = 16'h0034;
  localparam logic [15:0] REG_LOST = 16'h0038;
  localparam logic [15:0] REG_DROP_WINDOW = 16'h003C;
  localparam logic [15:0] REG_TIMEOUT_SKIP = 16'h0040;
  localparam logic [15:0] REG_PKT_OUT = 16'h0044;
  localparam logic [15:0] REG_CELL_OUT = 16'h0048;
  localparam logic [15:0] REG_CELL_IN = 16'h004C;
  // word 20, a counter from release 2.3 and unmapped before it, so it reads zero at rest in both
  localparam logic [15:0] REG_HOLD_FULL = 16'h0050;

  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_4000;
  localparam logic [31:0] RESERVE_RESET = 32'h0000_0100;

  // counter indices, in address order from DROP_CRC
  typedef enum int {
    C_CRC, C_SOURCE, C_FORMAT, C_LONG, C_NOSLOT, C_RESYNC, C_LOST, C_WINDOW, C_SKIP, C_PKT_OUT, C_CELL_OUT,
    C_CELL_IN, C_COUNT
  } counter_e;

  function automatic logic [15:0] counter_address(input int index);
    return 16'h0020 + 16'(4 * index);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      C_CRC: return "DROP_CRC";
      C_SOURCE: return "DROP_SOURCE";
      C_FORMAT: return "DROP_FORMAT";
      C_LONG: return "DROP_LONG";
      C_NOSLOT: return "DROP_NOSLOT";
      C_RESYNC: return "DROP_RESYNC";
      C_LOST: return "LOST";
      C_WINDOW: return "DROP_WINDOW";
      C_SKIP: return "TIMEOUT_SKIP";
      C_PKT_OUT: return "PKT_OUT";
      C_CELL_OUT: return "CELL_OUT";
      C_CELL_IN: return "CELL_IN";
      default: return "?";
    endcase
  endfunction

  // crc-8, polynomial 0x07, initial 0, msb first
  function automatic logic [7:0] crc8(input logic [31:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [39:0] make_header(input logic [6:0] source, input logic [15:0] sequence_number,
                                              input logic last, input logic [5:0] bytes);
    logic [31:0] fields;
    fields = {source, sequence_number, last, bytes, 2'b00};
    return {crc8(fields), fields};
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // payload words depend on the packet's salt and the cell index, so a stale cell never matches
  function automatic logic [255:0] make_payload(input int unsigned salt, input int index);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = mix32(salt * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'(w) * 32'hC2B2_AE3D);
    return data;
  endfunction

  function automatic logic [47:0] make_descriptor(input logic [6:0] source, input logic [15:0] sequence_number,
                                                  input int cells, input int last_bytes, input int plane);
    logic [13:0] length;
    length = 14'((cells - 1) * 32 + last_bytes);
    return {2'(plane), 9'(cells), length, sequence_number, source};
  endfunction

  // serial comparison of 16-bit sequence numbers
  function automatic bit seq_after(input logic [15:0] later, input logic [15:0] earlier);
    logic [15:0] distance;
    distance = later - earlier;
    return distance != 0 && distance < 16'h8000;
  endfunction

  typedef struct {
    int unsigned salt;
    logic [6:0] source;
    logic [15:0] sequence_number;
    int plane;
    int cells;
    int last_bytes;
    int sent;
    int beats;
    bit complete;
    bit may;
    bit must;
    bit optional;
    bit delivered;
    bit resolved;
    bit counted;
    realtime last_capture;
  } packet_t;

  // a probe build's hook on every credit return that the bench checks
  virtual class credit_listener;
    pure virtual function void returned(input int plane, input real sent, input real delay);
  endclass

  credit_listener credit_probe;

endpackage
