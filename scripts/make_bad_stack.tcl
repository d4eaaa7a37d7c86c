# ============================================================================
# make_bad_stack.tcl  Stack proof's bad database: one M8 shape
# ============================================================================

# A one-net block on the kit's full technology, with a single M8 strap
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set tech [ord::get_db_tech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip bad_stack]
$block setDieArea [odb::new_Rect 0 0 10000 10000]
set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer M8] 1000 1000 9000 1400 STRIPE
puts "one M8 rectangle on net VDD"
write_db $::env(STACK_SELFTEST)/one_m8.odb
