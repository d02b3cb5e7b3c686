read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master unloaded_buffer]
set net [odb::dbNet_create $block unloaded_buffer_out]
[$buffer findITerm Y] connect $net
write_db $::env(OUTPUT)
