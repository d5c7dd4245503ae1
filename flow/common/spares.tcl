# Spare cells and their tie nets from the group table, placed beside their anchors for the legalization that follows.
# Cells that the table moves into a cluster stand legally side by side and are held there, so that the legalization
# places the others around them.

set block [ord::get_db_block]
set db [ord::get_db]
foreach row [$block getRows] {
  set spare_row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc spare_place {inst x y} {
  set y_dbu [ord::microns_to_dbu $y]
  if {![info exists ::spare_row_orient($y_dbu)]} { error "spares: no row at y $y um for [$inst getName]" }
  $inst setOrient $::spare_row_orient($y_dbu)
  $inst setLocation [ord::microns_to_dbu $x] $y_dbu
  $inst setPlacementStatus PLACED
}

set table [open $::env(SPARE_TABLE)]
set lines [split [string trim [read $table]] \n]
close $table

# cells first, then the nets that join them
set lines [concat [lsearch -all -inline -regexp $lines {^(cell|move),}] [lsearch -all -inline -regexp $lines {^net,}] \
  [lsearch -all -inline -regexp $lines {^load,}] [lsearch -all -inline -regexp $lines {^(?!cell,|move,|net,|load,)}]]
set spares {}
set moved 0
foreach line $lines {
  set fields [split $line ,]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master x y group
      set lib_cell [$db findMaster $master]
      if {$lib_cell eq "NULL"} { error "spares: no cell $master" }
      set inst [odb::dbInst_create $block $lib_cell $name]
      if {$inst eq "NULL"} { error "spares: $name exists already" }
      spare_place $inst $x $y
      lappend spares $inst
    }
    move {
      lassign $fields kind name master x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "spares: no cell $name to move" }
      spare_place $inst $x $y
      $inst setPlacementStatus FIRM
      incr moved
    }
    net {
      lassign $fields kind name driver pin
      set net [odb::dbNet_create $block $name]
      [[$block findInst $driver] findITerm $pin] connect $net
    }
    load {
      lassign $fields kind name inst pin
      [[$block findInst $inst] findITerm $pin] connect [$block findNet $name]
    }
    default {
      error "spares: unread line $line"
    }
  }
}

# Gates, tie cells and tie nets are held dont_touch so that no repair removes, sizes or buffers them. Flops stay
# free, since the clock tree builder stops on a held flop.
set held 0
foreach inst $spares {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr held
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "spares: [llength $spares] cells, $held of them held, $moved cells moved beside their registers"
