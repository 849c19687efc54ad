# Scan flop swap

source flow/platform.tcl
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)

read_db $db_in
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  error "scan: scan_en drives nothing"
}

# Swap each flop for its scan twin under the same name
# The kit's scan flops have extra pins (SE, SI), so the instance is rebuilt
# rather than given a new master, and every net goes back on its pin. SE
# joins scan_en now; SI stays open until the chains are stitched.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  if {$twin eq "NULL"} {
    error "scan: no master [dict get $scan_twin $master_name]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

# Stop on a flop that has no scan twin
if {[llength $missing]} {
  error "scan: [llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
}
puts "scan: $swapped flops swapped for scan flops, SE on [$enable_net getName]"

# Write the checkpoint
write_db $db_out
puts "scan: wrote $db_out"
