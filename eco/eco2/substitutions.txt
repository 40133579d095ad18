# Base nets that take a new function in ECO 2. Each line gives the net's function as an AND of
# register outputs (~ for a complement), then 'or' and the terms that are ORed in. Each lane's
# response read as its header stages see it (rsp_valid with rsp_id[13:11] equal to the lane, from
# the response port's registers) also rises with the lane's table_wait, so H0 leaves the tables to
# a register access as it leaves them to a response. The register port's synchronised request is
# held by decoder_write_held while a DECODER write is in the lanes.
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[0].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[1].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[2].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ u_response.response[525]$_DFFE_PP_ ~u_response.response[526]$_DFFE_PP_ or g_lane[3].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ ~u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ u_response.response[526]$_DFFE_PP_ or g_lane[4].u_lane.u_tables.table_wait$_DFF_P_
u_response.rsp_valid$_DFF_P_ u_response.response[524]$_DFFE_PP_ ~u_response.response[525]$_DFFE_PP_ u_response.response[526]$_DFFE_PP_ or g_lane[5].u_lane.u_tables.table_wait$_DFF_P_
u_core_regs.u_req_sync.out$_DFF_P_ or u_core_regs.decoder_write_held$_DFFE_PP_
