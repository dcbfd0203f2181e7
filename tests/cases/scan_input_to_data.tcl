# ============================================================================
# scan_input_to_data.tcl  Scan input wired to a flop's data pin
# ============================================================================

foreach name {CASE_ODB CASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# The first scan flop by name loses its D net to scan_in[0]
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
set names {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  puts "ERROR: no scan flop"
  exit 1
}
set flop [$block findInst [lindex [lsort $names] 0]]
set data [$flop findITerm D]
$data disconnect
$data connect $scan_net
puts "[$flop getName]/D now on [$scan_net getName]"
write_db $::env(CASE_OUT)
