# B0 top with C0's neighbours unplaced

read_db $::env(UNPLACE_FROM)
set block [ord::get_db_block]
set unplaced 0

# Unplace the held address registers and every cell on their outputs
foreach bit {0 1 16 17 18 19} {
  set flop [$block findInst "u_axi.xfer_addr\[$bit\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "c0 self-test: no register u_axi.xfer_addr\[$bit\]"
  }
  foreach term [[[$flop findITerm QN] getNet] getITerms] {
    [$term getInst] setPlacementStatus UNPLACED
    incr unplaced
  }
}

# Unplace the buffers of the response ports
foreach port {axi_bresp[0] axi_bresp[1] axi_rresp[0] axi_rresp[1]} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    [$term getInst] setPlacementStatus UNPLACED
    incr unplaced
  }
}
puts "c0 self-test: $unplaced cells unplaced"

write_db $::env(UNPLACE_TO)
