// Deliberately broken copy of the lane lookup for its unit testbench: the full-set stall register reads as 1
// Header stages H0 to H2 of a lane. H0 reads every table of the header at once, H1
// decides duplicate, access error or insert on the words read at the previous edge
// plus the bypass, and H2 writes the tag entry and order state and hands the request
// to the line engine or a status completion out. H1 stays and reads again while it
// cannot move, and the response path has the tag read ports first. Whether H0 reads
// for H1 or for the queue head is decided a cycle ahead and held in a register.
module pau_lane_lookup
  import pau_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Header queue
  input  logic                      head_valid,
  input  header_t                   head,
  input  logic [SET_BITS-1:0]       head_set,
  input  logic                      head_carry,
  output logic                      head_pop,

  // H0 table reads
  input  logic                      response_read,
  output logic                      header_read,
  output logic [SET_BITS-1:0]       read_set,
  output logic [LOCAL_BITS-1:0]     read_index,
  output logic [7:0]                read_segment,

  // H1 words
  output logic [SET_BITS-1:0]       lookup_set,
  output logic [LOCAL_BITS-1:0]     lookup_index,
  output logic [KEY_BITS-1:0]       lookup_key,
  input  logic [1:0]                way_valid,
  input  logic [1:0]                way_match,
  input  logic                      overflow_hit,
  input  logic                      overflow_free,
  input  logic [2:0]                overflow_entry,
  input  logic [SEQ_BITS-1:0]       lookup_sequence,
  input  logic [33:0]               permission_word,
  input  logic [63:0]               decoder_word,

  // H2 writes
  input  logic [1:0]                response_write,
  output logic [1:0]                insert_way,
  output logic [1:0]                planned_way,
  output logic                      insert_overflow,
  output logic                      planned_overflow,
  output logic [2:0]                insert_entry,
  output logic [SET_BITS-1:0]       insert_set,
  output tag_word_t                 insert_word,
  output logic                      order_write,
  output logic [LOCAL_BITS-1:0]     order_index,
  output logic [SEQ_BITS-1:0]       order_sequence,

  // Line engine
  input  logic                      request_full,
  output logic                      request_push,
  output logic                      request_discard,
  output logic                      request_write,
  output logic [LINE_ADDR_BITS-1:0] request_addr,
  output logic [ID_BITS-4:0]        request_id,
  output logic [SRC_BITS-1:0]       request_src,
  output logic [SEQ_BITS-1:0]       request_seq,
  output logic [3:0]                request_lines,

  // Status completions
  output logic                      status_valid,
  input  logic                      status_ready,
  output status_cpl_t               status,

  output logic                      ev_duplicate,
  output logic                      ev_access_error,
  output logic                      ev_parity_error
);

  // H1 state
  logic                    h1_valid;
  logic                    h1_fresh;
  logic                    h1_full_stall;
  logic                    read_h1;
  logic                    h1_valid_next;
  logic                    h1_fresh_next;
  logic                    h1_full_stall_next;
  logic                    h1_write;
  logic                    h1_bad;
  logic [KEY_BITS-1:0]     h1_key;
  logic [SET_BITS-1:0]     h1_set;
  logic [LOCAL_BITS-1:0]   h1_index;
  logic [7:0]              h1_segment;
  logic [37:0]             h1_offset;
  logic [3:0]              h1_lines;
  logic                    h1_carry;
  logic [24:0]             h1_mib;
  logic [24:0]             h1_next_mib;
  logic [24:0]             h1_last_mib;

  // H2 state
  logic                    h2_valid;
  logic                    h2_duplicate;
  logic                    h2_reject;
  logic                    h2_parity;
  logic                    h2_insert;
  logic                    h2_check_ok;
  logic                    h2_entry_ok;
  logic                    h2_domain_ok;
  logic                    h2_limit_ok;
  logic                    h2_parity_ok;
  logic                    h2_overflow;
  logic                    h2_way;
  logic [2:0]              h2_entry;
  logic                    h2_write;
  logic [KEY_BITS-1:0]     h2_key;
  logic [SET_BITS-1:0]     h2_set;
  logic [LOCAL_BITS-1:0]   h2_index;
  logic [3:0]              h2_lines;
  logic [SEQ_BITS-1:0]     h2_sequence;
  logic [37:0]             h2_offset;
  logic [25:0]             h2_base;

  logic [KEY_BITS-1:0]     head_key;
  logic                    header_want;
  logic                    h1_go;
  logic                    h1_take;
  logic [1:0]              hit_way;
  logic                    hit;
  logic                    full;
  logic                    room;
  logic                    parity_ok;
  logic                    entry_ok;
  logic                    domain_ok;
  logic                    limit_ok;
  logic [31:0]             mask;
  logic                    status_full;
  logic                    need_line;
  logic                    need_status;
  logic                    collision;
  logic                    h2_stall;
  logic                    h2_go;
  logic                    h2_clk;

  // H0. A stalled H1 reads again at its own addresses. The choice comes from read_h1,
  // which is set a cycle ahead, so neither the tag cycle nor the H2 stall reaches the
  // tables' address pins. A stall that starts in H2 is seen one cycle late, so in its
  // first cycle the tables are read for the queue head and H1 reads again from the
  // next one. h1_fresh follows exactly which header the words belong to.
  assign head_key = {head.src, head.tag};
  assign header_want = read_h1 || head_valid;
  assign header_read = !response_read && header_want;
  assign read_set = read_h1 ? h1_set : head_set;
  assign read_index = read_h1 ? h1_index : head.index;
  assign read_segment = read_h1 ? h1_segment : head.addr[51:44];

  assign lookup_set = h1_set;
  assign lookup_index = h1_index;
  assign lookup_key = h1_key;

  // H1: hit or miss on the bypassed words
  assign hit_way[0] = way_valid[0] && way_match[0];
  assign hit_way[1] = way_valid[1] && way_match[1];
  assign hit = (|hit_way) || overflow_hit;
  assign full = way_valid[0] && way_valid[1] && !overflow_free;
  assign room = hit || !full;
  assign h1_go = h1_valid && h1_fresh && !h2_stall && room;
  assign h1_take = !h1_valid || h1_go;
  assign head_pop = head_valid && h1_take;

  // H1: last MiB of the request
  // Only the carry out of the low 14 line bits is added, when the header enters the queue.
  // H1 increments the MiB above them beside it and picks by the carry, so the sum is ready
  // before the decoder word. The line form equals the byte form whenever the header is not
  // bad, and a bad header is rejected.
  assign h1_mib = {1'b0, h1_offset[37:14]};
  assign h1_next_mib = h1_mib + 25'd1;
  assign h1_last_mib = h1_carry ? h1_next_mib : h1_mib;

  // H1: source and segment checks
  // The three parts go to H2 apart and are joined there, so the late decoder word
  // passes through the domain select or the limit compare only.
  assign mask = permission_word[31:0];
  assign parity_ok = !(^permission_word[32:0]);
  assign entry_ok = !h1_bad && parity_ok
      && decoder_word[DEC_VALID]
      && (decoder_word[DEC_WRITABLE] || !h1_write);
  assign domain_ok = mask[decoder_word[DEC_DOMAIN_LSB +: 5]];
  assign limit_ok = h1_last_mib < {1'b0, decoder_word[DEC_LIMIT_LSB +: 24]};

  // H1 control and the read select of the next cycle
  assign h1_valid_next = head_pop || (h1_valid && !h1_go);
  assign h1_fresh_next = header_read && (head_pop != read_h1);
  assign h1_full_stall_next = h1_valid && !h1_go && (h1_fresh ? !h2_stall && full && !hit : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_fresh <= 1'b0;
      h1_full_stall <= 1'b0;
      read_h1 <= 1'b0;
    end else begin
      h1_valid <= h1_valid_next;
      h1_fresh <= h1_fresh_next;
      h1_full_stall <= h1_full_stall_next;
      read_h1 <= h1_valid_next && (!h1_fresh_next || h2_stall || h1_full_stall_next);
    end
  end

  // H1 data load enables
  // The hit decision ends late in the tag cycle. One enable for every H1 register took
  // five buffers to fan out, so each group of about a dozen registers has its own copy of
  // the decision, made from its own copies of h1_valid and h1_fresh. The copies are equal
  // to the originals at every edge.
  localparam int GROUPS = 6;
  localparam int KEY_HALF = KEY_BITS / 2;

  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_fresh;
  logic [GROUPS-1:0] group_load;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_fresh[g] <= 1'b0;
      end else begin
        group_valid[g] <= h1_valid_next;
        group_fresh[g] <= h1_fresh_next;
      end
    end

    assign group_load[g] = head_valid && (!group_valid[g] || (group_fresh[g] && !h2_stall && room));
  end

  // H1 data takes load enables, not a clock gate. The late decision reached a gate's
  // enable some 150 ps before the flops' clock edge, which cost the tag cycle its margin.
  always_ff @(posedge clk) begin
    if (group_load[0]) begin
      h1_key[KEY_HALF-1:0] <= head_key[KEY_HALF-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_load[1]) begin
      h1_key[KEY_BITS-1:KEY_HALF] <= head_key[KEY_BITS-1:KEY_HALF];
    end
  end

  always_ff @(posedge clk) begin
    if (group_load[2]) begin
      h1_set <= head_set;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load[3]) begin
      h1_write <= head.write;
      h1_bad <= head.bad;
      h1_index <= head.index;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load[4]) begin
      h1_segment <= head.addr[51:44];
      h1_lines <= head.len[9:6];
      h1_carry <= head_carry;
    end
  end

  // H1 offset
  // The offset is placed near H2 and the decoder, far from the tag ways. It is taken from the
  // queue head at every edge and held apart, and a register of the decision picks between
  // the two in the next cycle, so the late decision drives one flop here instead of 38.
  logic [37:0] offset_taken;
  logic [37:0] offset_held;
  logic        offset_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_loaded <= 1'b0;
    end else begin
      offset_loaded <= group_load[5];
    end
  end

  always_ff @(posedge clk) begin
    offset_taken <= head.addr[43:6];
    offset_held <= h1_offset;
  end

  assign h1_offset = offset_loaded ? offset_taken : offset_held;

  // H2 stalls on a way write port that the response path owns, or on a full queue.
  // All of it comes from flops, which lets H0 re-read for H1 in the same cycle.
  assign need_line = h2_insert || h2_write;
  assign need_status = h2_duplicate || h2_reject;
  assign collision = h2_insert && !h2_overflow && response_write[h2_way];
  assign h2_stall = h2_valid && (collision || (need_line && request_full) || (need_status && status_full));
  assign h2_go = h2_valid && !h2_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_go || h2_stall;
    end
  end

  // H2 data loads whenever H2 moves on, so the late h1_go reaches only h2_valid
  pau_clock_gate u_h2_gate (
    .clk         (clk),
    .enable      (!h2_stall),
    .test_enable (scan_en),
    .gated_clk   (h2_clk)
  );

  // The checks are kept apart from the hit, so the late decoder word ends at its own flop
  always_ff @(posedge h2_clk) begin
    h2_duplicate <= hit;
    h2_entry_ok <= entry_ok;
    h2_domain_ok <= domain_ok;
    h2_limit_ok <= limit_ok;
    h2_parity_ok <= parity_ok;
    h2_overflow <= way_valid[0] && way_valid[1];
    h2_way <= way_valid[0];
    h2_entry <= overflow_entry;
    h2_write <= h1_write;
    h2_key <= h1_key;
    h2_set <= h1_set;
    h2_index <= h1_index;
    h2_lines <= h1_lines;
    h2_sequence <= lookup_sequence;
    h2_offset <= h1_offset;
    h2_base <= decoder_word[DEC_BASE_LSB +: 26];
  end

  // H2: outcome
  assign h2_check_ok = h2_entry_ok && h2_domain_ok && h2_limit_ok;
  assign h2_insert = !h2_duplicate && h2_check_ok;
  assign h2_reject = !h2_duplicate && !h2_check_ok;
  assign h2_parity = !h2_duplicate && !h2_parity_ok;

  // H2: tag entry and order state
  assign planned_way[0] = h2_valid && h2_insert && !h2_overflow && !h2_way;
  assign planned_way[1] = h2_valid && h2_insert && !h2_overflow && h2_way;
  assign planned_overflow = h2_valid && h2_insert && h2_overflow;
  assign insert_way[0] = planned_way[0] && !h2_stall;
  assign insert_way[1] = planned_way[1] && !h2_stall;
  assign insert_overflow = planned_overflow && !h2_stall;
  assign insert_entry = h2_entry;
  assign insert_set = h2_set;

  always_comb begin
    insert_word = '0;
    insert_word.valid = 1'b1;
    insert_word.key = h2_key;
    insert_word.write = h2_write;
    insert_word.remaining = h2_lines;
  end

  assign order_write = h2_go && h2_insert;
  assign order_index = h2_index;
  assign order_sequence = h2_sequence + SEQ_BITS'(h2_lines);

  // H2: request or discard to the line engine
  assign request_push = h2_go && need_line;
  assign request_discard = !h2_insert;
  assign request_write = h2_write;
  assign request_addr = {h2_base, 14'd0} + LINE_ADDR_BITS'(h2_offset);
  assign request_id = h2_overflow ? {OVERFLOW_CODE, LANE_BITS'(LANE), 2'b00, h2_entry}
                                  : {LANE_BITS'(LANE), h2_set, h2_way};
  assign request_src = h2_key[KEY_BITS-1:TAG_BITS];
  assign request_seq = h2_sequence;
  assign request_lines = h2_lines;

  // H2: status completion of a duplicate or an access error
  pau_lane_fifo #(
    .WIDTH ($bits(status_cpl_t)),
    .DEPTH (2)
  ) u_status (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (h2_go && need_status),
    .push_data  ({h2_write, h2_duplicate ? STATUS_DUPLICATE : STATUS_ACCESS_ERROR, h2_key}),
    .pop        (status_valid && status_ready),
    .head_valid (status_valid),
    .head_data  (status),
    .full       (status_full)
  );

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_duplicate <= 1'b0;
      ev_access_error <= 1'b0;
      ev_parity_error <= 1'b0;
    end else begin
      ev_duplicate <= h2_go && h2_duplicate;
      ev_access_error <= h2_go && h2_reject;
      ev_parity_error <= h2_go && h2_parity;
    end
  end

endmodule
