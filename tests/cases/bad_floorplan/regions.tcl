# regions of the bad floorplan case, in um
set std_area 400000.0
set macro_area 1559020.0
set start_utilization 0.56
set core {10.08 11.34 2136.96 1430.1}
set region(C2) {10.08 11.34 2136.96 120.0}
