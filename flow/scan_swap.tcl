# ---------------------------------------------------------------------------
# scan_swap.tcl   scan twins for every flop, clock-gate test pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A buffer passes the test enable on unchanged; anything else between the
# port and a gate is a fault.
proc driven_from {net source} {
  while {$net ne $source} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# A gate that can close during shift breaks its chain, so each gate's test
# enable must come from test_mode.  A gate without a test pin is refused.
set test_mode [port_net test_mode]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp* $master]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {$test_pin eq "NULL"} {
    error "clock gate [$inst getName] ($master) has no test enable"
  }
  set net [$test_pin getNet]
  if {$net eq "NULL" || ![driven_from $net $test_mode]} {
    error "clock gate [$inst getName] has its test enable off test_mode"
  }
  incr gates
}
puts "scan: $gates clock gates with the test enable on test_mode"

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

set scan_en [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [[$inst getMaster] getName]
  set twin [$db findMaster sg13g2_s[string range $master 7 end]]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
}

# Only scan flops may remain: a register that the swap missed has no chain.
set plain 0
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[[$db findMaster $master] getType] eq "BLOCK"} {
    continue
  }
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_*lgcp* $master]} {
    puts "not a scan flop: [get_full_name $cell] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}
puts "scan: [llength $flops] flops swapped for scan flops"
