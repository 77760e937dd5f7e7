# PAD ORDER BY EDGE
# West and east run south to north, north and south run west to east.
# VDD, VSS, IOVDD and IOVSS stand for the next unused supply pad of that kind.
proc bus { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set pad_order [dict create \
  west [concat [bus link_data 0 3] VDD [bus link_data 4 7] link_clk link_ctl \
    [bus link_data 8 11] VSS [bus link_data 12 15] clk rst_n IOVDD test_mode irq] \
  south [concat spi_sclk spi_cs_n spi_mosi spi_miso VDD [bus pc_data 0 3] IOVSS \
    [bus pc_data 4 7] pc_clk pc_de [bus pc_data 8 11] VSS [bus pc_data 12 15]] \
  north [concat [bus pa_data 0 3] VDD [bus pa_data 4 7] pa_clk pa_de VSS \
    [bus pa_data 8 11] VDD [bus pa_data 12 15] IOVDD IOVSS IOVDD] \
  east [concat [bus pb_data 0 3] VSS [bus pb_data 4 7] pb_clk pb_de VDD \
    [bus pb_data 8 11] VSS [bus pb_data 12 15] IOVSS IOVDD IOVSS]]

set supply_masters [dict create \
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]

# Resolve the order to pad instances: signal pads by the port on their pad
# pin, supply pads by master in name order.
proc pad_instances { pad_order supply_masters } {
  set block [ord::get_db_block]
  set by_port [dict create]
  set supplies [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $master] } {
      continue
    }
    set pad_pin [$inst findITerm pad]
    if { $pad_pin == "NULL" } {
      dict lappend supplies $master [$inst getName]
      continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
      dict set by_port [$bterm getName] [$inst getName]
    }
  }
  dict for { master names } $supplies {
    dict set supplies $master [lsort -dictionary $names]
  }

  set plan [dict create]
  dict for { edge entries } $pad_order {
    set names {}
    foreach entry $entries {
      if { [dict exists $supply_masters $entry] } {
        set master [dict get $supply_masters $entry]
        if { ![dict exists $supplies $master] || [llength [dict get $supplies $master]] == 0 } {
          utl::error FLW 901 "No $master pad left for the $edge edge."
        }
        set list [dict get $supplies $master]
        lappend names [lindex $list 0]
        dict set supplies $master [lrange $list 1 end]
      } else {
        if { ![dict exists $by_port $entry] } {
          utl::error FLW 902 "Port $entry has no pad."
        }
        lappend names [dict get $by_port $entry]
        dict unset by_port $entry
      }
    }
    dict set plan $edge $names
  }
  if { [dict size $by_port] != 0 } {
    utl::error FLW 903 "Pads without an edge: [dict keys $by_port]"
  }
  dict for { master names } $supplies {
    if { [llength $names] != 0 } {
      utl::error FLW 904 "Supply pads without an edge: $names"
    }
  }
  return $plan
}

# A supply pad gets a filler gap on each side, because the kit's supply pads
# break its rules where they abut another pad or a corner.
proc pad_is_supply { name } {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [regexp {^sg13g2_IOPad(IO)?(Vdd|Vss)$} $master]
}

proc edge_gaps { names } {
  set gaps 0
  set previous 0
  foreach name $names {
    set supply [pad_is_supply $name]
    if { $supply || $previous } {
      incr gaps
    }
    set previous $supply
  }
  return [expr { $gaps + $previous }]
}
