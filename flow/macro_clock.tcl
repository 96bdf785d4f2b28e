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

# ------------------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------------------

# Late arrival of the rising clk edge at a pin, at the slow corner, in ps.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin -scene slow -digits 3]
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} $line -> early late]} {
      return $late
    }
  }
  error "macro clock: no clk arrival at [get_full_name $pin]: $text"
}

# Clock pins of the registers that feed a macro's inputs or capture its
# outputs
proc macro_registers {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getName] eq "clk" || [$mterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins $name/[$mterm getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1} {
      lappend registers $clock_pin
    }
  }
  return [lsort -unique $registers]
}

proc macro_offset {inst target} {
  estimate_parasitics $::macro_clock_parasitics
  expr {[clock_arrival [get_pins [$inst getName]/clk]] - $target}
}

# Puts a cell ahead of the macro buffer, on the buffer's input net.
proc insert_macro_delay {buffer master} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "clock_macro_delay_$index"] ne "NULL" || [$block findNet "clock_macro_delay_net_$index"] ne "NULL"} {
    incr index
  }
  set input_net [[$buffer findITerm A] getNet]
  set cell [odb::dbInst_create $block $master "clock_macro_delay_$index"]
  set net [odb::dbNet_create $block "clock_macro_delay_net_$index"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $cell setLocation {*}[$buffer getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_macro_delay {buffer cell} {
  set net [[$buffer findITerm A] getNet]
  set input_net [[$cell findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $input_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# The delay cell right ahead of the macro buffer, if any
proc macro_delay_ahead {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_macro_delay_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Each macro is clocked at MACRO_CLOCK_OFFSET from the mean arrival, at the
# slow corner, of the registers around it. A late macro first loses delay
# cells and then moves its buffer up its own free branch; an early one gains
# delay cells ahead of its buffer. The buffer's size then trims what is left.
# No gate ever delays a macro.
proc balance_macro_clocks {parasitics} {
  set ::macro_clock_parasitics $parasitics
  set db        [ord::get_db]
  set aim       $::env(MACRO_CLOCK_OFFSET)
  set tolerance $::env(MACRO_CLOCK_TOLERANCE)
  set delay_cells  [lmap name $::env(MACRO_CLOCK_DELAY_CELLS) {$db findMaster $name}]
  set buffer_cells [lmap name $::env(MACRO_CLOCK_BUFFERS) {$db findMaster $name}]
  set worst 0.0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set registers [macro_registers $inst]
    if {![llength $registers]} {
      error "macro clock: [$inst getName] has no registers around it"
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set mean   [expr {$sum / [llength $registers]}]
    set target [expr {$mean + $aim}]
    set offset [macro_offset $inst $target]
    set before $offset

    # Late
    while {$offset > $tolerance} {
      set cell [macro_delay_ahead $buffer]
      if {$cell ne ""} {
        remove_macro_delay $buffer $cell
      } else {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upper_net [[[$driver getInst] findITerm A] getNet]
        if {![clock_net_is_free $upper_net]} break
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper_net
      }
      set offset [macro_offset $inst $target]
    }

    # Early
    foreach master $delay_cells {
      while {$offset < -$tolerance} {
        set cell [insert_macro_delay $buffer $master]
        set trial [macro_offset $inst $target]
        if {$trial > $tolerance} {
          remove_macro_delay $buffer $cell
          break
        }
        set offset $trial
      }
    }

    # Buffer size
    if {abs($offset) > $tolerance} {
      set best_master [$buffer getMaster]
      set best $offset
      foreach master $buffer_cells {
        $buffer swapMaster $master
        set trial [macro_offset $inst $target]
        if {abs($trial) < abs($best)} {
          set best $trial
          set best_master $master
        }
      }
      $buffer swapMaster $best_master
      set offset [macro_offset $inst $target]
    }

    set worst [expr {max($worst, abs($offset))}]
    puts [format "macro clock: %-36s %4d registers at %6.1f ps, macro %+6.1f ps before, %+6.1f ps after, buffer %s" \
      [$inst getName] [llength $registers] $mean [expr {$before + $aim}] [expr {$offset + $aim}] [[$buffer getMaster] getName]]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_macro_delay_* [$inst getName]]} {
      incr cells
    }
  }
  puts [format "macro clock: %d delay cells, worst %.1f ps from the aim of %+.1f ps" $cells $worst $aim]
}
