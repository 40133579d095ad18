// Unit testbench of the register port's address map, its two domain handshakes and its reset
`timescale 1ns / 1ps

module cfg_port_tb;

  localparam real CFG_PERIOD = 5.0;
  localparam real CORE_PERIOD = 0.709;
  localparam real TS_PERIOD = 40.0;
  localparam int QUIET_CYCLES = 40;
  localparam int OWN_ANSWER_CYCLES = 4;
  localparam int HELD_CYCLES = 60;
  localparam int DOMAIN_CYCLES = 400;
  localparam int RANDOM_ACCESSES = 300;

  typedef enum int {
    NONE,
    CORE,
    SENSOR
  } target_t;

  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ts = 1'b0;
  logic rst_n = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;
  logic [31:0] cfg_wdata = 32'd0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic core_req;
  logic core_ack = 1'b0;
  logic [31:0] core_rdata = 32'd0;
  logic ts_req;
  logic ts_ack = 1'b0;
  logic [31:0] ts_rdata = 32'd0;

  int failures = 0;
  int cycle = 0;

  pau_cfg_port dut (
    .clk       (clk_cfg),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .core_req  (core_req),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .ts_req    (ts_req),
    .ts_ack    (ts_ack),
    .ts_rdata  (ts_rdata)
  );

  always #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(TS_PERIOD / 2) clk_ts = !clk_ts;

  always @(posedge clk_cfg) begin
    cycle = cycle + 1;
  end

  // Core and sensor domains
  // Each synchronises its request, takes the held command once it sees the request, answers a
  // read with its own tag over the address, and lowers its acknowledge after the request falls.
  // A domain in reset ignores its request and holds its acknowledge low.
  logic core_in_reset = 1'b1;
  logic [1:0] core_req_sync = 2'b00;
  int core_performed = 0;
  logic core_seen_write;
  logic [15:0] core_seen_addr;
  logic [31:0] core_seen_wdata;

  always @(posedge clk_core) begin
    core_req_sync <= {core_req_sync[0], core_req};
    if (core_in_reset) begin
      core_ack <= 1'b0;
    end else if (core_req_sync[1] && !core_ack) begin
      core_ack <= 1'b1;
      core_rdata <= {16'hC0DE, cmd_addr};
      core_seen_write <= cmd_write;
      core_seen_addr <= cmd_addr;
      core_seen_wdata <= cmd_wdata;
      core_performed <= core_performed + 1;
    end else if (!core_req_sync[1]) begin
      core_ack <= 1'b0;
    end
  end

  logic ts_in_reset = 1'b1;
  logic [1:0] ts_req_sync = 2'b00;
  int ts_performed = 0;
  logic ts_seen_write;
  logic [15:0] ts_seen_addr;
  logic [31:0] ts_seen_wdata;

  always @(posedge clk_ts) begin
    ts_req_sync <= {ts_req_sync[0], ts_req};
    if (ts_in_reset) begin
      ts_ack <= 1'b0;
    end else if (ts_req_sync[1] && !ts_ack) begin
      ts_ack <= 1'b1;
      ts_rdata <= {16'h75E5, cmd_addr};
      ts_seen_write <= cmd_write;
      ts_seen_addr <= cmd_addr;
      ts_seen_wdata <= cmd_wdata;
      ts_performed <= ts_performed + 1;
    end else if (!ts_req_sync[1]) begin
      ts_ack <= 1'b0;
    end
  end

  // Requests seen since the last clear
  bit core_req_seen = 1'b0;
  bit ts_req_seen = 1'b0;

  always @(posedge clk_cfg) begin
    if (core_req === 1'b1) begin
      core_req_seen = 1'b1;
    end
    if (ts_req === 1'b1) begin
      ts_req_seen = 1'b1;
    end
  end

  // Register map of the interface document
  function automatic target_t target_of(logic [15:0] address);
    if (address <= 16'h0002) begin
      return CORE;
    end
    if (address >= 16'h0010 && address <= 16'h0016) begin
      return CORE;
    end
    if (address >= 16'h1000 && address <= 16'h21FF) begin
      return CORE;
    end
    if (address >= 16'h0100 && address <= 16'h0102) begin
      return SENSOR;
    end
    return NONE;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("CFG PORT FAIL at cycle %0d: %s", cycle, message);
  endfunction

  task automatic wait_ack(input int limit, output int waited);
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < limit) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic finish_access(input logic [15:0] address);
    int waited;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 10) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("address 0x%04h: cfg_ack still high 10 cycles after cfg_req fell", address));
    end
    waited = 0;
    while ((core_ack !== 1'b0 || ts_ack !== 1'b0 || core_req !== 1'b0 || ts_req !== 1'b0) &&
           waited < DOMAIN_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (core_req !== 1'b0 || ts_req !== 1'b0) begin
      fail($sformatf("address 0x%04h: a domain request stayed high after the access", address));
    end
  endtask

  // One access, started while both domains are in reset
  // A listed address must wait for its own domain; an unlisted one is answered by the port.
  task automatic access(input logic [15:0] address, input logic write, input logic [31:0] data);
    target_t target;
    int waited;
    int core_before;
    int ts_before;

    target = target_of(address);
    core_in_reset = 1'b1;
    ts_in_reset = 1'b1;
    core_before = core_performed;
    ts_before = ts_performed;
    @(negedge clk_cfg);
    core_req_seen = 1'b0;
    ts_req_seen = 1'b0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;

    if (target == NONE) begin
      wait_ack(OWN_ANSWER_CYCLES, waited);
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("unlisted address 0x%04h: no acknowledge within %0d cycles while both domains are in reset",
                       address, OWN_ANSWER_CYCLES));
      end else if (!write && cfg_rdata !== 32'd0) begin
        fail($sformatf("unlisted address 0x%04h read 0x%08h, expected 0", address, cfg_rdata));
      end
      if (core_req_seen || ts_req_seen) begin
        fail($sformatf("unlisted address 0x%04h raised a domain request (core %0d, sensor %0d)",
                       address, core_req_seen, ts_req_seen));
      end
    end else begin
      repeat (HELD_CYCLES) @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("address 0x%04h acknowledged while its domain is in reset", address));
      end
      if (target == CORE && (!core_req_seen || ts_req_seen)) begin
        fail($sformatf("core address 0x%04h: core request %0d, sensor request %0d",
                       address, core_req_seen, ts_req_seen));
      end
      if (target == SENSOR && (!ts_req_seen || core_req_seen)) begin
        fail($sformatf("sensor address 0x%04h: sensor request %0d, core request %0d",
                       address, ts_req_seen, core_req_seen));
      end
      if (target == CORE) begin
        core_in_reset = 1'b0;
      end else begin
        ts_in_reset = 1'b0;
      end
      wait_ack(DOMAIN_CYCLES, waited);
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("address 0x%04h: no acknowledge %0d cycles after its domain left reset",
                       address, DOMAIN_CYCLES));
      end else if (target == CORE) begin
        if (core_performed != core_before + 1) begin
          fail($sformatf("core address 0x%04h performed %0d times", address, core_performed - core_before));
        end
        if (core_seen_addr !== address || core_seen_write !== write || (write && core_seen_wdata !== data)) begin
          fail($sformatf("core address 0x%04h: the core domain took address 0x%04h, write %0d, data 0x%08h",
                         address, core_seen_addr, core_seen_write, core_seen_wdata));
        end
        if (!write && cfg_rdata !== {16'hC0DE, address}) begin
          fail($sformatf("core address 0x%04h read 0x%08h, expected 0x%08h", address, cfg_rdata,
                         {16'hC0DE, address}));
        end
      end else begin
        if (ts_performed != ts_before + 1) begin
          fail($sformatf("sensor address 0x%04h performed %0d times", address, ts_performed - ts_before));
        end
        if (ts_seen_addr !== address || ts_seen_write !== write || (write && ts_seen_wdata !== data)) begin
          fail($sformatf("sensor address 0x%04h: the sensor domain took address 0x%04h, write %0d, data 0x%08h",
                         address, ts_seen_addr, ts_seen_write, ts_seen_wdata));
        end
        if (!write && cfg_rdata !== {16'h75E5, address}) begin
          fail($sformatf("sensor address 0x%04h read 0x%08h, expected 0x%08h", address, cfg_rdata,
                         {16'h75E5, address}));
        end
      end
    end

    finish_access(address);
  endtask

  // Register-port reset, then a request raised in the first cycle after it ends
  // Nothing may start for the quiet interval; the request is then served.
  task automatic quiet_after_reset(input logic [15:0] address);
    int first_req;
    int first_ack;
    int waited;

    core_in_reset = 1'b0;
    ts_in_reset = 1'b0;
    @(negedge clk_cfg);
    rst_n = 1'b0;
    repeat (3) @(negedge clk_cfg);
    rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    first_req = -1;
    first_ack = -1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < QUIET_CYCLES + DOMAIN_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
      if (first_req < 0 && (core_req === 1'b1 || ts_req === 1'b1)) begin
        first_req = waited;
      end
    end
    first_ack = cfg_ack === 1'b1 ? waited : -1;
    $display("address 0x%04h after reset: first domain request at cycle %0d, acknowledge at cycle %0d",
             address, first_req, first_ack);
    if (first_ack < 0) begin
      fail($sformatf("address 0x%04h raised at the end of reset was never acknowledged", address));
    end else if (first_ack <= QUIET_CYCLES) begin
      fail($sformatf("address 0x%04h acknowledged %0d cycles after the register port reset ended, within the quiet interval of %0d",
                     address, first_ack, QUIET_CYCLES));
    end
    if (first_req >= 0 && first_req <= QUIET_CYCLES) begin
      fail($sformatf("address 0x%04h: access started %0d cycles after the register port reset ended, within the quiet interval of %0d",
                     address, first_req, QUIET_CYCLES));
    end
    finish_access(address);
  endtask

  // Register-port reset while a core access waits, then the next access
  // The abandoned access gets no acknowledge, and the next one is answered with its own data.
  task automatic reset_in_flight();
    int waited;

    core_in_reset = 1'b1;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 16'h0011;
    repeat (HELD_CYCLES) @(negedge clk_cfg);
    rst_n = 1'b0;
    cfg_req = 1'b0;
    core_in_reset = 1'b0;
    repeat (3) @(negedge clk_cfg);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack high during the register port reset");
    end
    rst_n = 1'b1;
    waited = 0;
    while (waited < QUIET_CYCLES + 10) begin
      @(negedge clk_cfg);
      waited++;
      if (cfg_ack !== 1'b0) begin
        fail("the abandoned access was acknowledged after the reset");
      end
    end
    access(16'h0012, 1'b0, 32'd0);
  endtask

  logic [15:0] boundaries [] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h000F,
    16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0016, 16'h0017, 16'h0018, 16'h001F,
    16'h0020, 16'h00FF, 16'h0100, 16'h0101, 16'h0102, 16'h0103, 16'h0104, 16'h0110, 16'h0180, 16'h0200,
    16'h0FFF, 16'h1000, 16'h1001, 16'h1555, 16'h1FFF, 16'h2000, 16'h2001, 16'h21FE, 16'h21FF, 16'h2200,
    16'h2201, 16'h3000, 16'h4000, 16'h4010, 16'h4100, 16'h8000, 16'h8001, 16'h8016, 16'h8101, 16'h9000,
    16'hA000, 16'hF000, 16'hFFFE, 16'hFFFF
  };

  initial begin
    logic [15:0] address;
    int counts [3];

    repeat (4) @(negedge clk_cfg);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES + 4) @(negedge clk_cfg);

    // Every boundary of the map, read and written
    foreach (boundaries[index]) begin
      counts[target_of(boundaries[index])]++;
      access(boundaries[index], 1'b0, 32'd0);
      access(boundaries[index], 1'b1, {boundaries[index], ~boundaries[index]});
    end

    // Random addresses, half of them near the listed ones
    for (int index = 0; index < RANDOM_ACCESSES; index++) begin
      if (index % 2 == 0) begin
        address = 16'($urandom);
      end else begin
        address = {4'($urandom_range(0, 2)), 12'($urandom_range(0, 16'h0120))} ^ 16'($urandom_range(0, 3));
      end
      counts[target_of(address)]++;
      access(address, 1'($urandom), $urandom);
    end

    // Register-port reset
    quiet_after_reset(16'h0011);
    quiet_after_reset(16'h0101);
    quiet_after_reset(16'h0005);
    reset_in_flight();

    $display("addresses: %0d unlisted, %0d core, %0d sensor", counts[NONE], counts[CORE], counts[SENSOR]);
    if (failures == 0) begin
      $display("CFG PORT PASS");
    end else begin
      $display("CFG PORT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
