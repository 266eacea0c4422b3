# mutant 3 of the default draw: the scan enable of finger 4's product clock gate inverted
set block [ord::get_db_block]
set gate [$block findInst {g_lane\[4\].u_lane/u_product_gate.u_cell}]
if {$gate eq "NULL"} {
  error "no clock gate g_lane\[4\].u_lane/u_product_gate.u_cell"
}

set enable [$gate findITerm SCE]
set scan_enable [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] mutant_scan_enable_inverter]
set inverted [odb::dbNet_create $block mutant_scan_enable_inverted]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $inverted
$enable disconnect
$enable connect $inverted
