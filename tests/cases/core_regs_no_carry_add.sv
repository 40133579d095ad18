// Bad input for the counter testbench: the core registers with the counter read missing the pending carry
// Core side of the register port: CONTROL, STATUS, the status counters and table accesses.
// The synchronised request is served once the table sweep after core reset has ended. The held
// command is copied locally, decoded in a cycle of its own, performed, and answered with a level
// acknowledge that falls after the request falls. A table access that is still waiting for its
// lanes when the request falls is cancelled.
module pau_core_regs
  import pau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Handshake from the register port
  input  logic                  cfg_req,
  input  logic                  cmd_write,
  input  logic [15:0]           cmd_addr,
  input  logic [31:0]           cmd_wdata,
  output logic                  core_ack,
  output logic [31:0]           core_rdata,

  // Control and status
  input  logic                  sweep_done [LANES],
  output logic                  enable,
  output logic                  parity_invert,

  // Event pulses
  input  logic                  ev_request,
  input  logic                  ev_line,
  input  logic                  ev_duplicate [LANES],
  input  logic                  ev_access_error [LANES],
  input  logic                  ev_parity_error [LANES],
  input  logic                  ev_stray [LANES],
  input  logic                  ev_memory_error,
  input  logic                  ev_stray_id,

  // Table accesses to the lanes
  output logic                  table_req [LANES],
  output logic                  table_write,
  output logic                  table_decoder,
  output logic [LOCAL_BITS-1:0] table_addr,
  output logic [63:0]           table_wdata,
  input  logic                  table_ack [LANES],
  input  logic [63:0]           table_rdata [LANES]
);

  localparam logic [31:0] ID_VALUE = 32'h5041_0000 + 32'(LANES);
  localparam int COUNTERS = 7;
  localparam int EVENT_BITS = $clog2(LANES + 2);
  localparam int HIGH_BITS = 3;
  localparam int CANDIDATES = 2**HIGH_BITS;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request;
  logic ready;

  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic [31:0] decoder_low;
  logic pending [LANES];
  logic any_pending;
  logic high_word;

  logic [EVENT_BITS-1:0] duplicate_sum;
  logic [EVENT_BITS-1:0] access_error_sum;
  logic [EVENT_BITS-1:0] parity_error_sum;
  logic [EVENT_BITS-1:0] stray_sum;
  logic request_event;
  logic line_event;
  logic memory_error_event;
  logic [EVENT_BITS-1:0] duplicate_count;
  logic [EVENT_BITS-1:0] access_error_count;
  logic [EVENT_BITS-1:0] parity_error_count;
  logic [EVENT_BITS-1:0] stray_count;
  logic [EVENT_BITS-1:0] event_count [COUNTERS];
  logic [15:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic counter_carry [COUNTERS];

  logic [SRC_BITS-1:0] source;
  logic [LANE_BITS-1:0] candidate_lane [CANDIDATES];
  logic [LANE_BITS-1:0] source_lane;
  logic [LOCAL_BITS-1:0] source_index;
  logic permission_access;
  logic decoder_access;
  logic control_access;
  logic id_read;
  logic status_read;
  logic counter_read [COUNTERS];
  logic permission_parity;
  logic [15:0] selected_low;
  logic [15:0] selected_high;
  logic selected_carry;
  logic [31:0] register_rdata;

  // Request synchroniser
  pau_sync u_req_sync (
    .clk(clk),
    .in(cfg_req),
    .out(request)
  );

  // Sweep ended in every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sweep_done[lane]) begin
          ready <= 1'b0;
        end
      end
    end
  end

  // Local copy of the held command
  always_ff @(posedge clk) begin
    if (state == IDLE && request && ready) begin
      access_write <= cmd_write;
      access_addr <= cmd_addr;
      access_wdata <= cmd_wdata;
    end
  end

  // Address decode
  // Steering at six lanes is a 12-input function of the source, too deep for one cycle at
  // 1.5 GHz. The decode cycle registers its eight cofactors on the top three source bits, and
  // the execute cycle picks one of them by those bits.
  assign source = access_addr[SRC_BITS-1:0];

  always_ff @(posedge clk) begin
    for (int high = 0; high < CANDIDATES; high++) begin
      candidate_lane[high] <= LANE_TABLE[{HIGH_BITS'(high), source[SRC_BITS-HIGH_BITS-1:0]}];
    end
    source_index <= steer_index(source);
  end

  assign source_lane = candidate_lane[source[SRC_BITS-1:SRC_BITS-HIGH_BITS]];

  // Register selects, also registered in the decode cycle
  always_ff @(posedge clk) begin
    permission_access <= access_addr[15:12] == 4'h1;
    decoder_access <= access_addr[15:9] == 7'b0010_000;
    control_access <= access_addr == 16'h0001;
    id_read <= access_addr == 16'h0000;
    status_read <= access_addr == 16'h0002;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_read[index] <= access_addr == 16'h0010 + 16'(index);
    end
  end

  assign permission_parity = ^access_wdata ^ parity_invert;

  // Counter read
  // A read adds the carry that the low half has not yet passed to the high half, so it never
  // returns a value below one read a cycle earlier.
  always_comb begin
    selected_low = 16'd0;
    selected_high = 16'd0;
    selected_carry = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_read[index]) begin
        selected_low = selected_low | counter_low[index];
        selected_high = selected_high | counter_high[index];
        selected_carry = selected_carry | counter_carry[index];
      end
    end
  end

  always_comb begin
    register_rdata = {selected_high, selected_low};
    if (id_read) begin
      register_rdata = ID_VALUE;
    end
    if (control_access) begin
      register_rdata = {30'd0, parity_invert, enable};
    end
    if (status_read) begin
      register_rdata = {31'd0, ready};
    end
  end

  // Lanes still to acknowledge
  always_comb begin
    any_pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending[lane]) begin
        any_pending = 1'b1;
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_rdata <= 32'd0;
      enable <= 1'b0;
      parity_invert <= 1'b0;
      decoder_low <= 32'd0;
      table_write <= 1'b0;
      table_decoder <= 1'b0;
      table_addr <= '0;
      table_wdata <= 64'd0;
      high_word <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane] <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request && ready) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!request) begin
            state <= IDLE;
          end else begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!request) begin
            state <= IDLE;
          end else if (permission_access) begin
            table_write <= access_write;
            table_decoder <= 1'b0;
            table_addr <= source_index;
            table_wdata <= {31'd0, permission_parity, access_wdata};
            high_word <= 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
              if (source_lane == LANE_BITS'(lane)) begin
                pending[lane] <= 1'b1;
              end
            end
            state <= TABLE;
          end else if (decoder_access && access_write && !access_addr[0]) begin
            decoder_low <= access_wdata;
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (decoder_access) begin
            table_write <= access_write;
            table_decoder <= 1'b1;
            table_addr <= LOCAL_BITS'(access_addr[8:1]);
            table_wdata <= {access_wdata, decoder_low};
            high_word <= access_addr[0];
            if (access_write) begin
              for (int lane = 0; lane < LANES; lane++) begin
                pending[lane] <= 1'b1;
              end
            end else begin
              pending[0] <= 1'b1;
            end
            state <= TABLE;
          end else begin
            if (access_write && control_access) begin
              enable <= access_wdata[0];
              parity_invert <= access_wdata[1];
            end
            core_rdata <= register_rdata;
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        TABLE: begin
          if (!request) begin
            for (int lane = 0; lane < LANES; lane++) begin
              pending[lane] <= 1'b0;
            end
            state <= IDLE;
          end else begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (pending[lane] && table_ack[lane]) begin
                pending[lane] <= 1'b0;
              end
              if (pending[lane] && table_ack[lane] && !table_write) begin
                core_rdata <= high_word ? table_rdata[lane][63:32] : table_rdata[lane][31:0];
              end
            end
            if (!any_pending) begin
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end

        default: begin
          if (!request) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign table_req = pending;

  // Event sums
  always_comb begin
    duplicate_sum = '0;
    access_error_sum = '0;
    parity_error_sum = '0;
    stray_sum = EVENT_BITS'(ev_stray_id);
    for (int lane = 0; lane < LANES; lane++) begin
      duplicate_sum = duplicate_sum + EVENT_BITS'(ev_duplicate[lane]);
      access_error_sum = access_error_sum + EVENT_BITS'(ev_access_error[lane]);
      parity_error_sum = parity_error_sum + EVENT_BITS'(ev_parity_error[lane]);
      stray_sum = stray_sum + EVENT_BITS'(ev_stray[lane]);
    end
  end

  // The pulses come from across the block, so they are registered here before the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      line_event <= 1'b0;
      memory_error_event <= 1'b0;
      duplicate_count <= '0;
      access_error_count <= '0;
      parity_error_count <= '0;
      stray_count <= '0;
    end else begin
      request_event <= ev_request;
      line_event <= ev_line;
      memory_error_event <= ev_memory_error;
      duplicate_count <= duplicate_sum;
      access_error_count <= access_error_sum;
      parity_error_count <= parity_error_sum;
      stray_count <= stray_sum;
    end
  end

  assign event_count[0] = EVENT_BITS'(request_event);
  assign event_count[1] = EVENT_BITS'(line_event);
  assign event_count[2] = duplicate_count;
  assign event_count[3] = access_error_count;
  assign event_count[4] = parity_error_count;
  assign event_count[5] = EVENT_BITS'(memory_error_event);
  assign event_count[6] = stray_count;

  // Counters
  // Each counter is two 16-bit halves with a registered carry between them, so the count loop
  // holds a 16-bit add. The high half takes the carry one cycle after the low half wraps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_low[index] <= 16'd0;
        counter_carry[index] <= 1'b0;
        counter_high[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        {counter_carry[index], counter_low[index]} <= 17'(counter_low[index]) + 17'(event_count[index]);
        counter_high[index] <= counter_high[index] + 16'(counter_carry[index]);
      end
    end
  end

endmodule
