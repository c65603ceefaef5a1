# ============================================================================
# spare_map_4_1.txt    Release 4.1 logic on release 4.0's spares
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 4.0
# open CELL PIN                        the pin leaves its net
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its pins onto a net that a spare cell drives or reads.

# ----------------------------------------------------------------------------
# Request port closed until the engine has ended the batch, group 08
# ----------------------------------------------------------------------------

connect  spare_08_nand2_1  A    net  u_queue_port.request_ready$_SDFF_PP0_  D
connect  spare_08_nand2_1  B    net  _088629_                               Y
connect  spare_08_nand2_1  Y    new  eco_request_ready_n
connect  spare_08_inv_1    A    new  eco_request_ready_n
connect  spare_08_inv_1    Y    new  eco_request_ready
connect  u_queue_port.request_ready$_SDFF_PP0_  D  new  eco_request_ready

# ----------------------------------------------------------------------------
# Error clear held off while done is set, group 01
# ----------------------------------------------------------------------------

# The clear term of the error register is ANDed with the complement of
# done's next state ahead of its reset, which is low in the cycle in which
# results_done sets done and high whenever the clear term is high
# otherwise. The register of results_done is routed on M6.
connect  spare_01_inv_1    A    net  _088609_                               Y
connect  spare_01_inv_1    Y    new  eco_clear_n
connect  spare_01_nor2_1   A    new  eco_clear_n
connect  spare_01_nor2_1   B    net  _088610_                               Y
connect  spare_01_nor2_1   Y    new  eco_error_clear
connect  _088613_          A2   new  eco_error_clear

# ----------------------------------------------------------------------------
# Sounding port ready gated by the core reset, group 07
# ----------------------------------------------------------------------------

# The inverter after the ready register drives the port's buffer on M6, so
# the gate goes in ahead of it, on the register's output and the inverted
# reset two cells from the synchroniser, which keeps the path into the
# port's 500 ps output budget short.
connect  spare_07_nor2_1   A    net  u_ingest.snd_ready$_SDFF_PP0_          QN
connect  spare_07_nor2_1   B    net  _052570_                               Y
connect  spare_07_nor2_1   Y    new  eco_snd_ready
connect  spare_07_inv_1    A    new  eco_snd_ready
connect  spare_07_inv_1    Y    new  eco_snd_ready_n
connect  _052576_          A    new  eco_snd_ready_n

# ----------------------------------------------------------------------------
# ID 0x50535504, group 01
# ----------------------------------------------------------------------------

# Release 4.0's ID read sets bit 1 and clears bit 2. The ID read term leaves
# bit 1's gate for a low level from the group's buffer, whose input is on
# the tie net, and is added to bit 2.
connect  spare_01_buf_1    Y    new  eco_rdata1_low
connect  _086828_          B    new  eco_rdata1_low
connect  spare_01_nor2_2   A    net  u_apb.apb_rdata\[2\]$_SDFF_PP0_        D
connect  spare_01_nor2_2   B    net  hold11583                              Y
connect  spare_01_nor2_2   Y    new  eco_rdata2_n
connect  spare_01_inv_2    A    new  eco_rdata2_n
connect  spare_01_inv_2    Y    new  eco_rdata2
connect  u_apb.apb_rdata\[2\]$_SDFF_PP0_  D  new  eco_rdata2
