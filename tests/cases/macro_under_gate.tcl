# ------------------------------------------------------------------------------
# macro_under_gate.tcl: a macro clocked below a clock gate
# ------------------------------------------------------------------------------

# One macro's clock pin moves onto the output net of a clock gate of the
# built tree; the macro clock check must stop on it.

source $::env(FLOW_DIR)/setup.tcl
load_stage cts
source $::env(FLOW_DIR)/macro_clock.tcl

set block [ord::get_db_block]

set gated_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gated_net eq ""} {
  error "planted: no clock gate in the tree"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $gated_net
    puts "planted: [$inst getName] clocked by [$gated_net getName]"
    break
  }
}

check_macro_clocks
