# Bad case of make port-reference: the PHY inputs count from the latest
# register instead of the mean, which the check must refuse.
create_clock -name pcs_clk -period 969.697 [get_ports pcs_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source constraints/port_reference.tcl
port_reference pcs_clk

lassign [::clock_arrival::measure pcs_clk] name pins means
set latest ""
dict for {pin by_corner} $pins {
  set rising [::port_reference::arrivals $pin pcs_clk]
  if {[dict size $rising] != [dict size $means]} {
    continue
  }
  set time [tcl::mathfunc::max {*}[dict values $by_corner]]
  if {$latest eq "" || $time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
set ::port_reference::words [list -clock pcs_clk -reference_pin $latest]
port_input_delay max 430 [get_ports phy_rx_data*]
port_input_delay min 0 [get_ports phy_rx_data*]
