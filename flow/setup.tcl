# Naiad-RX seven-layer technology

source [file join [file dirname [info script]] lib.tcl]

# Drop every layer above M7, and the vias and via rules that touch one
set removed {V7 M8 V8 M9 V9 Pad}
set kit_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lines [split [read [open $kit_lef]] \n]
set kept {}
set block {}
set block_name {}
foreach line $lines {
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block [list $line]
    continue
  }
  if {$block_name ne ""} {
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*$" $line]} {
      set touches 0
      foreach inner $block {
        if {[regexp {^\s*LAYER\s+(\S+)} $inner -> layer] && $layer in $removed} {
          set touches 1
        }
      }
      if {!$touches} {
        lappend kept {*}$block
      } else {
        puts "setup: removed [lindex $block 0]"
      }
      set block_name {}
    }
    continue
  }
  lappend kept $line
}

file mkdir [file dirname $tech_lef]
set out [open $tech_lef w]
puts $out [join $kept \n]
close $out

# Check that nothing above M7 is left
set text [join $kept \n]
foreach layer $removed {
  if {[regexp "(LAYER|VIA|VIARULE)\\s+$layer\\M" $text] || [regexp "\\mLAYER\\s+$layer\\s*;" $text]} {
    error "setup: $layer is still in $tech_lef"
  }
}
puts "setup: wrote $tech_lef without [join $removed {, }]"
