# Registers whose D net the stage rebuilds from spares: the registers that ECO 2's RTL patch adds,
# and those whose next state changes other than through the nets of substitutions.txt. Names are
# the synthesized netlist's instance names (escaped identifiers there, written here without the
# backslash); the brackets are part of them and are not patterns. The cut fails unless it finds
# exactly these.
u_ts_ctrl.sensor_alarm_registered$_DFF_P_
u_ts_ctrl.read_value[19]$_DFFE_PP_
u_cfg_port.cfg_rdata[19]$_DFFE_PP_
g_lane[0].u_lane.u_tables.table_wait$_DFF_P_
g_lane[1].u_lane.u_tables.table_wait$_DFF_P_
g_lane[2].u_lane.u_tables.table_wait$_DFF_P_
g_lane[3].u_lane.u_tables.table_wait$_DFF_P_
g_lane[4].u_lane.u_tables.table_wait$_DFF_P_
g_lane[5].u_lane.u_tables.table_wait$_DFF_P_
u_core_regs.decoder_write_held$_DFFE_PP_
