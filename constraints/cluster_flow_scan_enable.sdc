# ==============================================================================
# cluster_flow_scan_enable.sdc : cluster scan enable timing for the flow
# ==============================================================================

# The flow leaves scan_en free so that the shift paths get hold repair. At
# the cluster the enable crosses 836 um to the column's 2,800 scan flops and
# the eight tiles, which one cycle cannot reach. It changes only between
# shift and capture, which the tester separates by ten or more cycles, so
# its paths get ten cycles for setup and keep the hold check at the launch
# edge. The sign-off modes hold scan_en by case analysis instead.
# scripts/checks/scan_en_paths.sh proves that scan_en reaches only scan enable
# pins, and scripts/scan/scan_capture.sh checks the separation in simulation.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]
