# Reset loads and the resets behind the AHB response, command and copy registers, on a
# synthesized or placed database:
#   RESET_FANIN_DB=build/masthead_pac/floorplan.odb openroad -exit -no_splash scripts/reset_fanin.tcl
# The fan-in of a register is every register that reaches its D pin, or the enable of its
# clock gate, through logic alone. Each is named by the net that resets it, traced back
# through buffers and inverters ("none" for a register without reset).

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform_dir/lef/$master.lef
}
set database build/masthead_pac/floorplan.odb
if {[info exists ::env(RESET_FANIN_DB)]} {
  set database $::env(RESET_FANIN_DB)
}
read_db $database
set block [ord::get_db_block]

proc sequential {inst} {
  return [regexp {^sg13g2_(s?dfr|dlh|dll|s?lgcp)} [[$inst getMaster] getName]]
}

proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reset_of {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [buffer_like $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {[llength [$net getBTerms]]} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  if {$driver ne "" && [string match *tie* [[$driver getMaster] getName]]} {
    return none
  }
  return [$net getName]
}

# registers whose reset pin the net reaches
proc reset_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    } elseif {[buffer_like $inst]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL"} {
        set out [$inst findITerm X]
      }
      incr count [reset_loads [$out getNet]]
    }
  }
  return $count
}

proc fanin {iterm registers_name} {
  upvar $registers_name registers
  set seen {}
  set work [list [$iterm getNet]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    if {[sequential $driver]} {
      dict set registers [$driver getName] [reset_of $driver]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend work [$input getNet]
      }
    }
  }
}

# reset loads
foreach port {rst_smp_n ahb_hresetn} {
  puts "reset loads: port $port [reset_loads [[$block findBTerm $port] getNet]]"
}
foreach name {u_smp_reset_hclk u_smp_reset_fabric u_ahb_reset_step} {
  set bypass [$block findInst $name.u_bypass]
  if {$bypass eq "NULL"} {
    puts "reset loads: $name not present"
    continue
  }
  set net [[$bypass findITerm X] getNet]
  puts "reset loads: $name ([$net getName]) [reset_loads $net]"
}

# fan-in by reset
foreach {label pattern} {
  ahb_hreadyout ahb_hreadyout_reg
  ahb_hresp ahb_hresp_reg
  read_waiting u_ahb.read_waiting_reg
  read_issued u_ahb.read_issued_reg
  control_waiting u_ahb.control_waiting_reg
  start_queued,apply_queued u_ahb.*_queued_reg
  element_cfg u_ahb.element_cfg*
  apply_snapshot u_ahb.u_registers.apply_snapshot*
} {
  set registers {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![sequential $inst]} {
      continue
    }
    incr count
    fanin [$inst findITerm D] registers
    set clock [[$inst findITerm CLK] getNet]
    set gate [driver_of $clock]
    if {$gate ne "" && [string match *lgcp* [[$gate getMaster] getName]]} {
      fanin [$gate findITerm GATE] registers
    }
  }
  set classes {}
  dict for {name reset} $registers {
    dict incr classes $reset
  }
  puts "fan-in: $label ($count registers): [lsort -stride 2 -index 0 $classes]"
}
