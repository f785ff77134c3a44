# ECO patch that adds a buffer, which a metal-only change must refuse
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_case_buffer]
$buffer setLocation 10080 11340
$buffer setPlacementStatus PLACED
