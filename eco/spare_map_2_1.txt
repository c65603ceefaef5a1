# ============================================================================
# spare_map_2_1.txt    Release 2.1 logic on release 2.0's spares
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 2.0
# open CELL PIN                        the pin leaves its net
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its pins onto a net that a spare cell drives or reads.

# ----------------------------------------------------------------------------
# Cross load waits for the engine's write of its macro, group 06
# ----------------------------------------------------------------------------

# High when the engine writes the macro of preparation's slot, from the
# inverted write enables ahead of their buffers. The slot register's output
# is buffered onto M7 at once, so its own output is inverted here.
connect  spare_06_inv_1    A    net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_06_inv_1    Y    new  eco_slot_odd
connect  spare_06_oai22_1  A1   new  eco_slot_odd
connect  spare_06_oai22_1  A2   net  _054680_                               Y
connect  spare_06_oai22_1  B1   net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_06_oai22_1  B2   net  _054695_                               Y
connect  spare_06_oai22_1  Y    new  eco_cross_held

# The read term stays on the macros' enables. The count and the tag valid
# take it only when the engine leaves the macro free.
connect  spare_06_nor2_1   A    new  eco_cross_held
connect  spare_06_nor2_1   B    net  _054683_                               Y
connect  spare_06_nor2_1   Y    new  eco_cross_read
connect  spare_06_inv_2    A    new  eco_cross_read
connect  spare_06_inv_2    Y    new  eco_cross_read_n
connect  _080122_          B    new  eco_cross_read
connect  _077674_          A1   new  eco_cross_read_n
connect  _077672_          A    new  eco_cross_read_n

# ----------------------------------------------------------------------------
# Request port closed until the engine has ended the batch, group 08
# ----------------------------------------------------------------------------

connect  spare_08_nand2_1  A    net  u_queue_port.request_ready$_SDFF_PP0_  D
connect  spare_08_nand2_1  B    net  _054471_                               Y
connect  spare_08_nand2_1  Y    new  eco_request_ready_n
connect  spare_08_inv_1    A    new  eco_request_ready_n
connect  spare_08_inv_1    Y    new  eco_request_ready
connect  u_queue_port.request_ready$_SDFF_PP0_  D  new  eco_request_ready

# ----------------------------------------------------------------------------
# Error clear held off while done is set, group 07
# ----------------------------------------------------------------------------

# The clear term of the error register is ANDed with the complement of
# done's next state, which is low in the cycle in which results_done sets
# done and high whenever the clear term is high otherwise. The register of
# results_done is routed on M6.
connect  spare_07_nand2_1  A    net  _083261_                               Y
connect  spare_07_nand2_1  B    net  _083262_                               Y
connect  spare_07_nand2_1  Y    new  eco_error_clear_n
connect  spare_07_inv_1    A    new  eco_error_clear_n
connect  spare_07_inv_1    Y    new  eco_error_clear
connect  _083579_          A2   new  eco_error_clear

# ----------------------------------------------------------------------------
# Sounding port ready gated by the core reset, group 07
# ----------------------------------------------------------------------------

# The inverter after the ready register drives the port's buffers on M6, so
# the gate goes in ahead of it, on the register's output and the inverted
# reset beside the synchroniser. The tree's later branches leave too little
# of the port's 500 ps output budget at 1 GHz.
connect  spare_07_nor2_1   A    net  u_ingest.snd_ready$_SDFF_PP0_          QN
connect  spare_07_nor2_1   B    net  u_core_reset/rebuffer14405             Y
connect  spare_07_nor2_1   Y    new  eco_snd_ready
connect  spare_07_inv_2    A    new  eco_snd_ready
connect  spare_07_inv_2    Y    new  eco_snd_ready_n
connect  _054451_          A    new  eco_snd_ready_n

# ----------------------------------------------------------------------------
# ID 0x50535504, group 01
# ----------------------------------------------------------------------------

# Release 2.0's ID read sets bit 1 and clears bit 2. The ID read term leaves
# bit 1's gate for a low level from the group's buffer, whose input is on
# the tie net, and is added to bit 2.
connect  spare_01_buf_1    Y    new  eco_rdata1_low
connect  _079278_          B    new  eco_rdata1_low
connect  spare_01_nor2_1   A    net  u_apb.apb_rdata\[2\]$_SDFF_PP0_        D
connect  spare_01_nor2_1   B    net  hold15184                              Y
connect  spare_01_nor2_1   Y    new  eco_rdata2_n
connect  spare_01_inv_1    A    new  eco_rdata2_n
connect  spare_01_inv_1    Y    new  eco_rdata2
connect  u_apb.apb_rdata\[2\]$_SDFF_PP0_  D  new  eco_rdata2
