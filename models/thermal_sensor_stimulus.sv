// Values that the testbench gives the thermal sensor model
package thermal_sensor_stimulus;

  logic [11:0] code = 12'h000;
  logic alarm = 1'b0;

endpackage
