# Base nets that take a new function in ECO 2. Each line gives the net's function as an AND of
# register outputs (~ for a complement), then 'or' and the terms that are ORed in. Each lane's
# response read as its header stages see it (rsp_valid with rsp_id[13:11] equal to the lane, from
# the response port's registers) also rises with the lane's table_wait, so H0 gives the tables to
# a waiting register access as it gives them to a response. The register port's synchronised
# request is held in the TABLE state (011) for a DECODER write (table_decoder and table_write).
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[0].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[1].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[2].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[3].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ u_response.response[526]$_DFFE_PP_ or g_lane[4].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ u_response.response[526]$_DFFE_PP_ or g_lane[5].u_lane.u_tables.table_wait$_DFF_P_
u_core_regs.u_req_sync.out$_DFF_P_ or u_core_regs.state[0]$_DFFE_PP_ u_core_regs.state[1]$_DFFE_PP_ ~u_core_regs.state[2]$_DFFE_PP_ u_core_regs.table_decoder$_DFFE_PP_ u_core_regs.table_write$_DFFE_PP_
