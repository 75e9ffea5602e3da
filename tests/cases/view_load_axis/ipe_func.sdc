# bad case of scripts/view_load_axis.py check, with the loads of the view's SDC
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
