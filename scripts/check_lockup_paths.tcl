# Scan lockup outputs and scan inputs reach only SI pins that scan_en selects
#
# LOCKUP_CHECK_DB names a database. At the top (LOCKUP_CHECK_LEVEL=top) every scan_lockup_* latch
# output and every scan_in port is followed through buffers, and each load must be a partition's
# scan input, the SI pin of a scan flop whose SE is on the scan_en net, or the D pin of a
# scan_lockup_* latch (whose own output is checked in turn). In the partition (level partition)
# the same is asked of every scan_in port. The top's functional and BIST modes rely on it for
# their false paths through the lockup latches and from the scan inputs.

set level $::env(LOCKUP_CHECK_LEVEL)
read_db $::env(LOCKUP_CHECK_DB)
set block [ord::get_db_block]

# The scan enable net, followed through buffers.
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Both levels follow the scan_en port's own net. The top's check started from u_pair_0's scan_en
# pin until the ECO's slew repair put buffers between the port and that pin (top-eco-6), after
# which the spine's other enable branches were not found from there.
set enable_net [[$block findBTerm scan_en] getNet]
if {$level eq "top"} {
  set sources {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend sources [[$inst findITerm Q] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      lappend sources [$bterm getNet]
    }
  }
} else {
  set sources {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      lappend sources [$bterm getNet]
    }
  }
}
set enable_nets [buffered_nets $enable_net]

set checked 0
set bad {}
foreach source $sources {
  if {$source eq "NULL"} {
    lappend bad "an unconnected source"
    continue
  }
  set loads 0
  foreach net [buffered_nets $source] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^BUF} $master]} {
        continue
      }
      incr loads
      if {$master eq "dmx_lane_pair" && [string match {scan_in*} $pin]} {
        continue
      }
      if {$level eq "top" && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        continue
      }
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable ne "NULL" && [lsearch -exact $enable_nets $enable] >= 0} {
          continue
        }
        lappend bad "[$inst getName]/SE is not on scan_en"
        continue
      }
      lappend bad "[$net getName] reaches [$inst getName]/$pin ($master)"
    }
  }
  if {$loads == 0} {
    lappend bad "[$source getName] reaches no scan input"
  }
  incr checked
}

puts "lockup paths: $level, [llength $sources] sources checked, [llength $bad] bad loads"
foreach line [lrange $bad 0 19] {
  puts "  $line"
}
if {[llength $sources] == 0 || [llength $bad] > 0} {
  puts "LOCKUP PATHS FAIL"
  exit 1
}
puts "LOCKUP PATHS PASS"
