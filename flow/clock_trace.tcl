# CLOCK DOMAINS
# A flop's clock pin is traced back through buffers, inverters and clock gates to a clock pad. The
# result is the clock and whether it arrives inverted, or an empty list. Clock nets have thousands of
# pins, so each net's answer is kept.
set ::clock_pads [dict create pad_core_clk core_clk pad_smp_clk smp_clk pad_spi_sck spi_sck]
set ::clock_of_net [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { return {} }
  if {![dict exists $::clock_of_net $net]} {
    dict set ::clock_of_net $net [trace_clock $net]
  }
  return [dict get $::clock_of_net $net]
}

proc trace_clock {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::clock_pads [$inst getName]]} {
      return [list [dict get $::clock_pads [$inst getName]] $inverted]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

# CLOCK TREES
# A flop's tree is the clock gate that its clock pin is traced back to, or free for a register on
# the clock's own tree. The tree builder builds each gate's registers a tree of their own.
set ::tree_of_net [dict create]

proc tree_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { return free }
  if {![dict exists $::tree_of_net $net]} {
    dict set ::tree_of_net $net [trace_tree $net]
  }
  return [dict get $::tree_of_net $net]
}

proc trace_tree {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return free
}
