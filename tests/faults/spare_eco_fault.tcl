# SPARE GROUP WITHOUT A NAND2
# Run as: openroad -no_init -exit tests/faults/spare_eco_fault.tcl, with ECO_ODB naming the 1.1
# database and FAULT_DIR the folder for the copy. Release 1.1 takes spare_2_3_2; the copy also
# takes the group's other nand2, so the group no longer counts.
file mkdir $::env(FAULT_DIR)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set nand [$block findInst spare_2_3_3]
$nand setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect [$block findNet eco_read_id]
write_db $::env(FAULT_DIR)/spare_nand2_taken.odb
