# Resize one spare gate and remove another

set resized [$block findInst spare_03_nand2_1_a]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
set removed [$block findInst spare_03_inv_1_b]
$removed setDoNotTouch 0
[[$removed findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $removed
