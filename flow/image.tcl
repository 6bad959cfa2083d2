# Gardiner-RSF layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

# Leave the fillers and taps out of the picture, so the placed cells show between them
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "image: $physical fillers and taps left out"

# Keep only the cells whose names match, where asked, such as the spare clusters
if {[info exists ::env(IMAGE_KEEP)] && $::env(IMAGE_KEEP) ne ""} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp $::env(IMAGE_KEEP) [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "image: $dropped cells left out, those matching $::env(IMAGE_KEEP) kept"
}

# Leave the power grid out, and take the signal wiring out where asked
# The wires are destroyed in this session rather than hidden, because the renderer then skips the cells.
set options [list {Nets/Power false} {Nets/Ground false}]
if {[info exists ::env(IMAGE_WIRING)] && $::env(IMAGE_WIRING) eq "off"} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
  puts "image: wiring of $wired nets left out"
}

# Keep only the wiring of the nets listed in a file, where asked, such as a metal-only change's nets
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
  set handle [open $::env(IMAGE_NETS)]
  set kept [dict create]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set kept $name 1
    }
  }
  close $handle
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $kept [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
  puts "image: wiring of $dropped nets left out, [dict size $kept] listed nets kept"
}

# Draw the cells, SRAM outlines, reserved M7 bands and pins
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$arguments $::env(IMAGE_FILE)
