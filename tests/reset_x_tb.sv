// Four-state check of the control outputs after each domain's reset
`timescale 1ns / 1ps

module reset_x_tb;
  import pau_tb_pkg::*;

  // Registered outputs take their reset values at the third edge after the reset falls
  localparam int RESET_ACTS = 4;
  localparam int RESET_CYCLES = 6;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_ts_n;

  // Data inputs stay unknown throughout; only the handshake inputs are driven
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic         fab_req_write;
  logic         fab_req_last;
  logic [11:0]  fab_req_src;
  logic [51:0]  fab_req_addr;
  logic [9:0]   fab_req_len;
  logic [13:0]  fab_req_tag;
  logic [511:0] fab_req_data;
  logic         fab_cpl_valid;
  logic         fab_cpl_ready = 1'b1;
  logic         fab_cpl_write;
  logic [1:0]   fab_cpl_status;
  logic [11:0]  fab_cpl_src;
  logic [13:0]  fab_cpl_tag;
  logic [2:0]   fab_cpl_line;
  logic [511:0] fab_cpl_data;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic         mem_req_write;
  logic [39:0]  mem_req_addr;
  logic [13:0]  mem_req_id;
  logic [11:0]  mem_req_src;
  logic [7:0]   mem_req_seq;
  logic [511:0] mem_req_data;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [13:0]  mem_rsp_id;
  logic         mem_rsp_error;
  logic [511:0] mem_rsp_data;
  logic         cfg_req = 1'b0;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         ts_alarm;

  greenshank_pau dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_ts         (clk_ts),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_ts_n       (rst_ts_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_write  (fab_req_write),
    .fab_req_last   (fab_req_last),
    .fab_req_src    (fab_req_src),
    .fab_req_addr   (fab_req_addr),
    .fab_req_len    (fab_req_len),
    .fab_req_tag    (fab_req_tag),
    .fab_req_data   (fab_req_data),
    .fab_cpl_valid  (fab_cpl_valid),
    .fab_cpl_ready  (fab_cpl_ready),
    .fab_cpl_write  (fab_cpl_write),
    .fab_cpl_status (fab_cpl_status),
    .fab_cpl_src    (fab_cpl_src),
    .fab_cpl_tag    (fab_cpl_tag),
    .fab_cpl_line   (fab_cpl_line),
    .fab_cpl_data   (fab_cpl_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_src    (mem_req_src),
    .mem_req_seq    (mem_req_seq),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_error  (mem_rsp_error),
    .mem_rsp_data   (mem_rsp_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .ts_alarm       (ts_alarm)
  );

  // Clocks, with unrelated phases
  always #0.3545 clk_core = !clk_core;

  initial begin
    #1.37;
    forever #2.5 clk_cfg = !clk_cfg;
  end

  initial begin
    #7.91;
    forever #20.0 clk_ts = !clk_ts;
  end

  // The domain named by +skip_reset= never sees its reset, which shows the check failing
  string skipped = "";
  int    failures = 0;

  // The first few failures are enough to read
  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $error("%s", message);
  endfunction

  // Domains whose reset has acted
  bit core_known = 1'b0;
  bit cfg_known = 1'b0;
  bit ts_known = 1'b0;

  always @(posedge clk_core)
    if (core_known && $isunknown({fab_req_ready, fab_cpl_valid, mem_req_valid, mem_rsp_ready}))
      fail($sformatf("core outputs unknown: fab_req_ready %b fab_cpl_valid %b mem_req_valid %b mem_rsp_ready %b",
                     fab_req_ready, fab_cpl_valid, mem_req_valid, mem_rsp_ready));

  always @(posedge clk_cfg) begin
    if (cfg_known && $isunknown(cfg_ack))
      fail($sformatf("cfg_ack is %b", cfg_ack));
    if (cfg_known && cfg_ack === 1'b1 && $isunknown(cfg_rdata))
      fail($sformatf("cfg_rdata is %h while cfg_ack is 1", cfg_rdata));
  end

  always @(posedge clk_ts)
    if (ts_known && $isunknown(ts_alarm))
      fail($sformatf("ts_alarm is %b", ts_alarm));

  // Register access, four-phase
  task automatic register_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 2000);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("register access to 0x%04h not acknowledged", addr));
    cfg_req <= 1'b0;
    cfg_write <= 1'bx;
    cfg_addr <= 'x;
    cfg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
  endtask

  task automatic register_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    register_access(1'b0, addr, '0, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h read %h, expected %h", addr, rdata, expected));
  endtask

  // One domain's reset, held low for RESET_CYCLES edges of its clock. Its outputs are judged from the edge
  // after the reset acts, also when the reset is skipped.
  task automatic pulse_reset(string domain);
    logic level = (skipped == domain);
    case (domain)
      "ts": begin
        @(negedge clk_ts);
        rst_ts_n = level;
        repeat (RESET_ACTS) @(negedge clk_ts);
        ts_known = 1'b1;
        repeat (RESET_CYCLES - RESET_ACTS) @(negedge clk_ts);
        rst_ts_n = 1'b1;
      end
      "cfg": begin
        @(negedge clk_cfg);
        rst_cfg_n = level;
        repeat (RESET_ACTS) @(negedge clk_cfg);
        cfg_known = 1'b1;
        repeat (RESET_CYCLES - RESET_ACTS) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
      default: begin
        @(negedge clk_core);
        rst_core_n = level;
        repeat (RESET_ACTS) @(negedge clk_core);
        core_known = 1'b1;
        repeat (RESET_CYCLES - RESET_ACTS) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    endcase
  endtask

  // Each domain leaves reset while the ones after it are still unknown
  initial begin
    logic [31:0] value;
    void'($value$plusargs("skip_reset=%s", skipped));
    repeat (4) @(posedge clk_ts);

    pulse_reset("ts");
    repeat (20) @(posedge clk_ts);

    pulse_reset("cfg");
    repeat (60) @(posedge clk_cfg);

    pulse_reset("core");
    repeat (SWEEP_CYCLES + 40) @(posedge clk_core);

    // First accesses, with the fabric port opened
    register_expect(REG_STATUS, 32'h1, 32'h1);
    register_expect(REG_ID, ID_VALUE, '1);
    register_access(1'b1, REG_CONTROL, CONTROL_ENABLE, value);
    register_expect(REG_TS_CODE, 32'h0, 32'h0001_0fff);
    repeat (20) @(posedge clk_core);
    if (fab_req_ready !== 1'b1)
      fail($sformatf("fab_req_ready is %b with the port enabled", fab_req_ready));
    if (mem_rsp_ready !== 1'b1)
      fail($sformatf("mem_rsp_ready is %b after the sweep", mem_rsp_ready));
    repeat (20) @(posedge clk_ts);

    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
