# PORT REGISTER NETS
# Each output pad is driven straight from its port register, so a port path's
# delay is the register's and the pad's, and no buffer in between can mend its
# budget. A setup repair that chases such a budget rebuffers the register's
# other loads instead: at global route it strung 89 buffers onto the scan
# branch of port A's port_data[0] and left capture setup there at -5.881 ns
# (design review, DR-65). Every setup repair of the flow therefore holds the
# nets from the pads' core-side inputs back to their registers (through any
# buffer or inverter on the way); hold repair leaves them free, since the scan
# branches may need hold delay.
proc ::port_register_nets { } {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin {c2p c2p_en} {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
        if { [$net isSpecial] || [lsearch -exact $nets $net] >= 0 } {
          break
        }
        lappend nets $net
        set driver [$net getFirstOutput]
        if { $driver == "NULL" } {
          break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
          break
        }
        set net [[$source findITerm A] getNet]
      }
    }
  }
  return $nets
}

proc ::hold_port_nets { } {
  set ::held_port_nets {}
  foreach net [::port_register_nets] {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net eq "" || $sta_net eq "NULL" } {
      utl::error FLW 985 "Net [$net getName] into an output pad is not in the timing graph."
    }
    set_dont_touch $sta_net
    lappend ::held_port_nets $sta_net
  }
  if { [llength $::held_port_nets] == 0 } {
    utl::error FLW 985 "No net into an output pad found."
  }
  utl::info FLW 988 "[llength $::held_port_nets] nets from port registers to output pads held from setup repair."
}

proc ::release_port_nets { } {
  foreach sta_net $::held_port_nets {
    unset_dont_touch $sta_net
  }
  set ::held_port_nets {}
}
