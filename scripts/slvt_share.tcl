# Threshold flavour share

set input [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : ""}]
set top [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : ""}]
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

proc fail {message} {
  puts "slvt: $message"
  puts "slvt: FAIL"
  exit 1
}

if {$input eq ""} {
  fail "set SLVT_INPUT to a netlist (.v) or a database (.odb)"
}
if {![file isfile $input]} {
  fail "$input does not exist"
}
puts "slvt: reading $input"

# Count the masters of a database
# A database also gives each master's class, which sorts out macros,
# hardened blocks and physical cells without relying on names.
array unset count
array unset class
if {[string match *.odb $input]} {
  if {[catch {read_db $input} message]} {
    fail "cannot read $input: $message"
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr count([$master getName])
    set class([$master getName]) [$master getType]
  }
  set top [$block getName]
} else {
  # Count the cells of each netlist module
  # A statement that starts with two names and an opening parenthesis is an
  # instance. Instances of modules defined in the netlist are expanded, so a
  # hierarchical netlist counts every copy.
  set handle [open $input]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  array unset cells
  set modules {}
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
    }
    if {[regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
      set module [string trimleft $name \\]
      lappend modules $module
      set cells($module) {}
      continue
    }
    if {$module eq "" || ![regexp {^([A-Za-z_][\w$]*|\\\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> cell]} {
      continue
    }
    set cell [string trimleft $cell \\]
    if {$cell in {input output inout wire reg assign supply0 supply1 tri}} {
      continue
    }
    lappend cells($module) $cell
  }
  if {[llength $modules] == 0} {
    fail "$input holds no module"
  }

  # Find the top as the module that no other instantiates
  if {$top eq ""} {
    set used {}
    foreach module $modules {
      foreach cell $cells($module) {
        if {$cell in $modules} {
          lappend used $cell
        }
      }
    }
    set roots {}
    foreach module $modules {
      if {$module ni $used} {
        lappend roots $module
      }
    }
    if {[llength $roots] != 1} {
      fail "cannot tell the top among [join $roots {, }]; set SLVT_TOP"
    }
    set top [lindex $roots 0]
  }
  if {$top ni $modules} {
    fail "module $top is not in $input"
  }

  # Expand the hierarchy from the top
  set pending [list $top]
  while {[llength $pending]} {
    set module [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach cell $cells($module) {
      if {$cell in $modules} {
        lappend pending $cell
      } else {
        incr count($cell)
      }
    }
  }
}

# Sort the cells by flavour
array unset flavour_count
set physical {}
set excluded {}
set logic 0
foreach flavour {SL L R SRAM} {
  set flavour_count($flavour) 0
}
foreach master [lsort [array names count]] {
  set type [expr {[info exists class($master)] ? $class($master) : ""}]
  if {[string match BLOCK* $type] || [string match PAD* $type] || [string match COVER* $type] \
      || ![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
    lappend excluded "$master $count($master)"
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] \
      || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical "$master $count($master)"
    continue
  }
  incr flavour_count($flavour) $count($master)
  incr logic $count($master)
}
if {$logic == 0} {
  fail "$top has no standard cells"
}

# Report the shares
puts "slvt: $top, $logic standard cells"
foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM} {
  if {$flavour_count($flavour) || $flavour ne "SRAM"} {
    puts [format "slvt: %-5s %8d cells %6.2f%%" $label $flavour_count($flavour) \
      [expr {100.0 * $flavour_count($flavour) / $logic}]]
  }
}
puts "slvt: fill, tap and decap (not counted): [expr {[llength $physical] ? [join $physical {, }] : {none}}]"
puts "slvt: macros and blocks (not counted): [expr {[llength $excluded] ? [join $excluded {, }] : {none}}]"
if {[llength $excluded]} {
  puts "slvt: the cells inside a hardened block count at the block's own level"
}

set share [expr {100.0 * $flavour_count(SL) / $logic}]
if {$share > $limit_pct} {
  puts [format "slvt: SLVT is %.2f%% of the cells, over the limit of %.0f%%" $share $limit_pct]
  puts "slvt: FAIL"
  exit 1
}
puts [format "slvt: PASS (SLVT %.2f%% of %d cells, limit %.0f%%)" $share $logic $limit_pct]
