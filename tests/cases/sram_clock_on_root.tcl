foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The clock pin of u_coef_ram leaves its leaf net for the net of the clock port.
set pin [[$block findInst u_coef_ram.u_macro] findITerm clk]
set root [[$block findBTerm clk] getNet]
$pin disconnect
$pin connect $root
write_def $::env(BROKEN_DEF)
