# Cell on a sample net

# Put a second buffer between one sample port's buffer and its partition pin
# of the routed top, and write the layout out
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set pin [$block findITerm u_part0/smp_data[0]]
set buffer_net [$pin getNet]
$buffer_net setDoNotTouch 0

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] sample_case_buffer]
set pin_net [odb::dbNet_create $block sample_case_net]
$pin disconnect
$pin connect $pin_net
[$buffer findITerm A] connect $buffer_net
[$buffer findITerm X] connect $pin_net
set box [$pin getBBox]
$buffer setLocation [$box xMin] [expr {[$box yMin] - 8000}]
$buffer setPlacementStatus PLACED
puts "case: put sample_case_buffer between the port buffer on [$buffer_net getName] and u_part0/smp_data\[0\]"
write_def $::env(CASE_DEF)
