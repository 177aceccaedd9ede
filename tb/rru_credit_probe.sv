// What kept each plane's head report from its grant, counted every core cycle and printed over the wait
// of each new per-plane worst credit of +credit_probe=N fab cycles or more. It only reads the design and
// draws nothing from the bench's random source, so the bench's figures match the build without it.
module rru_credit_probe #(
  parameter int PLANES = 2
) (
  input logic        clk,
  input logic        reset_n,
  input logic [10:0] free_slots,
  input logic [10:0] reserve
);

  localparam int KINDS = 16;
  localparam int DEPTH = 1024;
  localparam string KIND_NAME [KINDS] = '{"first", "second", "empty", "unwritten", "holding", "tie",
                                          "crowd_own", "crowd_other", "report_room", "store_room",
                                          "turn", "turn_after_pair", "queue_full", "reads_full",
                                          "decided", "read"};
  localparam int SHARED = 7;
  localparam string SHARED_NAME [SHARED] = '{"read_even", "write_even", "read_odd", "write_odd",
                                             "window_release", "straight_release", "jump"};

  int threshold = 0;
  real from_ns = 0.0;
  real to_ns = 0.0;

  // +probe_from_ns and +probe_to_ns print every cycle in between
  initial begin
    if (!$value$plusargs("credit_probe=%d", threshold))
      threshold = 0;
    if ($value$plusargs("probe_from_ns=%f", from_ns) && !$value$plusargs("probe_to_ns=%f", to_ns))
      to_ns = from_ns + 100.0;
  end

  // counts, with a ring of their running totals
  int worst [PLANES];
  int most [PLANES];
  longint count [PLANES][KINDS];
  longint ring [DEPTH][PLANES][KINDS];
  real ring_time [DEPTH];
  int level [DEPTH][PLANES][3];
  longint shared [SHARED];
  longint shared_ring [DEPTH][SHARED];
  int next = 0;
  longint cycles = 0;
  int free_least = 1 << 20;
  int free_reserve = 0;
  bit pair = 1'b0;

  // plane ingress state
  logic [PLANES-1:0] report_valid;
  logic [PLANES-1:0] report_room;
  logic [PLANES-1:0] unwritten;
  logic [PLANES-1:0] reads_full;
  logic [PLANES-1:0] decided;
  logic [PLANES-1:0] read;
  int reports [PLANES];
  int held [PLANES];
  int fifo [PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : gen_plane_state
    assign report_valid[p] = u_reorder.report_valid[p];
    assign report_room[p] = gen_plane[p].u_ingress.u_queue.report_room;
    assign unwritten[p] = gen_plane[p].u_ingress.u_queue.report_count != '0;
    assign reads_full[p] = gen_plane[p].u_ingress.u_fifo.read_count == 3'd4;
    assign decided[p] = gen_plane[p].u_ingress.u_fifo.read_done;
    assign read[p] = gen_plane[p].u_ingress.u_fifo.keep;
    assign reports[p] = int'(gen_plane[p].u_ingress.u_queue.report_count);
    assign held[p] = int'(gen_plane[p].u_ingress.u_fifo.read_count);
    assign fifo[p] = int'(5'(gen_plane[p].u_ingress.u_fifo.write_pointer
                             - gen_plane[p].u_ingress.u_fifo.read_pointer));
  end

  always @(posedge clk) begin
    int kind;
    logic [4:0] source;
    if (threshold > 0 && reset_n) begin
      for (int p = 0; p < PLANES; p++) begin
        source = u_reorder.report[p].source;
        if (u_reorder.first_grant[p])
          kind = 0;
        else if (u_reorder.second_grant[p])
          kind = 1;
        else if (!report_valid[p])
          kind = unwritten[p] ? 3 : 2;
        else if (u_reorder.holding)
          kind = 4;
        else if (u_reorder.blocked[p])
          kind = 5;
        else if (u_reorder.releasing && u_reorder.source_crowded[source])
          kind = u_reorder.jump_source == source ? 6 : 7;
        else if (!u_reorder.report_room)
          kind = 8;
        else if (u_reorder.plane_request[p])
          kind = pair ? 11 : 10;
        else
          kind = 9;
        count[p][kind]++;
        if ($realtime >= from_ns && $realtime <= to_ns)
          $display("PROBE %0.3f plane %0d %s source %0d seq %h kind %0d", $realtime, p, KIND_NAME[kind], source,
                   u_reorder.report[p].sequence_number, u_reorder.report[p].kind);
        if (!report_room[p])
          count[p][12]++;
        if (reads_full[p])
          count[p][13]++;
        if (decided[p])
          count[p][14]++;
        if (read[p])
          count[p][15]++;
        level[next][p] = '{reports[p], held[p], fifo[p]};
      end
      if ($realtime >= from_ns && $realtime <= to_ns)
        $display("PROBE %0.3f shared room %b fill %0d %0d read %b write %b held %0d room %b %b %b release %b jump %b to %0d",
                 $realtime, u_reorder.store_room, u_reorder.gen_bank[0].u_bank.fill,
                 u_reorder.gen_bank[1].u_bank.fill,
                 {u_reorder.gen_bank[1].u_bank.read, u_reorder.gen_bank[0].u_bank.read},
                 {u_reorder.gen_bank[1].u_bank.write, u_reorder.gen_bank[0].u_bank.write},
                 u_reorder.output_held, u_reorder.room, u_reorder.report_room,
                 u_reorder.report_room_two, u_reorder.s1_release, u_reorder.jump,
                 u_reorder.jump_source);
      pair = u_reorder.second_grant != '0;
      shared[0] += longint'(u_reorder.gen_bank[0].u_bank.read);
      shared[1] += longint'(u_reorder.gen_bank[0].u_bank.write);
      shared[2] += longint'(u_reorder.gen_bank[1].u_bank.read);
      shared[3] += longint'(u_reorder.gen_bank[1].u_bank.write);
      shared[4] += longint'(u_reorder.s1_release);
      shared[5] += longint'($countones(u_reorder.r_release));
      shared[6] += longint'(u_reorder.jump);
      shared_ring[next] = shared;
      if (int'(free_slots) < free_least) begin
        free_least = int'(free_slots);
        free_reserve = int'(reserve);
      end
      ring[next] = count;
      ring_time[next] = $realtime;
      next = (next + 1) % DEPTH;
      cycles++;
    end
  end

  // counts from the first core edge after the cell's capture edge to now
  function automatic void credit_returned(input int plane, input real sent, input real delay);
    int first;
    int last;
    int fab_cycles;
    string line;
    fab_cycles = int'(delay + 0.01);
    if (threshold > 0 && fab_cycles > most[plane])
      most[plane] = fab_cycles;
    if (threshold <= 0 || fab_cycles < threshold || fab_cycles <= worst[plane] || cycles < DEPTH)
      return;
    worst[plane] = fab_cycles;
    last = (next + DEPTH - 1) % DEPTH;
    first = last;
    while (first != next && ring_time[(first + DEPTH - 1) % DEPTH] > sent)
      first = (first + DEPTH - 1) % DEPTH;
    $display("PROBE %0t plane %0d credit %0d fab cycles, cell at %0.3f ns, %0d core cycles", $realtime, plane,
             fab_cycles, sent, (last - first + DEPTH) % DEPTH + 1);
    for (int q = 0; q < PLANES; q++) begin
      line = $sformatf("PROBE   plane %0d:", q);
      for (int k = 0; k < KINDS; k++)
        line = {line, $sformatf(" %s %0d", KIND_NAME[k], ring[last][q][k] - ring[(first + DEPTH - 1) % DEPTH][q][k])};
      $display("%s | at the cell: reports %0d, read registers %0d, fifo %0d", line, level[first][q][0],
               level[first][q][1], level[first][q][2]);
    end
    line = "PROBE   shared:";
    for (int k = 0; k < SHARED; k++)
      line = {line, $sformatf(" %s %0d", SHARED_NAME[k],
                              shared_ring[last][k] - shared_ring[(first + DEPTH - 1) % DEPTH][k])};
    $display("%s", line);
  endfunction

  // the bench calls this on every credit that it checks
  class listener extends rru_tb_pkg::credit_listener;
    virtual function void returned(input int plane, input real sent, input real delay);
      credit_returned(plane, sent, delay);
    endfunction
  endclass

  initial begin
    listener probe = new;
    rru_tb_pkg::credit_probe = probe;
  end

  final
    if (threshold > 0)
      for (int p = 0; p < PLANES; p++)
        $display("PROBE plane %0d worst credit %0d, fewest free slots %0d with RESERVE %0d", p, most[p],
                 free_least, free_reserve);

endmodule

bind rru rru_credit_probe #(
  .PLANES(PLANES)
) u_credit_probe (
  .clk       (core_clk),
  .reset_n   (core_rst_n),
  .free_slots(free_slots),
  .reserve   (reserve)
);
