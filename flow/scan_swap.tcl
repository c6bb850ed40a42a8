# Scan flop swap: every flop but the synchronisers becomes an SDFHx1 of its own Vt

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    continue
  }
  set name [$inst getName]

  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # Only plain rising-edge flops are expected, since no kit scan flop has a
  # reset and the chains are stitched on rising edges.
  if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    error "scan swap: $name is a $master, which has no scan equivalent"
  }

  # SDFHx1 has two more pins than the flop, so swapMaster refuses it. The
  # instance is made again under its own name with the same connections.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "Scan swap: $swapped flops made SDFHx1, $kept synchroniser flops kept"
