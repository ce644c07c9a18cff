set ::floorplan(utilization) 0.5200
set ::floorplan(die_width) 200.0000
set ::floorplan(die_height) 180.0000
set ::floorplan(core_x0) 1.0800
set ::floorplan(core_y0) 1.0800
set ::floorplan(core_width) 197.8400
set ::floorplan(core_height) 177.8400
