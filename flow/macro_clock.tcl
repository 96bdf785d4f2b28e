# ------------------------------------------------------------------------------
# macro_clock.tcl: free-running clock paths of the macros
# ------------------------------------------------------------------------------

# True when the net reaches the clk port through buffers and inverters alone.
proc clock_net_is_free {net} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set seen 0
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr seen] > 64} {
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

# Every macro clock pin must hang on a free-running net: a clock gate above a
# macro would drop the edges that sample its address and write data.
proc check_macro_clocks {} {
  set gated {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} {
      error "macro clock check: [$inst getName] has no pin clk"
    }
    set net [$pin getNet]
    if {$net eq "NULL" || ![clock_net_is_free $net]} {
      lappend gated [$inst getName]
    }
    incr count
  }
  if {[llength $gated]} {
    error "macro clock check: [llength $gated] of $count macro clock pins have a clock gate or another cell in their fan-in: [join $gated {, }]"
  }
  puts "macro clock check: $count macro clock pins reach clk through buffers alone"
}
