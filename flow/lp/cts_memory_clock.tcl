# memory clocks ahead of the leaves
# a memory needs 50 ps of hold, and beside a register leaf its clock came 15 to 35 ps after the register
# mean at FF, so its leaf buffer is fed from cts(memory_clock_levels) buffers higher up instead. The write
# paths keep over 400 ps of setup at SS and the read paths over 100 ps of hold, which the move takes from.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach buffer [$block getInsts] {
  if {![string match clkbuf_memory_* [$buffer getName]]} continue
  set input [input_iterm $buffer]
  set from [$input getNet]
  set net $from

  # up through plain clock buffers, never past a clock gate or the root pin
  for {set level 0} {$level < $cts(memory_clock_levels)} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set above [[input_iterm [$driver getInst]] getNet]
    if {$above eq "NULL" || [$above getSigType] ne "CLOCK"} break
    set net $above
  }
  if {$net eq $from} {
    puts "[$buffer getName] stays on [$from getName]"
    continue
  }
  $input disconnect
  $input connect $net
  puts "[$buffer getName] from [$from getName] to [$net getName]"
}
