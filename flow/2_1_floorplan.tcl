source [file join [file dirname [info script]] load.tcl]

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN_NAME)

read_constraints constraints/full.sdc
check_constraints

# outline
# The outline was frozen with the RTL, a 3:2 die whose core took the synthesized cells and
# macros of that RTL at 52%. It is kept, so cells added by later RTL fixes raise the utilization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin 1.08
set height 162.54
set width 243.81
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($width - 2 * $margin) / ($height - 2 * $margin)}]]

# M7 tracks kept free
# Every third M7 track over the block stays free for the crossbar buses above it.
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set tracks [$grid getGridX]
for {set i 0} {$i < [llength $tracks]} {incr i 3} {
  set x [lindex $tracks $i]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
}
puts "M7 tracks kept free: [expr {([llength $tracks] + 2) / 3}] of [llength $tracks]"

# scan flip-flops
# Only DFFHQN has a scan twin (SDFH), and it has two more pins, so each flip-flop is
# made anew under its own name. The clock mux, the reset synchronizers
# and the asynchronously cleared handshake registers use other cells and stay out.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match u_tx_clock_mux.* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped"

write_db $::env(FLOW_OUTPUT)
