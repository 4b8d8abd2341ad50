# Naiad-RX layout faults

# Take the outline, the spare prefix and the libraries from the flow
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]

# Name the fault and its folder, beside the builds unless FAULT_DIR names another
set fault $::env(FAULT)
set known_faults {die utilization spare_missing spare_moved spare_output spare_input spare_chain spare_listed pin_layer west_order spare_release}
if {$fault ni $known_faults} {
  error "faults: no fault $fault; one of $known_faults"
}
set source_layout [file normalize $::env(FAULT_LAYOUT)]
set faults_dir [file join [file dirname [file dirname $build_dir]] faults]
if {[info exists ::env(FAULT_DIR)] && $::env(FAULT_DIR) ne ""} {
  set faults_dir [file normalize $::env(FAULT_DIR)]
}
set fault_build [file join $faults_dir $fault]

# Keep bad copies out of the repository
if {[string first $project_dir/ $fault_build/] == 0} {
  error "faults: $fault_build lies in the repository"
}
if {![file isfile $source_layout]} {
  error "faults: no layout $source_layout"
}

# Copy the good build's inputs of the checks into a build folder of its own, so that a rebuild leaves it whole.
# Only the platform folder, with the seven-layer technology, is linked
file delete -force $fault_build
file mkdir $fault_build
file link -symbolic $fault_build/platform $build_dir/platform
foreach name {1_synth.v power_sources.toml naiad_rx.pin_order scan_chains.txt} {
  if {[file exists $build_dir/$name]} {
    file copy $build_dir/$name $fault_build/$name
  }
}
set fault_layout $fault_build/[file tail $source_layout]
puts "faults: planting $fault in $source_layout as $fault_layout"

read_libraries
read_db $source_layout
set block [ord::get_db_block]
set db [ord::get_db]

# Move a pin's shape
proc move_pin {name layer_name box} {
  set bterm [[ord::get_db_block] findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] {*}$box
  $bpin setPlacementStatus PLACED
}

# Read a pin's layer and box
proc pin_shape {name} {
  set shape [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# Pick spares by prefix
proc spares {objects} {
  lmap object $objects {expr {[string match ${::spare_prefix}* [$object getName]] ? $object : [continue]}}
}

# Lift the spares' dont_touch and FIRM status while planting; both come back before the copy is written
foreach inst [spares [$block getInsts]] {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net [spares [$block getNets]] {
  $net setDoNotTouch 0
}

# The layout is the same unless the fault changes it
set changed 1
switch $fault {
  die {
    # Grow the die by a row pair north and two east, which keeps 2:1 and every pin on its edge
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 1.08]}] [expr {[$die yMax] + [dbu 0.54]}]]
    puts [format "faults: die now %.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
  }
  utilization {
    # Count the outline against another synthesis
    file copy -force [file normalize $::env(FAULT_SYNTH)] $fault_build/1_synth.v
    puts "faults: 1_synth.v now names $::env(FAULT_SYNTH)"
    set changed 0
  }
  spare_missing {
    odb::dbInst_destroy [$block findInst ${spare_prefix}r2c05_nand]
    puts "faults: removed ${spare_prefix}r2c05_nand"
  }
  spare_moved {
    set inst [$block findInst ${spare_prefix}r1c03_flop]
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + [dbu 10.0]}] [lindex $location 1]
    puts "faults: moved ${spare_prefix}r1c03_flop 10 um east"
  }
  spare_output {
    # Join two outputs of one group
    set net [odb::dbNet_create $block fault_spare_output]
    foreach kind {inv0 inv1} {
      [[$block findInst ${spare_prefix}r0c00_$kind] findITerm Y] connect $net
    }
    puts "faults: joined the outputs of ${spare_prefix}r0c00_inv0 and _inv1"
  }
  spare_input {
    # Tie one input to the neighbouring group's tie net
    set iterm [[$block findInst ${spare_prefix}r3c07_nand] findITerm B]
    $iterm disconnect
    $iterm connect [$block findNet ${spare_prefix}r3c08_tie]
    puts "faults: ${spare_prefix}r3c07_nand/B now on ${spare_prefix}r3c08_tie"
  }
  spare_chain {
    # Splice a spare flop into a chain ahead of a stitched flop, on that flop's clock and scan enable
    set spare [$block findInst ${spare_prefix}r0c00_flop]
    set target ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        set driver [[[$inst findITerm SI] getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
          set target $inst
          break
        }
      }
    }
    set link_net [[$target findITerm SI] getNet]
    foreach pin {SI SE CLK} {
      [$spare findITerm $pin] disconnect
    }
    [$spare findITerm SI] connect $link_net
    [$spare findITerm SE] connect [[$target findITerm SE] getNet]
    [$spare findITerm CLK] connect [[$target findITerm CLK] getNet]
    set spliced [odb::dbNet_create $block fault_spare_chain]
    [$spare findITerm QN] connect $spliced
    [$target findITerm SI] disconnect
    [$target findITerm SI] connect $spliced
    puts "faults: ${spare_prefix}r0c00_flop spliced into a chain ahead of [$target getName]"
  }
  spare_listed {
    # List a spare flop in the first chain of the chain file
    set input [open $build_dir/scan_chains.txt]
    set output [open $fault_build/scan_chains.txt w]
    set first 1
    while {[gets $input line] >= 0} {
      puts $output $line
      if {$first && [string match "chain *" $line]} {
        puts $output "  ${spare_prefix}r4c11_flop"
        set first 0
      }
    }
    close $input
    close $output
    puts "faults: ${spare_prefix}r4c11_flop listed in the first chain"
    set changed 0
  }
  pin_layer {
    # Put one south pin on M4, and write the pin order file as the pin stage would
    move_pin snr_data\[5\] M4 [lindex [pin_shape snr_data\[5\]] 1]
    write_pin_order $fault_build/naiad_rx.pin_order
    puts "faults: snr_data\[5\] now on M4"
  }
  west_order {
    # Swap two west pins, and write the pin order file as the pin stage would
    set lower [pin_shape apb_paddr\[3\]]
    set upper [pin_shape apb_paddr\[4\]]
    move_pin apb_paddr\[3\] {*}$upper
    move_pin apb_paddr\[4\] {*}$lower
    write_pin_order $fault_build/naiad_rx.pin_order
    puts "faults: apb_paddr\[3\] and apb_paddr\[4\] swapped"
  }
  spare_release {
    # Add one spare cell to a layout of the release outline
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${spare_prefix}r0c00_buf]
    puts "faults: added [$inst getName]"
  }
}

# Restore the spares' protection
foreach inst [spares [$block getInsts]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [spares [$block getNets]] {
  $net setDoNotTouch 1
}

# Write the bad copy, or copy the good layout when only a file of the build is bad
if {$changed} {
  write_db $fault_layout
} else {
  file copy $source_layout $fault_layout
}
puts "faults: wrote $fault_build"
