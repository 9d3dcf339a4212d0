set "::so::activity(vclk)" {2e+09 0.5}
set "::so::activity(u_gate.u_icg.CLK)" {2e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
