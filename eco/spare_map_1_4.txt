# ============================================================================
# spare_map_1_4.txt    Release 1.4 logic on release 1.3's free spares
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 1.3
# open CELL PIN                        the pin leaves its net
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its pins onto a net that a spare cell drives or reads.

# ----------------------------------------------------------------------------
# Request port closed until the engine has ended the batch, group 09
# ----------------------------------------------------------------------------

# The register's next state takes the engine's banks_done as a further
# term, from the inverter after its register
connect  spare_09_nand2_2  A    net  u_queue_port.request_ready$_SDFF_PP0_  D
connect  spare_09_nand2_2  B    net  _055586_                               Y
connect  spare_09_nand2_2  Y    new  eco_request_ready_n
connect  spare_09_inv_1    A    new  eco_request_ready_n
connect  spare_09_inv_1    Y    new  eco_request_ready
connect  u_queue_port.request_ready$_SDFF_PP0_  D  new  eco_request_ready

# ----------------------------------------------------------------------------
# Error clear held off while done is set, groups 07 and 08
# ----------------------------------------------------------------------------

# The clear of release 1.2's error register, by a write of STATUS bit 0 or a
# batch start, is taken only outside the cycle in which results_done sets
# done. The register's own output is routed on M6, so the gate reads the
# inverter after it.
connect  spare_08_nor2_2   A    net  spare_07_nor2_2                        Y
connect  spare_08_nor2_2   B    net  _068050_                               Y
connect  spare_08_nor2_2   Y    new  eco_error_clear
connect  spare_07_inv_2    A    new  eco_error_clear
connect  spare_07_inv_2    Y    new  eco_error_clear_n
connect  spare_07_nand2_2  A    new  eco_error_clear_n

# ----------------------------------------------------------------------------
# Sounding port ready gated by the core reset, group 06
# ----------------------------------------------------------------------------

# The inverter after the ready register drives the port's buffer and the
# ingest's own loads on M6, so the gate goes in ahead of it, on the
# register's output and an inverted branch of the core reset tree.
connect  spare_06_nor2_2   A    net  u_ingest.snd_ready$_SDFF_PP0_          QN
connect  spare_06_nor2_2   B    net  _053769_                               Y
connect  spare_06_nor2_2   Y    new  eco_snd_ready
connect  spare_06_inv_2    A    new  eco_snd_ready
connect  spare_06_inv_2    Y    new  eco_snd_ready_n
connect  _053723_          A    new  eco_snd_ready_n

# ----------------------------------------------------------------------------
# ID 0x50535504, group 08
# ----------------------------------------------------------------------------

# Release 1.1's ID read had bits 0 set and 1 and 2 clear. Bit 0 is masked by
# the ID read again as in release 1.2, bit 1 takes its release 1.1 net, and
# the two cells that set bit 1 set bit 2 instead.
connect  u_apb.apb_rdata\[1\]$_SDFF_PP0_  D  net  spare_08_nor2_1        A
connect  spare_08_nor2_1   A    net  u_apb.apb_rdata\[2\]$_SDFF_PP0_        D
connect  spare_08_nor2_1   B    net  u_apb.apb_rdata\[2\]$_SDFF_PP0_        D
connect  spare_08_nor2_1   Y    new  eco_rdata2_n
connect  spare_08_aoi22_1  A1   new  eco_rdata2_n
connect  spare_08_aoi22_1  B1   new  eco_rdata2_n
connect  spare_08_aoi22_1  Y    new  eco_rdata2
connect  u_apb.apb_rdata\[2\]$_SDFF_PP0_  D  new  eco_rdata2
connect  spare_08_oai22_1  A1   net  u_apb.apb_rdata\[0\]$_SDFF_PP0_        D
connect  spare_08_oai22_1  A2   net  u_apb.apb_rdata\[0\]$_SDFF_PP0_        D
connect  spare_08_oai22_1  B1   net  spare_08_nand2_2                       Y
connect  spare_08_oai22_1  B2   net  spare_08_nand2_2                       Y
connect  spare_08_oai22_1  Y    new  eco_rdata0_n
connect  spare_08_inv_2    A    new  eco_rdata0_n
connect  spare_08_inv_2    Y    new  eco_rdata0
connect  u_apb.apb_rdata\[0\]$_SDFF_PP0_  D  new  eco_rdata0
