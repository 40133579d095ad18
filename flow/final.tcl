# Fill and final database of Greenshank-PAU

set design_input $::env(PNR_DIR)/$::env(FINAL_FROM).odb
source flow/setup.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

# Fill
# Plain fillers only, in every threshold voltage so that each gap takes its neighbours' implant.
# Decap cells laid after routing can break spacing to the wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Database
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v
