# After the clock trees: macro clock pins, port budgets, timing repair
set block [ord::get_db_block]

proc flow_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc flow_pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Capture band that a pin faces across its macro's halo, or NULL. A cell outside a band's
# members is legalized out of the band, so a buffer at such a pin must join the band.
proc flow_facing_band { block x y } {
  set reach [ord::microns_to_dbu 12]
  foreach region [$block getRegions] {
    if { ![string match capture_* [$region getName]] } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach } {
        return $region
      }
    }
  }
  return "NULL"
}

# The tree builder sizes each driver for the loads it saw, some as clkbuf_1, so a net that
# takes macro clock loads gets a driver of at least clkbuf_4
proc flow_strengthen { net } {
  set inst [[flow_driver $net] getInst]
  if { [regexp {__(clk)?buf_[12]$} [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  }
}

# Nets of the ungated clk tree: driven by a tree cell that reaches the clk port through tree
# cells alone. Leaves are those that drive registers or gates.
# The builder mixes buffers and inverters, so each tree net also keeps its polarity: 1 where an
# odd number of inverters lies between it and the port.
set tree_nets {}
set leaves {}
set inverted {}
foreach net [$block getNets] {
  set driver [flow_driver $net]
  if { $driver == "NULL" } {
    continue
  }
  set walk $driver
  set on_tree 0
  set inversions 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set inst [$walk getInst]
    if { ![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]] } {
      break
    }
    if { [regexp {__(clk)?inv} [[$inst getMaster] getName]] } {
      incr inversions
    }
    set upstream [[$inst findITerm A] getNet]
    if { $upstream == "NULL" } {
      break
    }
    if { [$upstream getName] == "clk" } {
      set on_tree 1
      break
    }
    set walk [flow_driver $upstream]
    if { $walk == "NULL" } {
      break
    }
  }
  if { !$on_tree } {
    continue
  }
  lappend tree_nets $net
  dict set inverted [$net getName] [expr { $inversions % 2 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {__(sdf|sdlclkp|dlxtn)} [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves $net
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 983 "no leaf net of the clk tree found"
}

# Each macro port's clock gate joins the nearest leaf, so a macro is clocked with the registers
# around it, and its read data is captured behind the line's capture gate a little later. A gate
# far from its leaf's driver is reached through a row of buffers, one each 300 um, so the long
# wire neither slows the leaf's registers nor the gate's edge. Repair must leave the rows.
set macro_buffer sky130_fd_sc_hd__buf_8
set step [ord::microns_to_dbu 300]
set far [ord::microns_to_dbu 100]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set gate [[flow_driver [$iterm getNet]] getInst]
    set gate_clock [$gate findITerm CLK]
    if { [$gate_clock getNet] != "NULL" } {
      utl::error FLW 984 "clock gate [$gate getName] was not held off the tree"
    }
    lassign [flow_pin_center $iterm] px py
    set best "NULL"
    set best_distance -1
    foreach net $leaves {
      lassign [flow_pin_center [flow_driver $net]] x y
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }

    # The gate stands at the pin, so that the pin's edge is as sharp as at the data pins. Its
    # largest size is taken, since the second gave 0.16 ns of slew at the pin at ss where the
    # clock buffer of release 1.0 gave 0.10 ns.
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
    set band [flow_facing_band $block $px $py]
    if { $band != "NULL" } {
      $band addInst $gate
    }

    set buffers 0
    set line [regsub {^u_line_buffer_(\d+).*} [$inst getName] {\1}]
    if { [dict get $inverted [$best getName]] } {
      utl::error FLW 992 "leaf [$best getName] of the clk tree carries the inverted clock"
    }
    if { $best_distance <= $far } {
      $gate_clock connect $best
      flow_strengthen $best
    } else {
      # The row starts on the net ahead of the leaf's driver, which reaches the same place, so
      # the leaf keeps its own load
      # Where the leaf's driver is an inverter, the net ahead of it carries the inverted clock,
      # and the row starts one driver further up.
      set leaf_driver [flow_driver $best]
      lassign [flow_pin_center $leaf_driver] dx dy
      set trunk [[[$leaf_driver getInst] findITerm A] getNet]
      if { [lsearch -exact $tree_nets $trunk] >= 0 && [dict get $inverted [$trunk getName]] } {
        set trunk [[[[flow_driver $trunk] getInst] findITerm A] getNet]
      }
      if { [lsearch -exact $tree_nets $trunk] < 0 || [dict get $inverted [$trunk getName]] } {
        set trunk $best
      }
      $gate_clock connect $trunk
      flow_strengthen $trunk
      set count [expr { int(ceil(double($best_distance) / $step)) }]
      set net $trunk
      for { set i 0 } { $i < $count } { incr i } {
        set share [expr { double($i) / $count }]
        set bx [expr { int($dx + $share * ($px - $dx)) }]
        set by [expr { int($dy + $share * ($py - $dy)) }]
        set name "macro_clock_${line}_${pin}_$i"
        insert_buffer -buffer_cell $macro_buffer -net [$net getName] -load_pins [list "[$gate getName]/CLK"] \
          -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] -buffer_name $name \
          -net_name ${name}_net
        set net [$gate_clock getNet]
        [[flow_driver $net] getInst] setDoNotTouch 1
        incr buffers
      }
    }
    $gate setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    utl::info FLW 985 "[format {%s/%s gated by %s on %s, driver %.0f um away, %d buffers} [$inst getName] $pin \
      [$gate getName] [$best getName] [ord::dbu_to_microns $best_distance] $buffers]"
  }
}

