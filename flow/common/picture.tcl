# view of one level from its DEF, drawn by the GUI with
# QT_QPA_PLATFORM=offscreen, since outside the GUI save_image takes one
# display option alone
set stem $::env(PICTURE_STEM)
set lefs [open [file join [file dirname $stem] layout.lefs]]
foreach lef [split [string trim [read $lefs]] "\n"] {
  read_lef $lef
}
close $lefs
read_def $stem.def

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set longest [ord::dbu_to_microns [expr { max([$die dx], [$die dy]) }]]
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1400 }]
set routes [expr { [info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES) }]

# macros, partitions and the sensor by outline and name in both views; the
# names go on as labels, since instance names would cover every cell
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
set resolution [expr { $longest / double($pixels) }]
set label_size [expr { max(6, min(12, $pixels / 100)) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  # a name wider than its macro is left out, about 0.6 em a letter
  set name [regsub {\.u_macro$} [$inst getName] {}]
  set box [$inst getBBox]
  if { 0.6 * $label_size * [string length $name] > [ord::dbu_to_microns [$box getDX]] / $resolution } {
    continue
  }
  add_label -position [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]] \
    -anchor center -color white -size $label_size $name
}

if { $routes } {
  # signal and clock wires on every layer, without the supply straps
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
} else {
  # standard cells by kind over a heat map of their density, halos and
  # blockages hatched. The map counts the selected cells only, and bins that
  # a macro fills, which it shows as full, are left out
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" } {
      gui::selection_add_inst $inst
    }
  }
  gui::set_display_controls "Misc/Highlight selected" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement UseSelectedOnly 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement Alpha 35
  gui::set_heatmap Placement DisplayMin 1
  gui::set_heatmap Placement ShowMin 0
  gui::set_heatmap Placement DisplayMax 99.5
  gui::set_heatmap Placement ShowMax 0
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild

  # highlight groups: 0 green, 1 yellow, 3 magenta, 4 red; the filter
  # takes a master's whole name only
  set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
  foreach master $masters {
    if { [string match SDF* $master] || [string match DFF* $master] } {
      select -type Inst -filter Master=$master -highlight 0
    } elseif { [string match ICG* $master] } {
      select -type Inst -filter Master=$master -highlight 1
    }
  }
  select -type Inst -name "clkbuf*" -highlight 1
  select -type Inst -name "input*" -highlight 3
  select -type Inst -name "output*" -highlight 3
  select -type Inst -name "hold*" -highlight 4

  if { [info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) } {
    source [file join [file dirname [info script]] picture_spares.tcl]
  }
}

save_image -area $area -resolution $resolution $::env(PICTURE_FILE)
