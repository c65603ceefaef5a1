# ============================================================================
# spare_map_1_3.txt    Release 1.3 logic on release 1.2's free spares
# ============================================================================
#
# connect CELL PIN new NET             the pin joins a net that the change adds
# connect CELL PIN net CELL1 PIN1      the pin joins the net of CELL1/PIN1 in 1.2
# open CELL PIN                        the pin leaves its net
#
# Names are the layout's. A row for a cell outside the spare groups moves one
# of its input pins onto a net that a spare cell drives.

# ----------------------------------------------------------------------------
# Engine write of the load's macro, groups 06 and 07
# ----------------------------------------------------------------------------

# High when the engine writes the macro of preparation's slot. The write
# enables at the macro pins and the buffered slot bit that the enables take
# are routed on M6 and M7, so the cells read the inverted enables ahead of
# their buffers and the slot register's own output, all on M5 and below.
connect  spare_07_inv_1    A    net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_07_inv_1    Y    new  eco_slot_odd
connect  spare_06_oai22_1  A1   new  eco_slot_odd
connect  spare_06_oai22_1  A2   net  load_slew10354                         Y
connect  spare_06_oai22_1  B1   net  u_search.u_prep.slot\[0\]$_SDFFE_PP0P_  QN
connect  spare_06_oai22_1  B2   net  _054016_                               Y
connect  spare_06_oai22_1  Y    new  eco_cross_held

# ----------------------------------------------------------------------------
# Read that was made, group 06
# ----------------------------------------------------------------------------

# The read term stays on the macros' enables. The count and the tag valid
# take it only when the engine leaves the macro free.
connect  spare_06_inv_1    A    net  _054004_                               Y
connect  spare_06_inv_1    Y    new  eco_cross_step_n
connect  spare_06_nor2_1   A    new  eco_cross_held
connect  spare_06_nor2_1   B    new  eco_cross_step_n
connect  spare_06_nor2_1   Y    new  eco_cross_read
connect  _077069_          B    new  eco_cross_read
connect  _079037_          B    new  eco_cross_read

# ----------------------------------------------------------------------------
# ID 0x50535503, group 08
# ----------------------------------------------------------------------------

# Release 1.1's bit 0 was set for an ID read, so its read-data register
# takes its release 1.1 net again, and the two cells that masked the bit
# return to the group's tie net
connect  u_apb.apb_rdata\[0\]$_SDFF_PP0_  D  net  spare_08_oai22_1        A1
connect  spare_08_oai22_1  A1   net  spare_08_tie_1                         L
connect  spare_08_oai22_1  A2   net  spare_08_tie_1                         L
connect  spare_08_oai22_1  B1   net  spare_08_tie_1                         L
connect  spare_08_oai22_1  B2   net  spare_08_tie_1                         L
open     spare_08_oai22_1  Y
connect  spare_08_inv_2    A    net  spare_08_tie_1                         L
open     spare_08_inv_2    Y
