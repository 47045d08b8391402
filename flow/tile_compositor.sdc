# The flow times the functional mode with scan enable and test mode left free, so that the
# resizer also repairs hold on the shift paths. Sign-off holds them in each mode.
set ::scan_free 1
source constraints/func.sdc

# Test mode is static while the clocks run at speed, so its path through the scan_out gates
# is not timed here. Scan enable stays timed, so that every shift enable pin is constrained.
set_false_path -from [get_ports scan_mode]
