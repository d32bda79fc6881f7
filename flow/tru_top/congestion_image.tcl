# Run by openroad -gui with QT_QPA_PLATFORM=offscreen, from the project's root.
# The global router keeps each gcell's usage in the database, which the
# routing heat map reads.
read_db build/tru_top/results/asap7/tru_top/base/5_1_grt.odb
set die [[ord::get_db_block] getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 0.25 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  runs/tru_top_congestion.png
exit
