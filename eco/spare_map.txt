# ============================================================================
# spare_map.txt    Release 1.2 logic on release 1.1's spare cells
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 1.1
# link FLOP MUX                        the flop and its multiplexer join a chain
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its input pins onto a net that a spare cell drives.

# ----------------------------------------------------------------------------
# Error register, group 01
# ----------------------------------------------------------------------------

# The clock is the leaf of done's flop, and the chain passes through the new
# flop just before done. The AOI22 inverts the scan data and QN inverts it
# back, so the chain keeps its polarity.
connect  spare_01_dff_1    CLK  net  u_ctrl.done$_SDFFE_PP0P_               CLK
connect  spare_01_dff_1    D    new  eco_error_d
connect  spare_01_dff_1    QN   new  eco_error_n
connect  spare_01_inv_1    A    net  u_ctrl.cfg_ack_rdata\[5\]$_DFFE_PP_     SE
connect  spare_01_inv_1    Y    new  eco_shift_n
connect  spare_01_aoi22_1  A1   net  u_ctrl.cfg_ack_rdata\[5\]$_DFFE_PP_     SE
connect  spare_01_aoi22_1  A2   net  u_ctrl.done$_SDFFE_PP0P_               SI
connect  spare_01_aoi22_1  B1   new  eco_shift_n
connect  spare_01_aoi22_1  B2   new  eco_error_next_n
connect  spare_01_aoi22_1  Y    new  eco_error_d
connect  u_ctrl.done$_SDFFE_PP0P_  SI  new  eco_error_n
link     spare_01_dff_1    spare_01_aoi22_1

connect  spare_01_inv_2    A    new  eco_error_n
connect  spare_01_inv_2    Y    new  eco_error

# ----------------------------------------------------------------------------
# STATUS bit 2 read, group 01
# ----------------------------------------------------------------------------

# Read data bit 2 becomes the old bit 2 or a STATUS read with error set.
# The read term of done's bit has no reset in it, so the OAI22 adds the core
# reset that the response takes.
connect  spare_01_nor2_1   A    net  _078417_                               Y
connect  spare_01_nor2_1   B    net  _054091_                               Y
connect  spare_01_nor2_1   Y    new  eco_status_read
connect  spare_01_nand2_2  A    new  eco_status_read
connect  spare_01_nand2_2  B    new  eco_error
connect  spare_01_nand2_2  Y    new  eco_error_read_n
connect  spare_01_nor2_2   A    net  u_ctrl.cfg_ack_rdata\[2\]$_DFFE_PP_     D
connect  spare_01_nor2_2   B    net  u_ctrl.cfg_ack_rdata\[2\]$_DFFE_PP_     D
connect  spare_01_nor2_2   Y    new  eco_read_bit2_n
connect  spare_01_oai22_1  A1   new  eco_read_bit2_n
connect  spare_01_oai22_1  A2   new  eco_read_bit2_n
connect  spare_01_oai22_1  B1   new  eco_error_read_n
connect  spare_01_oai22_1  B2   net  u_ctrl.core_in_reset$_DFF_P_           D
connect  spare_01_oai22_1  Y    new  eco_read_bit2
connect  u_ctrl.cfg_ack_rdata\[2\]$_DFFE_PP_  D  new  eco_read_bit2

# ----------------------------------------------------------------------------
# Error hold and next state, group 07
# ----------------------------------------------------------------------------

