source [file join [file dirname [info script]] pins.tcl]

# netlist and views
source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design ccu_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# partitions
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccu_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected eight ccu_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# the partitions' signal pins must sit on the edge that faces the spine when placed R0 in the south row
set pin_y {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  lappend pin_y [ord::dbu_to_microns [[$mterm getBBox] yCenter]]
}
set pin_low [tcl::mathfunc::min {*}$pin_y]
if {$pin_low < $bank_height / 2} {
  error "ccu_bank has signal pins at y = $pin_low um, away from its north edge"
}

# spine height from the top's cell area after the scan swap
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$scan getWidth]] * [ord::dbu_to_microns [$scan getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# The spine is sized for 32% of the cell area after the scan swap, which routed cells and repair bring to
# about the partition's 37%. At 45% (top run 9) the routed spine held 53%, and the detailed router left
# 22,950 violations after its first pass, mostly pin access on M2 and M3.
# The rows keep 1.62 um (six rows) clear of the partitions, and the grid's M5 straps end at the first
# row, so that wires reach the partitions' M5 pins without meeting a strap end. With rows and straps
# up to 0.54 um from the edge, 417 of top run 10's 1,830 violations after its third pass lay at the
# two pin edges, 260 of them against a supply shape.
set channel 6.0
set margin 4.0
set spine_halo 1.62
set spine_utilization 0.32
set die_width [expr {2 * $margin + 4 * $bank_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set row_area [expr {($cell_area / $spine_utilization) / ($die_width - 2 * $margin)}]
set spine_rows [expr {int(ceil(($row_area + 2 * $spine_halo) / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]
set south_top [expr {ceil(($margin + $bank_height) / $row_height) * $row_height}]
set south_y [expr {$south_top - $bank_height}]
set spine_top [expr {$south_top + $spine_height}]
set die_height [expr {ceil(($spine_top + $bank_height + $margin) / $row_height) * $row_height}]
puts [format "top cells: %d, area after scan swap %.0f um2 (%d flip-flops)" [expr {[llength [$block getInsts]] - 8}] $cell_area $flops]
puts [format "spine: %.2f um (%d rows at %.0f%%), outline %.3f x %.3f um" $spine_height $spine_rows [expr {100 * $spine_utilization}] $die_width $die_height]
if {$die_width * $die_height > 100000} {
  error [format "outline of %.0f um2 over the 100,000 um2 goal" [expr {$die_width * $die_height}]]
}

# outline and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $::env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# south row R0, north row mirrored so that every partition's ports face the spine
foreach entry $banks {
  lassign $entry name inst
  regexp {u_bank_(\d)$} $name -> number
  set column [expr {$number % 4}]
  set x [expr {$margin + $column * ($bank_width + $channel)}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# rows only in the spine, so that no top cell lands in a channel or beside a partition
set row_bottom [expr {$south_top + $spine_halo}]
set row_top [expr {$spine_top - $spine_halo}]
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y < $row_bottom - 0.001 || $y + $row_height > $row_top + 0.001} {
    odb::dbRow_destroy $row
  }
}

# taps and pins
tapcell -distance 25 -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) -halo_width_x 0 -halo_width_y 0
place_top_pins $south_top $spine_top

write_db $::env(TOP_RESULT)
