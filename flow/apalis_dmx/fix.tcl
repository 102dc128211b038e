# Apalis-DMX top: route repair on the ECO's routed database
#
# The ECO's detailed route of every signal net ends with some markers where the router's last
# passes still found shorts and spacing faults. This stage reads the ECO's database with its wires
# and runs the detailed router again on it: the router keeps the routed nets and works only on the
# markers' surroundings, so no net that is clean moves. TOP_FIX_PASSES sets the router's passes
# (0 copies the ECO's database unchanged). The result is kept only when it has fewer markers than
# the ECO's route; otherwise the ECO's database goes on, and the log says so.

source [file dirname [info script]]/setup.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 14}]

set reports $top_dir/reports
file mkdir $reports
set passes [expr {[info exists ::env(TOP_FIX_PASSES)] ? $::env(TOP_FIX_PASSES) : 0}]

# markers in a router report: each starts with a 'violation type' line
proc count_markers {file} {
  if {![file exists $file]} {
    error "fix: no router report $file"
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# the ECO's last pass wrote the report of its route
set eco_reports [lsort -dictionary [glob -nocomplain $reports/eco_drc_pass*.rpt]]
if {[llength $eco_reports] == 0} {
  error "fix: the ECO's router report is missing"
}
set eco_report [lindex $eco_reports end]
set before [count_markers $eco_report]
puts "fix: the ECO's route has $before markers ([file tail $eco_report])"

if {$passes == 0 || $before == 0} {
  puts "fix: not run ([expr {$passes == 0 ? {TOP_FIX_PASSES=0} : {no marker}}]), the ECO's database goes on unchanged"
  file copy -force $top_dir/eco.odb $top_dir/fix.odb
  exit 0
}

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/eco.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set start [clock seconds]
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1 -droute_end_iter [expr {$passes - 1}]
set after [count_markers $reports/fix_drc.rpt]
puts [format "fix: %d passes in %.0f minutes, %d markers to %d" $passes \
  [expr {([clock seconds] - $start) / 60.0}] $before $after]
if {$after < $before} {
  write_db $top_dir/fix.odb
} else {
  puts "fix: no gain, the ECO's database goes on unchanged"
  file copy -force $top_dir/eco.odb $top_dir/fix.odb
}
