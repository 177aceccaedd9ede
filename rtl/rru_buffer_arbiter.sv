module rru_buffer_arbiter #(
  parameter int PLANES = 4,
  parameter int BANKS = PLANES + 2
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [PLANES-1:0][3:0]        queue_valid,
  input  logic [PLANES-1:0][3:0][2:0]   queue_bank,

  output logic [PLANES-1:0]             grant,
  output logic [PLANES-1:0][1:0]        grant_entry,
  output logic [PLANES-1:0][BANKS-1:0]  grant_bank,
  output logic [BANKS-1:0][PLANES-1:0]  bank_writer
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int PLANE_BITS = PLANES > 1 ? $clog2(PLANES) : 1;

  logic [PLANES-1:0][3:0][BANKS-1:0] entry_bank;
  logic [BANKS-1:0][PLANES-1:0]      request;
  logic [BANKS-1:0][PLANES-1:0]      bank_pick;
  logic [PLANES-1:0][3:0]            hit;
  logic [PLANES-1:0]                 grant_next;
  logic [PLANES-1:0][1:0]            entry_next;
  logic [PLANES-1:0][BANKS-1:0]      bank_next;
  logic [1:0]                        entry_first;
  logic [PLANE_BITS-1:0]             plane_first;

  // requests, without the entry granted last cycle
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          entry_bank[p][e][b] = queue_valid[p][e] && queue_bank[p][e] == 3'(b)
                                && !(grant[p] && grant_entry[p] == 2'(e));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        request[b][p] = |{entry_bank[p][3][b], entry_bank[p][2][b],
                          entry_bank[p][1][b], entry_bank[p][0][b]};
      end
    end
  end

  // each bank picks a plane, starting from a different plane per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_pick[b] = '0;
      for (int k = PLANES - 1; k >= 0; k--) begin
        if (request[b][(int'(plane_first) + b + k) % PLANES]) begin
          bank_pick[b] = '0;
          bank_pick[b][(int'(plane_first) + b + k) % PLANES] = 1'b1;
        end
      end
    end
  end

  // each plane takes one of the banks that picked it
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int e = 0; e < 4; e++) begin
        hit[p][e] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          hit[p][e] |= entry_bank[p][e][b] & bank_pick[b][p];
        end
      end
      grant_next[p] = |hit[p];
      entry_next[p] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (hit[p][(int'(entry_first) + k) % 4]) begin
          entry_next[p] = 2'(int'(entry_first) + k);
        end
      end
      bank_next[p] = entry_bank[p][entry_next[p]] & {BANKS{grant_next[p]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      bank_writer <= '0;
      grant_bank <= '0;
      plane_first <= '0;
      entry_first <= '0;
    end else begin
      grant <= grant_next;
      grant_bank <= bank_next;
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PLANES; p++) begin
          bank_writer[b][p] <= bank_next[p][b];
        end
      end
      plane_first <= plane_first == PLANE_BITS'(PLANES - 1) ? '0 : plane_first + 1'b1;
      entry_first <= entry_first + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    grant_entry <= entry_next;
  end

  // one grant per bank and per plane
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0(bank_writer[b]));
  end

endmodule
