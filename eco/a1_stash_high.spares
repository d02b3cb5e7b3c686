# STASH HIGH ON CLUSTER EAST_6
# tap NET DRIVER PIN: a net of the A0 top that the change reads, with the driver it must have
# net NAME: a new net
# join CELL MASTER PIN NET: the pin leaves its net, a spare's tie, and joins NET
# A NET of the form CELL/PIN is the net on that pin before the edit.

# TAPS
tap _2254_ u_move_engine.stash_count[3]$_SDFFE_PP0P_ QN
tap _2253_ u_move_engine.stash_count[2]$_SDFFE_PP0P_ QN
tap _2252_ u_move_engine.stash_count[1]$_SDFFE_PP0P_ QN
tap u_reg_file._0160_ u_reg_file._0525_ Y
tap u_reg_file._0097_ u_reg_file._0462_ Y
tap u_reg_file._0013_ u_reg_file.access_wdata[12]$_DFF_P_ QN
tap net6143 load_slew6243 Y
tap u_reg_file._0262_ u_reg_file._0627_ Y

# NEW NETS
net a1_stash_set
net a1_clear_data
net a1_hold
net a1_next_n
net a1_next
net a1_read_old_n
net a1_read_bit12

# SET
join spare_east_6_12_aoi22x1 AOI22x1_ASAP7_75t_L A1 _2253_
join spare_east_6_12_aoi22x1 AOI22x1_ASAP7_75t_L A2 _2252_
join spare_east_6_12_aoi22x1 AOI22x1_ASAP7_75t_L B1 _2254_
join spare_east_6_12_aoi22x1 AOI22x1_ASAP7_75t_L B2 _2254_
join spare_east_6_12_aoi22x1 AOI22x1_ASAP7_75t_L Y a1_stash_set

# CLEAR AND HOLD
join spare_east_6_08_nor2x1 NOR2x1_ASAP7_75t_L A u_reg_file._0160_
join spare_east_6_08_nor2x1 NOR2x1_ASAP7_75t_L B u_reg_file._0013_
join spare_east_6_08_nor2x1 NOR2x1_ASAP7_75t_L Y a1_clear_data
join spare_east_6_13_aoi22x1 AOI22x1_ASAP7_75t_L A1 u_reg_file._0097_
join spare_east_6_13_aoi22x1 AOI22x1_ASAP7_75t_L A2 a1_clear_data
join spare_east_6_13_aoi22x1 AOI22x1_ASAP7_75t_L B1 spare_east_6_00_sdfhx1/QN
join spare_east_6_13_aoi22x1 AOI22x1_ASAP7_75t_L B2 spare_east_6_00_sdfhx1/QN
join spare_east_6_13_aoi22x1 AOI22x1_ASAP7_75t_L Y a1_hold

# NEXT STATE WITH SYNCHRONOUS CLEAR
join spare_east_6_09_nor2x1 NOR2x1_ASAP7_75t_L A a1_stash_set
join spare_east_6_09_nor2x1 NOR2x1_ASAP7_75t_L B a1_hold
join spare_east_6_09_nor2x1 NOR2x1_ASAP7_75t_L Y a1_next_n
join spare_east_6_10_nor2x1 NOR2x1_ASAP7_75t_L A net6143
join spare_east_6_10_nor2x1 NOR2x1_ASAP7_75t_L B a1_next_n
join spare_east_6_10_nor2x1 NOR2x1_ASAP7_75t_L Y a1_next
join spare_east_6_00_sdfhx1 SDFHx1_ASAP7_75t_L D a1_next

# READ BIT 12
join spare_east_6_16_invx2 INVx2_ASAP7_75t_L A u_reg_file._0262_
join spare_east_6_16_invx2 INVx2_ASAP7_75t_L Y a1_read_old_n
join spare_east_6_15_oai22x1 OAI22x1_ASAP7_75t_L A1 u_reg_file._0160_
join spare_east_6_15_oai22x1 OAI22x1_ASAP7_75t_L A2 spare_east_6_00_sdfhx1/QN
join spare_east_6_15_oai22x1 OAI22x1_ASAP7_75t_L B1 a1_read_old_n
join spare_east_6_15_oai22x1 OAI22x1_ASAP7_75t_L B2 a1_read_old_n
join spare_east_6_15_oai22x1 OAI22x1_ASAP7_75t_L Y a1_read_bit12
join rebuffer1854 BUFx2_ASAP7_75t_R A a1_read_bit12
