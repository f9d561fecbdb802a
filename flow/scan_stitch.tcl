# ---------------------------------------------------------------------------
# scan_stitch.tcl   scan chains by clock domain and location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set hclk_chain $::env(SCAN_HCLK_CHAIN)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------

set domain_chains(clk) {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $hclk_chain} {
    lappend domain_chains(clk) $chain
  }
}
set domain_chains(hclk) [list $hclk_chain]

array set domain_flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {![info exists domain_flops($port)]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  set domain($inst) $port
  lappend domain_flops($port) $inst
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# A flop whose D comes straight from another domain, from a reset input as
# in the synchronizer of hresetn, or from a tie cell as in a reset
# synchronizer, is a first stage.  It is stitched just ahead of the flop that
# it feeds, so that its output reaches nothing but that flop and no chain can
# end on it.
array set second_stage {}
array set first_stage {}
foreach inst [array names domain] {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set driver [net_driver $data_net]
  if {$driver eq "NULL"} {
    set from_reset 0
    foreach bterm [$data_net getBTerms] {
      if {[$bterm getName] in $::env(RESET_PORTS)} {
        set from_reset 1
      }
    }
    if {!$from_reset} {
      continue
    }
  } else {
    set source [$driver getInst]
    set crossing [expr {[info exists domain($source)] && $domain($source) ne $domain($inst)}]
    if {!$crossing && ![is_tie $source]} {
      continue
    }
  }
  set out_net [[$inst findITerm Q] getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getBTerm] ne "NULL"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![info exists domain($next)]
      || $domain($next) ne $domain($inst)} {
    continue
  }
  set second_stage($inst) $next
  set first_stage($next) $inst
}
puts "scan: [array size second_stage] synchronizer first stages kept ahead of their second stage"

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc with_first_stages {inst} {
  set order [list $inst]
  while {[info exists ::first_stage($inst)]} {
    set inst $::first_stage($inst)
    set order [linsert $order 0 $inst]
  }
  return $order
}

# Each chain takes a band of rows with an equal share of its domain's flops.
# It runs east through the lower half of its band and back west through the
# upper half, so that both ends lie near its pins on the west edge.
foreach clock {clk hclk} {
  set heads {}
  foreach inst $domain_flops($clock) {
    if {![info exists second_stage($inst)]} {
      lassign [location $inst] x y
      lappend heads [list $inst $x $y]
    }
  }
  set heads [lsort -integer -index 2 $heads]
  set chains $domain_chains($clock)
  set share [expr {double([llength $heads]) / [llength $chains]}]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set band [lrange $heads [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $homeward] {
      lappend order {*}[with_first_stages [lindex $entry 0]]
    }
    set chain_flops([lindex $chains $index]) $order
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst chain position} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_${chain}_${position}"]
    $pin connect $net
  }
  return $net
}

set report [open $::env(PNR_REPORTS)/2_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      error "scan flop [$inst getName] is stitched twice"
    }
    $pin connect $net
    set net [output_net $inst $chain $position]
    incr position
  }

  # The port was tied low until now.  A buffer in front of it is kept as the
  # port's driver, and a port on a tie cell moves to the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [net_driver $port_net]}]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie [net_driver [$input getNet]]
    if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
      error "scan_out\[$chain\] is already driven through [$driver_inst getName]"
    }
    $input disconnect
    $input connect $net
  } elseif {$driver_inst eq "NULL" || [is_tie $driver_inst]} {
    $scan_out connect $net
  } else {
    error "scan_out\[$chain\] is already driven by [$driver_inst getName]"
  }

  puts $report "chain $chain  domain $domain([lindex $flops 0])  length [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain on $domain([lindex $flops 0]), [llength $flops] flops"
}
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![is_tie $inst]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# every scan flop on a chain and on scan_en
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [array names domain] {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
  if {[[$inst findITerm SCE] getNet] ne $scan_en} {
    error "scan flop [$inst getName] has its scan enable off scan_en"
  }
}
