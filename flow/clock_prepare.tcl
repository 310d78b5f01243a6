# Before the clock trees

# Constraints with the lockup latches' exceptions, which the stage's copy lacks
read_sdc $::env(CONSTRAINTS_SDC)

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Each macro clock pin is driven by its port's clock gate. The gates' clock inputs are taken off
# the clock net here and hung on the register tree once it is built (flow/clock_built.tcl).
# Left on, they would get a tree of their own, which is not balanced against the registers
# that capture the macros' read data.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 980 "macro clock pin [$inst getName]/$pin is on no net"
    }
    set gate "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "NULL" || ![string match *__sdlclkp_* [[$gate getMaster] getName]] } {
      utl::error FLW 981 "macro clock pin [$inst getName]/$pin is not driven by a clock gate"
    }
    if { [llength [$net getITerms]] != 2 } {
      utl::error FLW 979 "clock gate [$gate getName] drives more than [$inst getName]/$pin"
    }
    set clock_input [$gate findITerm CLK]
    if { [$clock_input getNet] == "NULL" || [[$clock_input getNet] getName] != "clk" } {
      utl::error FLW 978 "clock gate [$gate getName] is not on clk"
    }
    $clock_input disconnect
    incr held
  }
}
utl::info FLW 982 "$held macro clock gates held off the clock net for the tree"
