set design maluku_fsi
set database build/flow/final/$design.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set out_dir build/flow/views_out
if {[info exists ::env(VIEWS_OUT)]} {
  set out_dir $::env(VIEWS_OUT)
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUT
# The floorplan's met1 to met3 obstructions over the monitor corner only keep
# the router out, and no metal is drawn there. They are dropped in this session
# (the database is never written), so the abstract leaves the corner open to
# the top as the layout does.
set keepout [expr {round(200.0 * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $keepout && [$box yMax] <= $keepout} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT
# The cells' pwell rectangles, one for every instance with fill and taps, are
# dropped from the obstructions. The kit has no pwell mask, and they would make
# up 99% of the file.
set lef $out_dir/$design.lef
write_abstract_lef $lef.raw
set input [open $lef.raw]
set output [open $lef w]
puts $output "# Written by make views (flow/views.tcl) from the final database, $design.odb."
set in_obstructions 0
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer eq "pwell"}]
  } elseif {$in_obstructions && [regexp {^\s+END\s*$} $line]} {
    set in_obstructions 0
    set skip 0
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
file delete $lef.raw

# SUPPLY PINS
# Each supply pin must come out with its use and every met5 strap of the layout.
set handle [open $lef]
set text [read $handle]
close $handle
foreach {name use} {VPWR POWER VGND GROUND} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the database has no $name pin"
  }
  set boxes 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        error "$name has a shape on [[$box getTechLayer] getName], not met5"
      }
      incr boxes
    }
  }
  if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} {
    error "$lef has no pin $name"
  }
  if {![regexp "USE $use ;" $body]} {
    error "$name is not a [string tolower $use] pin in $lef"
  }
  set rects [regexp -all {\sRECT\s} $body]
  if {[regexp -all {LAYER} $body] != 1 || ![regexp {LAYER met5 ;} $body] || $rects != $boxes} {
    error "$name in $lef has $rects rectangles, the layout has $boxes on met5"
  }
  puts "$name: $use, $boxes met5 straps"
}

# NETLISTS
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
