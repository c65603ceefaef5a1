# ============================================================================
# spare_map_3_1.txt    Release 3.1 logic on release 3.0's spares
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 3.0
# open CELL PIN                        the pin leaves its net
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its pins onto a net that a spare cell drives or reads.

# ----------------------------------------------------------------------------
# Cross load waits for the engine's write of its macro, group 32
# ----------------------------------------------------------------------------

# High when the engine writes the macro of preparation's slot, from the
# inverted write enables ahead of their buffers
connect  spare_32_inv_1    A    net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_32_inv_1    Y    new  eco_slot_odd
connect  spare_32_oai22_1  A1   new  eco_slot_odd
connect  spare_32_oai22_1  A2   net  _054392_                               Y
connect  spare_32_oai22_1  B1   net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_32_oai22_1  B2   net  _054407_                               Y
connect  spare_32_oai22_1  Y    new  eco_cross_held

# The inverted read term is routed on M7 to the count, the tag valid and the
# macros' enables, so its inverter takes the read that was made. The engine
# comes first at the macro pins, so the enables see no change.
connect  spare_32_inv_2    A    net  _054394_                               Y
connect  spare_32_inv_2    Y    new  eco_cross_step_n
connect  spare_32_nor2_1   A    new  eco_cross_held
connect  spare_32_nor2_1   B    new  eco_cross_step_n
connect  spare_32_nor2_1   Y    new  eco_cross_read
connect  _054395_          A    new  eco_cross_read

# ----------------------------------------------------------------------------
# Request port closed until the engine has ended the batch, group 23
# ----------------------------------------------------------------------------

connect  spare_23_nand2_1  A    net  u_queue_port.request_ready$_SDFF_PP0_  D
connect  spare_23_nand2_1  B    net  _068350_                               Y
connect  spare_23_nand2_1  Y    new  eco_request_ready_n
connect  spare_23_inv_1    A    new  eco_request_ready_n
connect  spare_23_inv_1    Y    new  eco_request_ready
connect  u_queue_port.request_ready$_SDFF_PP0_  D  new  eco_request_ready

# ----------------------------------------------------------------------------
# Error clear held off while done is set, group 24
# ----------------------------------------------------------------------------

connect  spare_24_nand2_1  A    net  _081607_                               Y
connect  spare_24_nand2_1  B    net  u_search.u_select.results_done$_SDFF_PP0_  QN
connect  spare_24_nand2_1  Y    new  eco_error_clear_n
connect  spare_24_inv_2    A    new  eco_error_clear_n
connect  spare_24_inv_2    Y    new  eco_error_clear
connect  _081608_          A2   new  eco_error_clear

# ----------------------------------------------------------------------------
# Sounding port ready gated by the core reset, group 24
# ----------------------------------------------------------------------------

# The gate goes in ahead of the buffer after the ready register, on the
# register's inverted output and the reset two cells from the synchroniser,
# which keeps the path into the port's 500 ps output budget short
connect  spare_24_inv_1    A    net  u_ingest.snd_ready$_SDFF_PP0_          QN
connect  spare_24_inv_1    Y    new  eco_port_open
connect  spare_24_nand2_2  A    new  eco_port_open
connect  spare_24_nand2_2  B    net  u_core_reset/rebuffer11163             Y
connect  spare_24_nand2_2  Y    new  eco_snd_ready_n
connect  load_slew9789     A    new  eco_snd_ready_n

# ----------------------------------------------------------------------------
# ID 0x50535504, group 23
# ----------------------------------------------------------------------------

# Release 3.0's ID read sets bit 1 and clears bit 2. The ID read term leaves
# bit 1's gate for a low level from the group's buffer, whose input is on
# the tie net, and is added to bit 2.
connect  spare_23_buf_1    Y    new  eco_rdata1_low
connect  _077924_          B    new  eco_rdata1_low
connect  spare_23_nor2_1   A    net  u_apb.apb_rdata\[2\]$_SDFF_PP0_        D
connect  spare_23_nor2_1   B    net  hold12228                              Y
connect  spare_23_nor2_1   Y    new  eco_rdata2_n
connect  spare_23_inv_2    A    new  eco_rdata2_n
connect  spare_23_inv_2    Y    new  eco_rdata2
connect  u_apb.apb_rdata\[2\]$_SDFF_PP0_  D  new  eco_rdata2
