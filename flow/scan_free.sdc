
# the flow times scan_en as a signal, so that it gets a buffer tree and shift paths get hold
# repair; sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]

# scan_en changes only between cycles of the 100 MHz shift clock, so its paths get ten cycles
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
