# Lane port registers by the specification's rule (section Lane): the first
# and last flops on each path from or to a lane port, through any
# combinational logic. Besides the flops that the flow's rule finds (wired to
# a port through buffers only, flow/scripts/port_registers.tcl), this finds
# the ring node's input registers (packet position, address and write data),
# which its packet decode feeds. Clock, reset and test ports are left out, as
# in the flow's rule.

source flow/scripts/port_registers.tcl

# A combinational standard cell, through which a port's path runs on to the
# next flop; clock gates and other sequential cells end it
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && [string match CORE* [$master getType]]}]
}

proc spec_port_registers {} {
  set block [ord::get_db_block]
  set skipped {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in scan_out}
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    regsub {\[.*} [$bterm getName] {} bus
    if {$bus in $skipped} continue
    set nets [list $net]
    set seen [dict create [$net getName] 1]

    # Inputs, forward to the data pins of the first flops
    if {[$bterm getIoType] eq "INPUT"} {
      while {[llength $nets]} {
        set nets [lassign $nets load_net]
        foreach iterm [$load_net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] $inst
            }
          } elseif {[is_logic $inst]} {
            foreach output [$inst getITerms] {
              set output_net [$output getNet]
              if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen [$output_net getName]]} {
                dict set seen [$output_net getName] 1
                lappend nets $output_net
              }
            }
          }
        }
      }
      continue
    }

    # Outputs, back to the last flops
    while {[llength $nets]} {
      set nets [lassign $nets driven_net]
      set driver [$driven_net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        dict set found [$inst getName] $inst
      } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $seen [$input_net getName]]} {
            dict set seen [$input_net getName] 1
            lappend nets $input_net
          }
        }
      }
    }
  }
  return [dict values $found]
}
