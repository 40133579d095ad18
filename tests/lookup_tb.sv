// Unit testbench of a lane's header stages, measured cycle by cycle
`timescale 1ns / 1ps

module lookup_tb;
  import pau_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int LANE = 0;
  localparam int MAX_HEADERS = 16;
  localparam int WINDOW = 32;
  localparam int SETS = 2 ** SET_BITS;
  localparam logic [SET_BITS-1:0] RESPONSE_SET = SET_BITS'(SETS - 1);

  logic clk;
  logic rst_n = 1'b0;

  // Header queue
  logic                      head_valid;
  header_t                   head;
  logic [SET_BITS-1:0]       head_set;
  logic                      head_carry;
  logic                      head_pop;

  // H0 reads
  logic                      response_read = 1'b0;
  logic                      header_read;
  logic [SET_BITS-1:0]       read_set;
  logic [LOCAL_BITS-1:0]     read_index;
  logic [7:0]                read_segment;

  // H1 words
  logic [SET_BITS-1:0]       lookup_set;
  logic [LOCAL_BITS-1:0]     lookup_index;
  logic [KEY_BITS-1:0]       lookup_key;
  logic [1:0]                way_valid;
  logic [1:0]                way_match;
  logic                      overflow_free = 1'b1;
  logic [SEQ_BITS-1:0]       lookup_sequence;
  logic [33:0]               permission_word;
  logic [63:0]               decoder_word;

  // H2 writes
  logic [1:0]                free_way = 2'b00;
  logic [SET_BITS-1:0]       free_set = '0;
  logic [1:0]                write_back_way = 2'b00;
  logic [1:0]                response_write;
  logic [1:0]                insert_way;
  logic [1:0]                planned_way;
  logic                      insert_overflow;
  logic                      planned_overflow;
  logic [2:0]                insert_entry;
  logic [SET_BITS-1:0]       insert_set;
  tag_word_t                 insert_word;
  logic                      order_write;
  logic [LOCAL_BITS-1:0]     order_index;
  logic [SEQ_BITS-1:0]       order_sequence;

  // Line engine and status queue
  logic                      request_full = 1'b0;
  logic                      request_push;
  logic                      request_discard;
  logic                      request_write;
  logic [LINE_ADDR_BITS-1:0] request_addr;
  logic [ID_BITS-4:0]        request_id;
  logic [SRC_BITS-1:0]       request_src;
  logic [SEQ_BITS-1:0]       request_seq;
  logic [3:0]                request_lines;
  logic                      status_valid;
  status_cpl_t               status;
  logic                      ev_duplicate;
  logic                      ev_access_error;
  logic                      ev_parity_error;

  assign response_write = free_way | write_back_way;

  pau_lane_lookup #(
    .LANE (LANE)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .head_valid       (head_valid),
    .head             (head),
    .head_set         (head_set),
    .head_carry       (head_carry),
    .head_pop         (head_pop),
    .response_read    (response_read),
    .header_read      (header_read),
    .read_set         (read_set),
    .read_index       (read_index),
    .read_segment     (read_segment),
    .lookup_set       (lookup_set),
    .lookup_index     (lookup_index),
    .lookup_key       (lookup_key),
    .way_valid        (way_valid),
    .way_match        (way_match),
    .overflow_hit     (1'b0),
    .overflow_free    (overflow_free),
    .overflow_entry   (3'd0),
    .lookup_sequence  (lookup_sequence),
    .permission_word  (permission_word),
    .decoder_word     (decoder_word),
    .response_write   (response_write),
    .insert_way       (insert_way),
    .planned_way      (planned_way),
    .insert_overflow  (insert_overflow),
    .planned_overflow (planned_overflow),
    .insert_entry     (insert_entry),
    .insert_set       (insert_set),
    .insert_word      (insert_word),
    .order_write      (order_write),
    .order_index      (order_index),
    .order_sequence   (order_sequence),
    .request_full     (request_full),
    .request_push     (request_push),
    .request_discard  (request_discard),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_id       (request_id),
    .request_src      (request_src),
    .request_seq      (request_seq),
    .request_lines    (request_lines),
    .status_valid     (status_valid),
    .status_ready     (1'b1),
    .status           (status),
    .ev_duplicate     (ev_duplicate),
    .ev_access_error  (ev_access_error),
    .ev_parity_error  (ev_parity_error)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Headers of the running case
  header_t               headers [MAX_HEADERS];
  logic [SET_BITS-1:0]   header_set [MAX_HEADERS];
  logic                  header_carry [MAX_HEADERS];
  logic [KEY_BITS-1:0]   header_key [MAX_HEADERS];
  logic [LINE_ADDR_BITS-1:0] header_line_addr [MAX_HEADERS];
  int                    header_count = 0;

  // Header queue, every header of a case waiting from its first cycle
  int queue_count = 0;
  int queue_read;

  assign head_valid = queue_read < queue_count;
  assign head = headers[queue_read % MAX_HEADERS];
  assign head_set = header_set[queue_read % MAX_HEADERS];
  assign head_carry = header_carry[queue_read % MAX_HEADERS];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 0;
    end else if (head_pop) begin
      queue_read <= queue_read + 1;
    end
  end

  // Table contents
  function automatic logic [SEQ_BITS-1:0] first_sequence(input logic [LOCAL_BITS-1:0] index);
    return SEQ_BITS'(index * 37 + 11);
  endfunction

  function automatic logic [25:0] segment_base(input logic [7:0] segment);
    return 26'h0_1000 + 26'(segment) * 26'd3;
  endfunction

  function automatic logic [33:0] permission(input logic [LOCAL_BITS-1:0] index);
    logic [31:0] mask;
    mask = ~(32'd1 << (index % 32)) | 32'h0000_FFFF;
    return {1'b0, ^mask, mask};
  endfunction

  function automatic logic [63:0] decoder(input logic [7:0] segment);
    return {1'b1, 1'b1, segment[4:0], segment_base(segment), 24'hFF_FFFF, 7'd0};
  endfunction

  // Tag ways and order state as H1 sees them: every write up to the last edge, and the writes
  // of this cycle at H1's own set or source, as the bypass of the two writes gives them
  logic                  table_valid [SETS][2];
  logic [KEY_BITS-1:0]   table_key [SETS][2];
  logic [SEQ_BITS-1:0]   order_state [LOCAL_SOURCES];
  logic [SET_BITS-1:0]   words_set;
  logic [LOCAL_BITS-1:0] words_index;
  logic [7:0]            words_segment;
  logic                  preload = 1'b0;
  logic                  preload_way = 1'b0;
  logic [SET_BITS-1:0]   preload_set = '0;
  logic [KEY_BITS-1:0]   preload_key = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        table_valid[set][0] <= 1'b0;
        table_valid[set][1] <= 1'b0;
      end
      for (int index = 0; index < LOCAL_SOURCES; index++) begin
        order_state[index] <= first_sequence(LOCAL_BITS'(index));
      end
    end else begin
      if (header_read) begin
        words_set <= read_set;
        words_index <= read_index;
        words_segment <= read_segment;
      end else if (response_read) begin
        words_set <= RESPONSE_SET;
      end
      for (int way = 0; way < 2; way++) begin
        if (insert_way[way]) begin
          table_valid[insert_set][way] <= 1'b1;
          table_key[insert_set][way] <= insert_word.key;
        end
        if (free_way[way]) begin
          table_valid[free_set][way] <= 1'b0;
        end
      end
      if (preload) begin
        table_valid[preload_set][preload_way] <= 1'b1;
        table_key[preload_set][preload_way] <= preload_key;
      end
      if (order_write) begin
        order_state[order_index] <= order_sequence;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (planned_way[way] && insert_set == lookup_set) begin
        way_valid[way] = 1'b1;
        way_match[way] = insert_word.key == lookup_key;
      end else if (free_way[way] && free_set == lookup_set) begin
        way_valid[way] = 1'b0;
        way_match[way] = 1'b0;
      end else begin
        way_valid[way] = table_valid[words_set][way];
        way_match[way] = table_key[words_set][way] == lookup_key;
      end
    end
  end

  assign lookup_sequence = order_write && order_index == lookup_index ? order_sequence : order_state[words_index];
  assign permission_word = permission(words_index);
  assign decoder_word = decoder(words_segment);

  // Headers of one case: sources of this lane, one set, source and segment each
  task automatic build_headers(input int number, input int count);
    int src;
    logic [6:0] tag_high;
    logic [SET_BITS-1:0] target;
    logic [37:0] offset;
    logic [3:0] lines;

    header_count = count;
    src = 64 + 300 * number;
    for (int h = 0; h < count; h++) begin
      while (steer_lane(SRC_BITS'(src)) != LANE_BITS'(LANE)) begin
        src++;
      end
      target = SET_BITS'(number * 23 + h * 9 + 5);
      tag_high = 7'(h * 3 + 1);
      lines = 4'((h % 4) + 1);
      offset = {18'(h + 2), 6'd0, 14'(h * 64)};
      if (h % 3 == 1) begin
        offset[13:0] = 14'h3FFD;
      end

      headers[h].write = h % 2 == 1;
      headers[h].bad = 1'b0;
      headers[h].src = SRC_BITS'(src);
      headers[h].index = steer_index(SRC_BITS'(src));
      headers[h].addr = {8'(8'h20 + h), offset};
      headers[h].len = lines;
      headers[h].tag = {tag_high, target ^ key_set({SRC_BITS'(src), tag_high, 7'd0})};
      header_key[h] = {headers[h].src, headers[h].tag};
      header_set[h] = key_set(header_key[h]);
      header_carry[h] = 32'(offset[13:0]) + 32'(lines) - 32'd1 >= 32'h4000;
      header_line_addr[h] = {segment_base(headers[h].addr[51:44]), 14'd0} + LINE_ADDR_BITS'(offset);
      src++;
    end
  endtask

  // Records of the running case, in cycles from the one in which the headers are first at the queue head
  int cycle;
  int start = 0;
  bit recording = 1'b0;
  string case_name = "";
  int case_number = 0;
  int expected_way [MAX_HEADERS];
  int pop_cycle [MAX_HEADERS];
  int push_cycle [MAX_HEADERS];
  int read_owner [WINDOW];
  int failures = 0;

  function automatic void miss(string message);
    failures++;
    $error("%s: %s", case_name, message);
  endfunction

  function automatic int owner_of_read();
    for (int h = 0; h < header_count; h++) begin
      if (read_set == header_set[h] && read_index == headers[h].index && read_segment == headers[h].addr[51:44]) begin
        return h;
      end
    end
    return -2;
  endfunction

  function automatic string read_name(int owner);
    if (owner == -1) begin
      return "nothing";
    end else if (owner == -2) begin
      return "no header's set";
    end
    return $sformatf("the set of header %0d", owner);
  endfunction

  // Line engine side, checked at the edge that takes the request
  task automatic check_push(input int t);
    int h;
    logic [SEQ_BITS-1:0] expected_sequence;

    h = -1;
    for (int candidate = 0; candidate < header_count; candidate++) begin
      if (request_src == headers[candidate].src) begin
        h = candidate;
      end
    end
    if (h < 0) begin
      miss($sformatf("cycle %0d: request of unknown source 0x%03h", t, request_src));
      return;
    end
    if (push_cycle[h] >= 0) begin
      miss($sformatf("header %0d entered the line engine twice, in cycles %0d and %0d", h, push_cycle[h], t));
    end
    push_cycle[h] = t;

    expected_sequence = first_sequence(headers[h].index);
    if (request_discard !== 1'b0 || request_write !== headers[h].write || request_addr !== header_line_addr[h]
        || request_id !== {LANE_BITS'(LANE), header_set[h], 1'(expected_way[h])}
        || request_seq !== expected_sequence || request_lines !== headers[h].len) begin
      miss($sformatf("header %0d: request write %b discard %b addr 0x%010h id 0x%03h seq %0d lines %0d, expected write %b addr 0x%010h id 0x%03h seq %0d lines %0d",
                     h, request_write, request_discard, request_addr, request_id, request_seq, request_lines,
                     headers[h].write, header_line_addr[h], {LANE_BITS'(LANE), header_set[h], 1'(expected_way[h])},
                     expected_sequence, headers[h].len));
    end
    if (insert_way !== 2'(1 << expected_way[h]) || insert_set !== header_set[h] || insert_word.valid !== 1'b1
        || insert_word.key !== header_key[h] || insert_word.write !== headers[h].write
        || insert_word.remaining !== headers[h].len) begin
      miss($sformatf("header %0d: insert way %b set %0d key 0x%07h, expected way %0d set %0d key 0x%07h",
                     h, insert_way, insert_set, insert_word.key, expected_way[h], header_set[h], header_key[h]));
    end
    if (order_write !== 1'b1 || order_index !== headers[h].index
        || order_sequence !== expected_sequence + SEQ_BITS'(headers[h].len)) begin
      miss($sformatf("header %0d: order write %b index %0d sequence %0d, expected index %0d sequence %0d",
                     h, order_write, order_index, order_sequence, headers[h].index,
                     expected_sequence + SEQ_BITS'(headers[h].len)));
    end
  endtask

  task automatic monitor(input int t);
    if (recording && rst_n && t < WINDOW) begin
      read_owner[t] = header_read ? owner_of_read() : -1;
      if (head_pop) begin
        if (!head_valid) begin
          miss($sformatf("cycle %0d: pop of an empty queue", t));
        end else begin
          pop_cycle[queue_read] = t;
        end
      end
      if (request_push) begin
        check_push(t);
      end else if (insert_way !== 2'b00 || order_write !== 1'b0) begin
        miss($sformatf("cycle %0d: table write without a request (insert way %b, order write %b)", t, insert_way,
                       order_write));
      end
      if (insert_overflow !== 1'b0 || status_valid !== 1'b0 || ev_duplicate !== 1'b0 || ev_access_error !== 1'b0
          || ev_parity_error !== 1'b0) begin
        miss($sformatf("cycle %0d: overflow insert %b, status %b (0x%08h), events %b%b%b where every header passes", t,
                       insert_overflow, status_valid, status, ev_duplicate, ev_access_error, ev_parity_error));
      end
      if (planned_overflow !== 1'b0 || (insert_way !== 2'b00 && (insert_entry !== 3'd0 || insert_word.error !== 1'b0))) begin
        miss($sformatf("cycle %0d: planned overflow %b, entry %0d, error %b on an insert into a way", t,
                       planned_overflow, insert_entry, insert_word.error));
      end
    end
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      monitor(cycle - start);
      cycle = cycle + 1;
    end
  end

  // One case. The headers wait at the queue head from cycle 0. The way of the full set's
  // header is freed in cycle free_at, an H2 stall lasts from stall_from for stall_length
  // cycles (by a full line queue, or by a write-back on way 0's port), and the response path
  // reads the ways in cycle response_at.
  task automatic run_case(input string name, input int count, input int full_header, input int free_at,
                          input int stall_from, input int stall_length, input bit collision,
                          input int response_at, input int expected_pop[], input int expected_push[],
                          input int expected_read[]);
    string pops;

    case_name = name;

    // Reset, which also empties the tables
    @(negedge clk);
    rst_n = 1'b0;
    queue_count = 0;
    overflow_free = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    case_number++;
    build_headers(case_number, count);
    for (int h = 0; h < count; h++) begin
      expected_way[h] = 0;
      pop_cycle[h] = -1;
      push_cycle[h] = -1;
    end
    for (int t = 0; t < WINDOW; t++) begin
      read_owner[t] = -1;
    end

    // Both ways of the waiting header's set taken by other keys of its source, no overflow entry free
    if (full_header >= 0) begin
      for (int way = 0; way < 2; way++) begin
        @(negedge clk);
        preload = 1'b1;
        preload_way = 1'(way);
        preload_set = header_set[full_header];
        preload_key = header_key[full_header] ^ (way == 0 ? 26'h0081 : 26'h0102);
      end
      @(negedge clk);
      preload = 1'b0;
      overflow_free = 1'b0;
      expected_way[full_header] = 1;
    end

    @(negedge clk);
    queue_count = count;
    start = cycle;
    recording = 1'b1;
    for (int t = 0; t < WINDOW; t++) begin
      request_full = !collision && t >= stall_from && t < stall_from + stall_length;
      write_back_way[0] = collision && t >= stall_from && t < stall_from + stall_length;
      response_read = t == response_at;
      free_way[1] = full_header >= 0 && t == free_at;
      free_set = full_header >= 0 ? header_set[full_header] : '0;
      @(negedge clk);
    end
    recording = 1'b0;
    request_full = 1'b0;
    write_back_way = 2'b00;
    response_read = 1'b0;
    free_way = 2'b00;

    // Compare
    for (int h = 0; h < count; h++) begin
      if (pop_cycle[h] != expected_pop[h]) begin
        miss($sformatf("header %0d left the queue head in cycle %0d, expected cycle %0d", h, pop_cycle[h],
                       expected_pop[h]));
      end
      if (push_cycle[h] != expected_push[h]) begin
        miss($sformatf("header %0d entered the line engine in cycle %0d, expected cycle %0d", h, push_cycle[h],
                       expected_push[h]));
      end
    end
    for (int t = 0; t < WINDOW; t++) begin
      if (read_owner[t] != (t < expected_read.size() ? expected_read[t] : -1)) begin
        miss($sformatf("cycle %0d: H0 read %s, expected %s", t, read_name(read_owner[t]),
                       read_name(t < expected_read.size() ? expected_read[t] : -1)));
      end
    end
    pops = "";
    for (int h = 0; h < count; h++) begin
      pops = $sformatf("%s %0d", pops, pop_cycle[h]);
    end
    $display("%s: headers left the queue head in cycles%s", name, pops);
  endtask

  initial begin
    // Headers waiting, no stall: H0 reads the queue head every cycle, so a header leaves the
    // head each cycle and reaches the line engine two cycles later (H1, then H2).
    run_case("streaming", 8, -1, -1, -1, 0, 1'b0, -1,
             '{0, 1, 2, 3, 4, 5, 6, 7},
             '{2, 3, 4, 5, 6, 7, 8, 9},
             '{0, 1, 2, 3, 4, 5, 6, 7});

    // One-cycle H2 stall in cycle 4, header 2 in H2 and header 3 in H1. The read select is set
    // a cycle ahead from the H2 stall, so cycle 4 still reads the queue head (thrown away),
    // cycle 5 re-reads for header 3, which moves on in cycle 6: the stall costs one more cycle.
    run_case("line queue stall of one cycle", 8, -1, -1, 4, 1, 1'b0, -1,
             '{0, 1, 2, 3, 6, 7, 8, 9},
             '{2, 3, 5, 7, 8, 9, 10, 11},
             '{0, 1, 2, 3, 4, 3, 4, 5, 6, 7});

    // The same stall from a write-back on the port of the way that H2 inserts into
    run_case("write port collision", 8, -1, -1, 4, 1, 1'b1, -1,
             '{0, 1, 2, 3, 6, 7, 8, 9},
             '{2, 3, 5, 7, 8, 9, 10, 11},
             '{0, 1, 2, 3, 4, 3, 4, 5, 6, 7});

    // H2 stalls in cycles 4 to 6. Header 3 re-reads in cycles 5 and 6 and moves on in cycle 7,
    // the first cycle without a stall. That cycle still reads for H1, as the select follows
    // cycle 6's stall, so header 4 moves up on a read that is not its own and re-reads in
    // cycle 8 before it moves on in cycle 9.
    run_case("line queue stall of three cycles", 8, -1, -1, 4, 3, 1'b0, -1,
             '{0, 1, 2, 3, 7, 9, 10, 11},
             '{2, 3, 7, 8, 10, 11, 12, 13},
             '{0, 1, 2, 3, 4, 3, 3, 3, 4, 5, 6, 7});

    // The response path reads the ways in cycle 3, so H0 reads nothing. Header 3 enters H1 in
    // that cycle without its words, re-reads in cycle 4 and moves on in cycle 5.
    run_case("response read", 8, -1, -1, -1, 0, 1'b0, 3,
             '{0, 1, 2, 3, 5, 6, 7, 8},
             '{2, 3, 4, 6, 7, 8, 9, 10},
             '{0, 1, 2, -1, 3, 4, 5, 6, 7});

    // Header 2 finds its set full in cycle 3. That cycle reads for the queue head (thrown
    // away), and from cycle 4 on H0 reads header 2's set in every cycle while header 3 waits
    // behind it. Way 1 is freed in cycle 9 and header 2 takes it in that cycle. The room is
    // found in the tag cycle, too late to turn H0 back to the queue head, so cycle 9 reads for
    // header 2 once more and header 3, which moves up then, re-reads in cycle 10.
    run_case("full set", 6, 2, 9, -1, 0, 1'b0, -1,
             '{0, 1, 2, 9, 11, 12},
             '{2, 3, 10, 12, 13, 14},
             '{0, 1, 2, 3, 2, 2, 2, 2, 2, 2, 3, 4, 5});

    // Header 3's set is full, and it reaches H1 in cycle 4, in which H2 stalls on the line queue.
    // Its words of cycle 3 show the full set, but H1 holds for the stall and decides only on the
    // read of the previous cycle, so we expect the wait to start with its decision in cycle 6 on
    // the re-read of cycle 5. As in any first cycle of the wait, cycle 6 reads for the queue head.
    // From cycle 7 H1 re-reads its set until way 1 is freed in cycle 9, as in the case above.
    run_case("full set seen in a line queue stall", 8, 3, 9, 4, 1, 1'b0, -1,
             '{0, 1, 2, 3, 9, 11, 12, 13},
             '{2, 3, 5, 10, 12, 13, 14, 15},
             '{0, 1, 2, 3, 4, 3, 4, 3, 3, 3, 4, 5, 6, 7});

    // The same, with way 1 freed in cycle 6. H1's first decision after the stall finds room, so
    // the cycles are those of the plain one-cycle stall and header 4, read in cycle 6 for the
    // queue head, moves on in cycle 7.
    run_case("full set freed after a line queue stall", 8, 3, 6, 4, 1, 1'b0, -1,
             '{0, 1, 2, 3, 6, 7, 8, 9},
             '{2, 3, 5, 7, 8, 9, 10, 11},
             '{0, 1, 2, 3, 4, 3, 4, 5, 6, 7});

    // Header 3's set is full and H2 stalls on a write port collision in cycles 4 and 5. The
    // response path reads in cycle 5, so the re-read of header 3 waits for cycle 6. H1 decides on
    // it in cycle 7 and finds the set full, and the select follows cycle 6, which had no stall, so
    // cycle 7 reads for the queue head. Way 1 is freed in cycle 10.
    run_case("full set seen in a collision with a response read", 8, 3, 10, 4, 2, 1'b1, 5,
             '{0, 1, 2, 3, 10, 12, 13, 14},
             '{2, 3, 6, 11, 13, 14, 15, 16},
             '{0, 1, 2, 3, 4, -1, 3, 4, 3, 3, 3, 4, 5, 6, 7});

    if (failures != 0) begin
      $fatal(1, "LOOKUP FAIL: %0d misses", failures);
    end
    $display("LOOKUP PASS");
    $finish;
  end

endmodule
