module rru_regs #(
  parameter int PLANES = 4
) (
  input  logic                                clk,
  input  logic                                reset,

  // access from the register port
  input  logic                                access,
  input  logic                                access_write,
  input  logic [13:0]                         access_word,
  input  logic [23:0]                         access_data,
  output logic [31:0]                         read_data,

  // configuration
  output logic [1:0]                          slice,
  output logic [23:0]                         timeout,
  output logic [10:0]                         reserve,
  output logic                                timeout_tick,

  // status and events
  input  logic                                ready,
  input  logic [10:0]                         free_slots,
  input  rru_pkg::plane_events_t [PLANES-1:0] plane_events,
  input  logic [PLANES-1:0]                   event_cell_in,
  input  logic [1:0]                          event_drop_window,
  input  logic                                event_timeout_skip,
  input  logic [PLANES-1:0]                   event_hold_full,
  input  logic                                event_pkt_out,
  input  logic                                event_cell_out,
  input  logic [PLANES-1:0]                   overrun
);

  localparam int COUNTERS = 13;
  localparam int FIRST_COUNTER = 8;
  localparam logic [31:0] ID = {16'h5252, 8'(PLANES + 2), 8'(PLANES)};

  logic        write;
  logic [31:0] read_value;
  logic        ready_copy;
  logic [10:0] free_copy;
  logic [23:0] tick_count;
  logic [23:0] tick_elapsed;
  logic        tick_wrap;

  logic [COUNTERS-1:0][PLANES-1:0] event_bits;
  logic [COUNTERS-1:0][2:0]        increment;
  logic [COUNTERS-1:0]             clear;
  logic [31:0]                     counter [COUNTERS];

  logic [PLANES-1:0]               error;
  logic [PLANES-1:0]               error_clear;

  function automatic logic [2:0] count_ones(input logic [PLANES-1:0] bits);
    count_ones = '0;
    for (int p = 0; p < PLANES; p++) begin
      count_ones = count_ones + 3'(bits[p]);
    end
  endfunction

  assign write = access && access_write;

  // configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slice <= '0;
      timeout <= 24'h00_4000;
      reserve <= 11'h100;
    end else if (write) begin
      if (access_word == 14'd1) begin
        slice <= access_data[1:0];
      end
      if (access_word == 14'd2) begin
        timeout <= access_data[23:0];
      end
      if (access_word == 14'd3) begin
        reserve <= access_data[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_copy <= ready;
    free_copy <= free_slots;
  end

  // counter events, in address order
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      event_bits[0][p] = plane_events[p].crc;
      event_bits[1][p] = plane_events[p].source;
      event_bits[2][p] = plane_events[p].format;
      event_bits[3][p] = plane_events[p].too_long;
      event_bits[4][p] = plane_events[p].no_slot;
      event_bits[5][p] = plane_events[p].resync;
      event_bits[6][p] = plane_events[p].lost;
    end
    event_bits[7] = PLANES'(event_drop_window);
    event_bits[8] = PLANES'(event_timeout_skip);
    event_bits[9] = PLANES'(event_pkt_out);
    event_bits[10] = PLANES'(event_cell_out);
    event_bits[11] = event_cell_in;
    event_bits[12] = event_hold_full;
  end

  // events and clears are registered together, so a clear and the events
  // of its cycle reach the counter at the same edge and the events count
  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
      clear <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= count_ones(event_bits[i]);
        clear[i] <= write && access_word == 14'(FIRST_COUNTER + i);
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (clear[i] ? 32'd0 : counter[i]) + 32'(increment[i]);
      end
    end
  end

  // plane overrun flags
  // an overrun in the cycle of a clear leaves its bit set
  assign error_clear = (write && access_word == 14'd5) ? access_data[PLANES-1:0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | overrun;
    end
  end

  // read
  always_comb begin
    read_value = '0;
    case (access_word)
      14'd0: read_value = ID;
      14'd1: read_value = {30'd0, slice};
      14'd2: read_value = {8'd0, timeout};
      14'd3: read_value = {21'd0, reserve};
      14'd4: read_value = {5'd0, free_copy, 15'd0, ready_copy};
      14'd5: read_value = 32'(error);
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_word == 14'(FIRST_COUNTER + i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= access_write ? 32'd0 : read_value;
    end
  end

  // timeout tick, one cycle in every TIMEOUT
  assign tick_elapsed = tick_count + 24'd1;
  assign tick_wrap = tick_elapsed >= timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      timeout_tick <= 1'b0;
    end else begin
      tick_count <= (timeout == '0 || tick_wrap) ? 24'd0 : tick_elapsed;
      timeout_tick <= timeout != '0 && tick_wrap;
    end
  end

endmodule
