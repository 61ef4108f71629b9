# a lockup latch and its output net share a name, which Verilog forbids and which makes a SPEF node of the
# net read as a pin of the latch, so such nets are renamed before parasitics are extracted or a netlist is written
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_q
    }
  }
}
