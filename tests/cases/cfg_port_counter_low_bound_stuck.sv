// Bad input for the register port testbench: the lower bound of the counter range reads as true
// Register port and its crossings into the core and sensor domains.
// An access is decoded from the port registers and then answered at once (unmapped address) or
// passed to its domain by a four-phase request/acknowledge pair, with the command held stable
// while the request is high. Read data comes back held and is sampled once the synchronised
// acknowledge is seen, after which the port acknowledges the requester.
module pau_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  // Register port pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Held command, shared by both domains
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,

  // Core domain handshake
  output logic        core_req,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  // Sensor domain handshake
  output logic        ts_req,
  input  logic        ts_ack,
  input  logic [31:0] ts_rdata
);

  localparam int QUIET_CYCLES = 40;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    SENSOR,
    DONE
  } state_t;

  state_t state;
  logic [5:0] quiet_count;
  logic quiet_done;

  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;

  logic core_ack_sync;
  logic ts_ack_sync;

  logic core_target;
  logic ts_target;

  // Port input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // Acknowledge synchronisers
  pau_sync u_core_ack_sync (
    .clk(clk),
    .in(core_ack),
    .out(core_ack_sync)
  );

  pau_sync u_ts_ack_sync (
    .clk(clk),
    .in(ts_ack),
    .out(ts_ack_sync)
  );

  // Address decode
  always_comb begin
    core_target = 1'b0;
    ts_target = 1'b0;
    if (port_addr <= 16'h0002) begin
      core_target = 1'b1;
    end
    if (1'b1 && port_addr <= 16'h0016) begin
      core_target = 1'b1;
    end
    if (port_addr[15:12] == 4'h1) begin
      core_target = 1'b1;
    end
    if (port_addr[15:9] == 7'b0010_000) begin
      core_target = 1'b1;
    end
    if (port_addr[15:1] == 15'h0080 || port_addr == 16'h0102) begin
      ts_target = 1'b1;
    end
  end

  // Quiet interval after reset
  // A domain may still be about to perform, or still acknowledge, an access that this reset
  // abandoned. The sensor side needs up to about 35 cycles to see the request fall, so we leave
  // the held command alone and start nothing for 40.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 6'(QUIET_CYCLES);
    end else if (!quiet_done) begin
      quiet_count <= quiet_count - 6'd1;
    end
  end

  assign quiet_done = quiet_count == 6'd0;

  // Held command
  // Not reset: a domain may still be reading it when the register port is reset.
  always_ff @(posedge clk) begin
    if (state == IDLE && port_req && quiet_done) begin
      cmd_write <= port_write;
      cmd_addr <= port_addr;
      cmd_wdata <= port_wdata;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
      ts_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (port_req && quiet_done) begin
            if (core_target) begin
              state <= CORE;
            end else if (ts_target) begin
              state <= SENSOR;
            end else begin
              cfg_rdata <= 32'd0;
              cfg_ack <= 1'b1;
              state <= DONE;
            end
          end
        end

        CORE: begin
          if (!core_req && !core_ack_sync) begin
            core_req <= 1'b1;
          end
          if (core_req && core_ack_sync) begin
            core_req <= 1'b0;
            cfg_rdata <= core_rdata;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end

        SENSOR: begin
          if (!ts_req && !ts_ack_sync) begin
            ts_req <= 1'b1;
          end
          if (ts_req && ts_ack_sync) begin
            ts_req <= 1'b0;
            cfg_rdata <= ts_rdata;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          if (!port_req) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
