# Clock branch helpers of the routed ECO steps (flow/eco.tcl, flow/eco_hold.tcl)

# Clock cells from a register's clock pin up to the port, nearest first
proc clock_chain {inst {pin CLK}} {
  set chain {}
  set iterm [$inst findITerm $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [llength $chain] > 40} {
      break
    }
    lappend chain $cell
    set iterm "NULL"
    foreach pin {A CLK} {
      set next [$cell findITerm $pin]
      if {$next ne "NULL"} {
        set iterm $next
        break
      }
    }
  }
  return $chain
}

# The next faster flavour of a master, or "" for SLVT
proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0 \
      && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} {
    return ""
  }
  foreach lib $::db_libs {
    set found [$lib findMaster $faster]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

# The clock pin of a register or of a macro
proc clock_pin {inst} {
  foreach pin {CLK clk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