# Read data: the macro's outputs may drive 27.56 fF, less than the wire to the capture
# registers, so each gets a buffer at its pin. Repair would take these buffers out again.
set read_buffer sky130_fd_sc_hd__buf_4
set read_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  # Cells outside the capture band are legalized away from it, so the buffers join the band
  set region [$block findRegion "capture_[regsub {^u_line_buffer_(\d+).*} [$inst getName] {\1}]"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2 } {
      continue
    }
    lassign [flow_pin_center $iterm] x y
    set name "read_buffer_[regsub -all {[^0-9a-z_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]"
    insert_buffer -buffer_cell $read_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        [$load getInst] setDoNotTouch 1
        if { $region != "NULL" } {
          $region addInst [$load getInst]
        }
      }
    }
    incr read_buffers
  }
}
utl::info FLW 989 "$read_buffers macro outputs buffered at their pins"

# Macro inputs: the view's tables stop at 0.04 ns of input slew, so each input that logic
# drives gets a buffer at its pin, and the long wire from the logic ends at the buffer. Pins
# tied to a constant keep their tie cell. Repair must leave the buffer and the short net alone,
# or a hold delay cell could land between them.
set input_buffer sky130_fd_sc_hd__buf_4
set input_buffers 0
set banded 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {^(addr0|addr1|din0|wmask0|csb0|web0|csb1)} $pin] || $net == "NULL" } {
      continue
    }
    set driver [flow_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 990 "macro input [$inst getName]/$pin has no driver"
    }
    if { [string match *__conb_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [flow_pin_center $iterm] x y
    set name "input_buffer_[regsub -all {[^0-9a-z_]} "[$inst getName]_$pin" _]"
    insert_buffer -buffer_cell $input_buffer -net [$net getName] -load_pins [list "[$inst getName]/$pin"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set buffer [[flow_driver [$iterm getNet]] getInst]
    $buffer setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    set band [flow_facing_band $block $x $y]
    if { $band != "NULL" } {
      $band addInst $buffer
      incr banded
    }
    incr input_buffers
  }
}
utl::info FLW 991 "$input_buffers macro inputs buffered at their pins, $banded of them in a capture band"

# Register side: the tree builder stops at the register clock mux, so its output gets a tree
# of its own
set mux [$block findInst u_reg_clock_mux.u_cell]
if { $mux == "NULL" } {
  utl::error FLW 986 "no register clock mux u_reg_clock_mux.u_cell"
}
set register_net [[$mux findITerm X] getNet]
clock_tree_synthesis -clk_nets [list [$register_net getName]] -max_skew 0.15 -apply_ndr none

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift the register side runs on clk through the mux. Its clk input is moved to the tree
# net whose arrival, plus the mux and the register side's own tree, meets the clk registers'
# mean arrival at the slow corner, so that shift paths between the two sides see little skew.
set a0 [get_property [get_pins u_reg_clock_mux.u_cell/A0] arrival_max_rise]
set behind [expr { [mean_clock_arrival reg_clk slow] - $a0 }]
set target [expr { [mean_clock_arrival clk slow] - $behind }]
lassign [flow_pin_center [$mux findITerm A1]] mx my
set best "NULL"
set best_gap -1
foreach net $tree_nets {
  set driver [flow_driver $net]
  lassign [flow_pin_center $driver] x y
  if { abs($x - $mx) + abs($y - $my) > [ord::microns_to_dbu 300] } {
    continue
  }
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set gap [expr { abs([get_property [get_pins $pin] arrival_max_rise] - $target) }]
  if { $best_gap < 0 || $gap < $best_gap } {
    set best $net
    set best_gap $gap
  }
}
if { $best == "NULL" } {
  utl::error FLW 987 "no clk tree net within 300 um of the register clock mux"
}
set a1 [$mux findITerm A1]
set old_net [$a1 getNet]
$a1 disconnect
$a1 connect $best
utl::info FLW 988 [format "register clock mux input A1 moved from %s to %s, %.3f ns from the aim of %.3f ns" \
  [$old_net getName] [$best getName] $best_gap $target]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock figures after the tree
set reports $::env(REPORTS_DIR)
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
utl::redirectStringBegin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
set summary [open $reports/cts_summary.txt w]
puts -nonewline $summary [utl::redirectStringEnd]
close $summary
