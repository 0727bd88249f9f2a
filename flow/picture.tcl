# ============================================================================
# picture.tcl : placement, routing and congestion pictures
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set figure      [setting_from_env FIGURE placement]
set figure_file [setting_from_env FIGURE_FILE doc/figures/$figure.png]

# Supply straps and the reserved-track obstructions would hide the cells.
set hidden {
  {Nets/Power false}
  {Nets/Ground false}
  {Layers/M8 false}
  {Layers/M9 false}
  {{Blockages/Routing} false}
}
set options {}
foreach option $hidden { lappend options -display_option $option }

switch $figure {
  placement {
    # Cells are drawn only in the detailed view at this scale.
    read_def $results_dir/3_place.def
    save_image -width 480 {*}$options \
      -display_option {{Misc/Detailed view} true} \
      $figure_file
  }
  routed {
    read_def $results_dir/final.def
    save_image -width 480 {*}$options \
      -display_option {{Misc/Detailed view} true} \
      -display_option {{Instances/Physical/Fill cell} false} \
      $figure_file
  }
  congestion {
    # The map is the routing demand estimated from the placement that global
    # routing started from (RUDY), because the route's own usage stays in the
    # router's database.
    read_def $results_dir/5_1_global.def
    gui::set_heatmap RUDY ShowLegend 1
    save_image -width 480 {*}$options \
      -display_option {Nets/Signal false} \
      -display_option {Nets/Clock false} \
      -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
      $figure_file
  }
  default {
    error "unknown figure $figure"
  }
}
