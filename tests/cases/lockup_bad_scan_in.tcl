# Bad input for scripts/check_lockup_paths.sh: a copy of a scanned top database in which one scan
# input also drives a functional D pin, so that the false path from the scan inputs would hide a
# real path. Written by hand for the check's failing case.
#
#   LOCKUP_BAD_IN=build/apalis_dmx/final.odb LOCKUP_BAD_OUT=/tmp/lockup_bad_top.odb \
#     openroad -exit -no_init tests/cases/lockup_bad_scan_in.tcl
#   scripts/check_lockup_paths.sh /tmp/lockup_bad_top.odb    (must fail)

read_db $::env(LOCKUP_BAD_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match {u_spine/wr_pos*_reg} [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "lockup_bad_scan_in: no wr_pos flop in $::env(LOCKUP_BAD_IN)"
}
set d [$flop findITerm D]
$d disconnect
$d connect $net
puts "lockup_bad_scan_in: [$flop getName]/D moved to [$net getName]"
write_db $::env(LOCKUP_BAD_OUT)
