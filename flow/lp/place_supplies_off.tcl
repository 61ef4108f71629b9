# The buffer removal in the first timing-driven iteration walks every pin of VDD and VSS whenever it counts the
# pins of a buffer's nets or updates the delays of the nets that a removed or inserted buffer touches. The supply
# pins are therefore taken off their nets for global placement, which places every cell exactly as with them.
foreach name {VDD VSS} {
  foreach iterm [[$block findNet $name] getITerms] {
    $iterm disconnect
  }
}
