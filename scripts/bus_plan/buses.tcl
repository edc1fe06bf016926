# ==============================================================================
# buses.tcl : tile port groups of the bus plan
# ==============================================================================

# Bus, its ports and its width in bits
set bus_groups {
  data_out       {net_out_data}                  32
  selects_out    {net_out_sel}                   128
  data_in        {net_in_data}                   32
  control        {ctl_step ctl_run ctl_enable}   8
  configuration  {cfg_valid cfg_data}            9
  reset          {rst_n}                         1
  scan           {scan_en scan_in scan_out}      9
}

# Tile pins outside the buses
set bus_exempt_pins {clk VDD VSS}

# The column drives this port of several tiles from one buffer tree, so a
# net shared by their pins is no feedthrough.
set bus_broadcast_ports {scan_en}
