source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# global-route congestion over the placed cells
set image $::env(REPORTS_DIR)/5_1_grt_congestion.png
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -width 1600 $image
" false
if {![file exists $image]} {
  puts "congestion_image: FAIL, no $image"
  exit 1
}
puts "congestion_image: $image"
