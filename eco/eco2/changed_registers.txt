# Registers that ECO 2's RTL patch adds or whose next state it changes, by their instance names in
# the synthesized netlist (escaped identifiers there, written here without the backslash). The
# names are exact: the brackets are part of them and are not patterns.
u_ts_ctrl.sensor_alarm_registered$_DFF_P_
u_ts_ctrl.read_value[19]$_DFFE_PP_
u_cfg_port.cfg_rdata[19]$_DFFE_PP_
