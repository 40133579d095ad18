# Registers whose next state the change alters, by the RTL change: the sensor domain's read
# data, the alarm pin register, and the register port's sequence and read data, which decode
# the moved sensor address range. Registers that the change adds are found without a list.
u_ts_ctrl.read_value[*
u_ts_ctrl.ts_alarm$*
u_cfg_port.state[*
u_cfg_port.cfg_ack$*
u_cfg_port.cfg_rdata[*