# Clear is a STATUS write of bit 0 (the three product terms of done's clear)
# or a batch start. The AOI22 and OAI22 serve as NAND2 gates.
connect  spare_07_nand2_1  A    net  _082797_                               B1
connect  spare_07_nand2_1  B    net  _082797_                               B2
connect  spare_07_nand2_1  Y    new  eco_status_write_n
connect  spare_07_nor2_1   A    new  eco_status_write_n
connect  spare_07_nor2_1   B    net  u_apb.cfg_req_wdata\[0\]$_SDFF_PP0_     QN
connect  spare_07_nor2_1   Y    new  eco_done_clear
connect  spare_07_nor2_2   A    new  eco_done_clear
connect  spare_07_nor2_2   B    net  _082797_                               C
connect  spare_07_nor2_2   Y    new  eco_clear_n
connect  spare_07_nand2_2  A    new  eco_clear_n
connect  spare_07_nand2_2  B    new  eco_error
connect  spare_07_nand2_2  Y    new  eco_error_hold_n
connect  spare_07_aoi22_1  A1   new  eco_result_error_n
connect  spare_07_aoi22_1  A2   new  eco_error_hold_n
connect  spare_07_aoi22_1  B1   new  eco_result_error_n
connect  spare_07_aoi22_1  B2   new  eco_error_hold_n
connect  spare_07_aoi22_1  Y    new  eco_error_set_or_hold
connect  spare_07_oai22_1  A1   net  u_core_reset/u_bypass                  Y
connect  spare_07_oai22_1  A2   net  u_core_reset/u_bypass                  Y
connect  spare_07_oai22_1  B1   new  eco_error_set_or_hold
connect  spare_07_oai22_1  B2   new  eco_error_set_or_hold
connect  spare_07_oai22_1  Y    new  eco_error_next_n

# ----------------------------------------------------------------------------
# Error result written to the queue, group 09
# ----------------------------------------------------------------------------

# Select's grant is phase 2 with a result pending, and bit 30 of its word is
# the result's error bit
connect  spare_09_nor2_1   A    net  u_search.u_select.result_pending$_SDFFE_PP0P_  QN
connect  spare_09_nor2_1   B    net  u_search.u_select.queue_wdata\[30\]$_DFF_P_    QN
connect  spare_09_nor2_1   Y    new  eco_error_pending
connect  spare_09_nor2_2   A    net  u_queue_port.phase\[1\]$_SDFF_PP0_     QN
connect  spare_09_nor2_2   B    net  _053690_                               Y
connect  spare_09_nor2_2   Y    new  eco_select_phase
connect  spare_09_nand2_1  A    new  eco_error_pending
connect  spare_09_nand2_1  B    new  eco_select_phase
connect  spare_09_nand2_1  Y    new  eco_result_error_n

# ----------------------------------------------------------------------------
# ID 0x50535502, group 08
# ----------------------------------------------------------------------------

# An ID read had bit 0 set and bit 1 clear, so bit 0 is masked and bit 1 set
# by it. The read term is the local-read product of bit 0 with the ID decode.
connect  spare_08_nand2_1  A    net  _078376_                               A1
connect  spare_08_nand2_1  B    net  _078376_                               A2
connect  spare_08_nand2_1  Y    new  eco_id_select_n
connect  spare_08_inv_1    A    new  eco_id_select_n
connect  spare_08_inv_1    Y    new  eco_id_select
connect  spare_08_nand2_2  A    net  _078381_                               B
connect  spare_08_nand2_2  B    new  eco_id_select
connect  spare_08_nand2_2  Y    new  eco_id_read_n
connect  spare_08_oai22_1  A1   net  u_apb.apb_rdata\[0\]$_SDFF_PP0_        D
connect  spare_08_oai22_1  A2   net  u_apb.apb_rdata\[0\]$_SDFF_PP0_        D
connect  spare_08_oai22_1  B1   new  eco_id_read_n
connect  spare_08_oai22_1  B2   new  eco_id_read_n
connect  spare_08_oai22_1  Y    new  eco_rdata0_n
connect  spare_08_inv_2    A    new  eco_rdata0_n
connect  spare_08_inv_2    Y    new  eco_rdata0
connect  u_apb.apb_rdata\[0\]$_SDFF_PP0_  D  new  eco_rdata0
connect  spare_08_nor2_1   A    net  u_apb.apb_rdata\[1\]$_SDFF_PP0_        D
connect  spare_08_nor2_1   B    net  u_apb.apb_rdata\[1\]$_SDFF_PP0_        D
connect  spare_08_nor2_1   Y    new  eco_rdata1_n
connect  spare_08_aoi22_1  A1   new  eco_rdata1_n
connect  spare_08_aoi22_1  A2   new  eco_id_read_n
connect  spare_08_aoi22_1  B1   new  eco_rdata1_n
connect  spare_08_aoi22_1  B2   new  eco_id_read_n
connect  spare_08_aoi22_1  Y    new  eco_rdata1
connect  u_apb.apb_rdata\[1\]$_SDFF_PP0_  D  new  eco_rdata1
