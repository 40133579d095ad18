// Simulation model of the thermal sensor macro
module thermal_sensor (
  input  logic        clk,
  input  logic        start,
  output logic [11:0] code,
  output logic        done,
  output logic        alarm
);

  localparam int CONVERSION_CYCLES = 8;

  logic busy;
  logic [3:0] remaining;
  logic [11:0] code_value;
  logic done_pulse;
  logic alarm_value;

  // Power-up state
  // The macro has no reset, so the model starts idle with its outputs low.
  initial begin
    busy = 1'b0;
    remaining = 4'd0;
    code_value = 12'h000;
    done_pulse = 1'b0;
    alarm_value = 1'b0;
  end

  // Conversion
  // A start during a conversion is ignored; the controller never sends one.
  always @(posedge clk) begin
    done_pulse <= 1'b0;
    if (busy) begin
      if (remaining == 4'd0) begin
        busy <= 1'b0;
        done_pulse <= 1'b1;
        code_value <= thermal_sensor_stimulus::code;
      end else begin
        remaining <= remaining - 4'd1;
      end
    end else if (start) begin
      busy <= 1'b1;
      remaining <= 4'(CONVERSION_CYCLES - 1);
    end
  end

  always @(posedge clk) begin
    alarm_value <= thermal_sensor_stimulus::alarm;
  end

  assign code = code_value;
  assign done = done_pulse;
  assign alarm = alarm_value;

endmodule
