// Equivalence unit for the response register: the response port and every lane that reads it
module pau_response_unit
  import pau_pkg::*;
#(
  parameter int UNIT_LANES = LANES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  swept,

  input  logic                                  mem_rsp_valid,
  output logic                                  mem_rsp_ready,
  input  logic [ID_BITS-1:0]                    mem_rsp_id,
  input  logic                                  mem_rsp_error,
  input  logic [DATA_BITS-1:0]                  mem_rsp_data,
  output logic [DATA_BITS-1:0]                  rsp_data,
  input  logic [3:0]                            queue_count,
  input  logic                                  queue_pop,
  output logic                                  ev_memory_error,
  output logic                                  ev_stray_id,

  input  logic [UNIT_LANES-1:0]                      hdr_valid,
  output logic [UNIT_LANES-1:0]                      hdr_ready,
  input  header_t [UNIT_LANES-1:0]                   hdr,
  input  logic [UNIT_LANES-1:0]                      beat_valid,
  input  logic [UNIT_LANES-1:0][SLOT_BITS-1:0]       beat_slot,
  input  logic [UNIT_LANES-1:0]                      beat_last,
  output logic [UNIT_LANES-1:0]                      beat_pop,
  output logic [UNIT_LANES-1:0]                      lane_free_valid,
  output logic [UNIT_LANES-1:0][SLOT_BITS-1:0]       lane_free_slot,
  output logic [UNIT_LANES-1:0]                      line_valid,
  input  logic [UNIT_LANES-1:0]                      line_ready,
  output line_t [UNIT_LANES-1:0]                     line,
  output logic [UNIT_LANES-1:0]                      result_valid,
  output result_t [UNIT_LANES-1:0]                   result,
  output logic [UNIT_LANES-1:0]                      status_valid,
  input  logic [UNIT_LANES-1:0]                      status_ready,
  output status_cpl_t [UNIT_LANES-1:0]               status,
  input  logic [UNIT_LANES-1:0]                      table_req,
  input  logic                                  table_write,
  input  logic                                  table_decoder,
  input  logic [LOCAL_BITS-1:0]                 table_addr,
  input  logic [63:0]                           table_wdata,
  output logic [UNIT_LANES-1:0]                      table_ack,
  output logic [UNIT_LANES-1:0][63:0]                table_rdata,
  output logic [UNIT_LANES-1:0]                      ev_duplicate,
  output logic [UNIT_LANES-1:0]                      ev_access_error,
  output logic [UNIT_LANES-1:0]                      ev_parity_error,
  output logic [UNIT_LANES-1:0]                      ev_stray,
  output logic [UNIT_LANES-1:0]                      sweep_done
);

  logic               rsp_valid;
  logic [ID_BITS-1:0] rsp_id;
  logic               rsp_error;

  pau_response u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .swept          (swept),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_error  (mem_rsp_error),
    .mem_rsp_data   (mem_rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .queue_count    (queue_count),
    .queue_pop      (queue_pop),
    .ev_memory_error(ev_memory_error),
    .ev_stray_id    (ev_stray_id)
  );

  for (genvar l = 0; l < UNIT_LANES; l++) begin : g_lane
    pau_lane #(
      .LANE(l)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .hdr_valid      (hdr_valid[l]),
      .hdr_ready      (hdr_ready[l]),
      .hdr            (hdr[l]),
      .beat_valid     (beat_valid[l]),
      .beat_slot      (beat_slot[l]),
      .beat_last      (beat_last[l]),
      .beat_pop       (beat_pop[l]),
      .lane_free_valid(lane_free_valid[l]),
      .lane_free_slot (lane_free_slot[l]),
      .line_valid     (line_valid[l]),
      .line_ready     (line_ready[l]),
      .line           (line[l]),
      .rsp_valid      (rsp_valid),
      .rsp_id         (rsp_id),
      .rsp_error      (rsp_error),
      .result_valid   (result_valid[l]),
      .result         (result[l]),
      .status_valid   (status_valid[l]),
      .status_ready   (status_ready[l]),
      .status         (status[l]),
      .table_req      (table_req[l]),
      .table_write    (table_write),
      .table_decoder  (table_decoder),
      .table_addr     (table_addr),
      .table_wdata    (table_wdata),
      .table_ack      (table_ack[l]),
      .table_rdata    (table_rdata[l]),
      .ev_duplicate   (ev_duplicate[l]),
      .ev_access_error(ev_access_error[l]),
      .ev_parity_error(ev_parity_error[l]),
      .ev_stray       (ev_stray[l]),
      .sweep_done     (sweep_done[l])
    );
  end

endmodule
